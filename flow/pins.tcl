# Pin placement of the SAFT engine

source flow/settings.tcl
read_stage 3_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

# Find the center band between the bank rows
set band_low 0.0
set band_high 1e9
set west_channel 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set box [$inst getBBox]
  set west_channel [expr {min($west_channel, double([$box xMin]) / $dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set band_low [expr {max($band_low, double([$box yMax]) / $dbu + $macro_halo)}]
  } else {
    set band_high [expr {min($band_high, double([$box yMin]) / $dbu - $macro_halo)}]
  }
}
if {$band_low <= 0.0 || $band_high >= 1e9 || $band_high <= $band_low} {
  error "pins: no center band between the bank rows"
}
puts [format "pins: center band %.1f to %.1f um, west channel %.1f um" $band_low $band_high $west_channel]

# Put the core clock at the southwest corner and clk_reg beside it, both on a trunk layer
# The clock roots are trunk nets, which keep to met3 and met4 from the pin on. Both pins lie
# between the met4 straps of the grid.
place_pin -pin_name clk_core -layer $clock_pin_layer -location [list $clock_pin_offset 0] -force_to_die_boundary
place_pin -pin_name clk_reg -layer $clock_pin_layer -location [list $reg_clock_pin_offset 0] -force_to_die_boundary

# Put the A-scan input on the west edge and the voxel output on the east edge
set_io_pin_constraint -pin_names [get_ports {ain_data[*] ain_valid ain_ready}] \
  -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [get_ports {vox_data[*] vox_valid vox_ready}] \
  -region right:$band_low-$band_high

# Put the register port and the resets on the south edge below the west channel
set port_start [expr {$clock_pin_offset + 20.0}]
set port_end [expr {max($west_channel, $port_start + 300.0)}]
set_io_pin_constraint -pin_names [get_ports {rst_core_n rst_reg_n reg_*}] \
  -region bottom:$port_start-$port_end

# Spread the test pins along the rest of the south edge
set_io_pin_constraint -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*]}] \
  -region bottom:[expr {$port_end + 20.0}]-[expr {$die_width - 20.0}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db $flow_dir/4_pins.odb
