# Power grid of the SAFT engine

source flow/settings.tcl
read_stage 4_pins

# Connect the cells, taps and SRAMs to one supply pair
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: met1 rails, met4 up and met5 across
# The met5 straps run from the west to the east die edge, over the macros.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $vertical_strap_width -pitch $vertical_strap_pitch \
  -offset [expr {$vertical_strap_pitch / 4}]
add_pdn_stripe -grid core_grid -layer met5 -width $horizontal_strap_width -pitch $horizontal_strap_pitch \
  -offset [expr {$horizontal_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Macro grids: the met5 straps land on the met4 ring edges of each SRAM
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_grid -layers {met4 met5}

pdngen -dont_add_pins

# Make supply pins at both ends of every met5 strap
# Sign-off feeds the grid there, as the neighbours of the block do on the west and east edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
set pin_length [expr {round(2.0 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [odb::dbBTerm_create $net $net_name]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} {
        continue
      }
      foreach {low high} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
          [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        if {[$box xMin] > $low || [$box xMax] < $high} {
          continue
        }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $met5 $low [$box yMin] $high [$box yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  if {$ends == 0} {
    error "pdn: no met5 strap of $net_name reaches the die edge"
  }
  puts "pdn: $net_name has $ends pins at met5 strap ends"
}

# Stop on an unconnected supply
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/5_pdn.odb
