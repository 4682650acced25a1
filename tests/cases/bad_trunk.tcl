# Routed database with three faults on the first trunk net

# Take the input and output databases from the environment
set input $::env(BAD_INPUT)
set output $::env(BAD_OUTPUT)
read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the first clock buffer or inverter behind the clk_core pin
set buffer NULL
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
    set buffer [$iterm getInst]
    break
  }
}
if {$buffer eq "NULL"} {
  puts "bad trunk: no clock buffer or inverter on the clk_core net"
  exit 2
}
foreach iterm [$buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set output_pin $iterm
  }
}
set net [$output_pin getNet]

# Point the faults from the buffer towards the middle of the die, so that they stay inside it
set die [$block getDieArea]
set pin_box [$output_pin getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set step [expr {([$die xMin] + [$die xMax]) / 2 > $x ? $dbu : -$dbu}]
set rise [expr {([$die yMin] + [$die yMax]) / 2 > $y ? $dbu : -$dbu}]

# Add a 20 um met3 run at the default width and a 20 um met2 run, both 20 um away from the pin,
# and a 10 um met2 run from the middle of the pin, which ends far beyond the pin access reach
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
foreach {layer start end offset} {met3 20 40 0 met2 20 40 5 met2 0 10 0} {
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint [expr {$x + $start * $step}] [expr {$y + $offset * $rise}]
  $encoder addPoint [expr {$x + $end * $step}] [expr {$y + $offset * $rise}]
}
$encoder end
puts "bad trunk: [$net getName] from [$buffer getName] has a narrow met3 run, a met2 run and a 10 um met2 run at its pin"
write_db $output
