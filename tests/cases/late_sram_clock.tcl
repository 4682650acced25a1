# Routed database with one SRAM clock pin behind two delay cells

# Take the input and output databases from the environment
set input $::env(BAD_INPUT)
set output $::env(BAD_OUTPUT)
read_db $input
set block [ord::get_db_block]

# Find the port 0 clock pin of the first SRAM
set pin NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk0]
    break
  }
}
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
  puts "late SRAM clock: no connected SRAM clock pin"
  exit 2
}

# Put two delay cells between the pin and its clock net, at the pin
# The new nets have no parasitics, so the cells alone make the pin late.
set net [$pin getNet]
set box [$pin getBBox]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
$pin disconnect
foreach index {1 2} {
  set cell [odb::dbInst_create $block $master late_clock_$index]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  [$cell findITerm X] connect $net
}
$pin connect $net
puts "late SRAM clock: [[$pin getInst] getName]/clk0 behind two delay cells"
write_db $output
