# Spare cells of release 1.2 on the release 1.1 layout

source flow/settings.tcl
source flow/new_cells.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(SPARE_START)
source $platform_dir/setRC.tcl
source $::env(SPARE_CLUSTERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(SPARE_REPORTS)
file mkdir $report_dir

# Route settings of the 1.0 flow
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $trunk_layers
set_placement_padding -masters $padded_cells -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
hold_trunk_layers

# Record the 1.1 places
set start_places [cell_places]
set start_cells [dict size $start_places]

# Take the fill out and start the incremental router before the first edit
remove_fillers
global_route -start_incremental

# Create each cluster
set spares {}
set ties {}
foreach cluster $spare_clusters {
  lassign $cluster name x y kind
  set cells [create_spare_cluster $name $spare_types $spare_tie [expr {$kind eq "double"}]]
  lappend ties [list [lindex $cells 0] $name $x $y]
  foreach inst [lrange $cells 1 end] {
    lappend spares [list $inst $name $x $y]
  }
}
puts "spares: [llength $spares] spare cells and [llength $ties] ties in [llength $spare_clusters] clusters"

# Place the spares at their targets and legalize them with the 1.1 cells locked
legalize_new_cells [lmap entry [concat $ties $spares] {
  lassign $entry inst cluster x y
  list $inst [expr {$x * $dbu}] [expr {$y * $dbu}]
}]

# Check that every 1.1 cell stands where it stood
check_unmoved $start_places spares 1.1

# Keep the spares from repair and buffering
foreach entry [concat $ties $spares] {
  [lindex $entry 0] setDoNotTouch 1
}

# Route the tie nets
# Spares that stand under 1.1 wires make the router rip up and route those wires again.
global_connect
set held_trunk [lmap net [trunk_nets] {$net getName}]
set_dont_touch [get_nets $held_trunk]
global_route -end_incremental -congestion_report_file $flow_dir/congestion_spares.rpt
detailed_route -output_drc $flow_dir/spares_drc.rpt -verbose 1
unset_dont_touch [get_nets $held_trunk]
source flow/trunk_repair.tcl
repair_trunk_pieces $flow_dir/spares_drc.rpt
check_antennas -report_file $flow_dir/spares_antennas.txt

# Spare inventory, one line a spare: name, master, cluster and cell centre in microns
set handle [open $report_dir/spares.txt w]
foreach entry [concat $ties $spares] {
  lassign $entry inst cluster
  set box [$inst getBBox]
  puts $handle [format "%s %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $cluster \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $handle
puts "spares: start cells $start_cells, 1.1 cells moved 0, spare cells [llength $spares], ties [llength $ties]"
write_db $flow_dir/15_spares.odb
