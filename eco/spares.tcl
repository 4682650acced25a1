# Spare cells of release 1.2 on the release 1.1 layout

source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(SPARE_START)
source $platform_dir/setRC.tcl
source $::env(SPARE_CLUSTERS)
set block [ord::get_db_block]
set db [ord::get_db]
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
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set start_cells [dict size $start_places]

# Take the fill out and start the incremental router before the first edit
remove_fillers
global_route -start_incremental

# Create each cluster, every input on the tie's low output
set spares {}
set ties {}
foreach cluster $spare_clusters {
  lassign $cluster name x y kind
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${name}_tie]
  set tie_net [odb::dbNet_create $block spare_${name}_tie_lo]
  [$tie findITerm LO] connect $tie_net
  lappend ties [list $tie $name $x $y]
  foreach {type master single double} $spare_types {
    set count [expr {$kind eq "double" ? $double : $single}]
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${type}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend spares [list $inst $name $x $y]
    }
  }
}
puts "spares: [llength $spares] spare cells and [llength $ties] ties in [llength $spare_clusters] clusters"

# Place the spares at their targets and legalize them with the 1.1 cells locked
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" && ![string match spare_* [$inst getName]]} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
foreach entry [concat $ties $spares] {
  lassign $entry inst
  lassign [lrange $entry end-1 end] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement

# Every 1.1 cell must stand where it stood
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    lassign [dict get $start_places $name] x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      puts "spares: 1.1 cell $name moved"
      incr moved
    }
  }
}
if {$moved > 0} {
  error "spares: $moved cells of 1.1 moved in legalization"
}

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
