# Routing of the SAFT engine

source flow/settings.tcl
read_stage 9_cts
set clock_tree_built 1
time_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $trunk_layers
set_placement_padding -masters $padded_cells -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
hold_trunk_layers

# Give each SRAM input that shares its net with another SRAM a diode of its own
# The router's antenna check lets a diode at one macro pin cover the others on the net, while the
# sign-off check judges the metal at each pin apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set reach [expr {round(($macro_halo + 2 * $row_height) * $dbu)}]
set diodes 0
foreach net [$block getNets] {
  set macro_inputs {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
      lappend macro_inputs $iterm
    }
  }
  if {[llength $macro_inputs] < 2} {
    continue
  }
  foreach iterm $macro_inputs {
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$macro xMin] - $reach}] }
      1 { set x [expr {[$macro xMax] + $reach}] }
      2 { set y [expr {[$macro yMin] - $reach}] }
      3 { set y [expr {[$macro yMax] + $reach}] }
    }
    set diode [odb::dbInst_create $block $diode_master antenna_macro_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr diodes
  }
}
puts "route: $diodes diodes at SRAM inputs that share a net"
global_connect
detailed_placement
check_placement

# Route globally and stop on overflow
global_route -congestion_report_file $flow_dir/congestion.rpt -verbose

# Time on the global routes, and repair only what misses
estimate_parasitics -global_routing
puts "route: timing on the global routes"
report_worst_slack -max
report_worst_slack -min
if {[sta::worst_slack -max] < 0.0 || [sta::worst_slack -min] < 0.0} {
  global_route -start_incremental
  keep_test_nets
  repair_timing -setup -setup_margin 0.0 -skip_remap
  repair_timing -hold -hold_margin 0.05
  repair_test_nets
  detailed_placement
  check_placement
  global_connect
  global_route -end_incremental -congestion_report_file $flow_dir/congestion_repair.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}

# Protect the gates from antenna charge on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
global_connect

# Report timing on the global routes
set report $flow_dir/groute_timing.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report
}
report_check_types -max_slew -max_capacitance -violators >> $report
report_design_area >> $report

# Route in detail
detailed_route -output_drc $flow_dir/route_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/route_antennas.txt

write_db $flow_dir/10_route.odb
