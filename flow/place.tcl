# Placement of the SAFT engine

source flow/settings.tcl
read_stage 6_scan
read_sdc $func_sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Stop on gaps in the constraints
check_setup -verbose > $flow_dir/place_check_setup.txt
set report [open $flow_dir/place_check_setup.txt]
set gaps [string trim [read $report]]
close $report
if {$gaps ne ""} {
  puts $gaps
  error "place: the constraints leave gaps, see $flow_dir/place_check_setup.txt"
}

# Stop on an illegal macro
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    error "place: macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Keep the port 1 read data unbuffered
# Its registers sit in the outer band beside the macro's edge. A buffer would join no region and
# could be placed far away, across the half cycle that the read has.
set_dont_touch [get_nets -of_objects [get_pins {u_line_banks.*.u_sram/dout1[*]}]]

# Place for timing
global_placement -timing_driven -density $place_density

# Put each port 1 read register under its data pin
# The placer draws them toward their readers in the center, which leaves the macro pin with more
# wire than its 0.0276 pF limit. Two rows take alternate bits, as the pins are closer than a flop.
set dbu [$block getDbUnitsPerMicron]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set read_registers {}
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[(\d+)\\?\]\.g_port\\?\[1\\?\]\.read_data\\?\[(\d+)\\?\]} [$inst getName] -> bank bit]} {
    dict set read_registers $bank $bit $inst
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master || ![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    continue
  }
  set box [$inst getBBox]
  dict for {bit register} [dict get $read_registers $bank] {
    set pin [[$inst findITerm "dout1\[$bit\]"] getBBox]
    set x [expr {[$core xMin] + (([$pin xMin] + [$pin xMax]) / 2 - [$core xMin]) / $site_step * $site_step}]
    if {[$inst getOrient] eq "MX"} {
      set y [expr {[$box yMin] - $halo - (1 + $bit % 2) * $row_step}]
    } else {
      set y [expr {[$box yMax] + $halo + ($bit % 2) * $row_step}]
    }
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_step * $row_step}]
    $register setLocation $x $y
  }
}

# Buffer the long nets, scan enable included
# scan_en is held by case analysis in function, so its net is repaired only on request.
estimate_parasitics -placement
repair_design -case_ports

# Legalize, then repair what the moves broke and legalize again
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# Connect the new buffers and check the supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report placed timing at the slow corner
estimate_parasitics -placement
report_tns > $flow_dir/place_timing.txt
report_wns >> $flow_dir/place_timing.txt
report_worst_slack -max >> $flow_dir/place_timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $flow_dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $flow_dir/place_timing.txt
report_check_types -max_slew -max_capacitance -violators >> $flow_dir/place_timing.txt
report_design_area >> $flow_dir/place_timing.txt
report_tns
report_wns

write_db $flow_dir/7_place.odb
write_def $flow_dir/placed.def
write_verilog $flow_dir/placed.v
