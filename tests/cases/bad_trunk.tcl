# Routed database with a narrow and a met2 segment on a trunk net

# Take the input and output databases from the environment
set input $::env(BAD_INPUT)
set output $::env(BAD_OUTPUT)
read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Add two 20 um runs to the wire of the hub's output net, one on met3 at the default width
# and one on met2, both at the hub buffer
set net [$block findNet clock_hub]
set box [[$block findInst clock_hub_buffer] getBBox]
set x [$box xMin]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set run [expr {20 * $dbu}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
foreach layer {met3 met2} {
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint [expr {$x - $run}] $y
  $encoder addPoint [expr {$x - 2 * $run}] $y
  set y [expr {$y + 5 * $dbu}]
}
$encoder end
puts "bad trunk: clock_hub has a 20 um met3 run at the default width and a 20 um met2 run"
write_db $output
