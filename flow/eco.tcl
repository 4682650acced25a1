# Timing repair on the routed SAFT engine

source flow/settings.tcl
read_stage 10_route
set clock_tree_built 1
time_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $trunk_layers
set_placement_padding -masters $padded_cells -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
hold_trunk_layers

# Time on the extracted parasitics, maximum RC at the slow corner and minimum at the fast one
read_spef -corner slow $flow_dir/route_max.spef
read_spef -corner fast $flow_dir/route_min.spef
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco: routed setup slack %.3f ns, hold slack %.3f ns" $setup_slack $hold_slack]

# Repair what misses, and the slew of the test nets, moving only the new and resized cells
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental
keep_test_nets
repair_timing -setup -setup_margin 0.0 -skip_remap
repair_timing -hold -hold_margin $eco_hold_margin
repair_test_nets
set held {}
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    lappend held $inst
  }
}
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1
puts [format "eco: setup slack %.3f ns, hold slack %.3f ns after repair, on the old parasitics of untouched nets" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Route the nets with narrow trunk pieces again
source flow/trunk_repair.tcl
repair_trunk_pieces $flow_dir/eco_drc.rpt

check_antennas -report_file $flow_dir/eco_antennas.txt

write_db $flow_dir/11_eco.odb
