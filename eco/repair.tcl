# Timing repair of the patched layout

source flow/settings.tcl
read_stage 13_patch
set clock_tree_built 1
time_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $trunk_layers
set_placement_padding -masters $padded_cells -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
hold_trunk_layers
set block [ord::get_db_block]
set eco_dir $::env(ECO_REPORTS)

# Time on the extracted parasitics of the patched layout
read_spef -corner slow $flow_dir/patch_max.spef
read_spef -corner fast $flow_dir/patch_min.spef
set report $eco_dir/repair_timing.txt
puts [format "repair: patched setup slack %.3f ns, hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_worst_slack -max > $report
report_worst_slack -min >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -through [get_pins -of_objects [get_cells eco_*]] -format full_clock_expanded >> $report
  report_checks -path_delay min -scenes $corner -through [get_pins -of_objects [get_cells eco_*]] -format full_clock_expanded >> $report
}
report_check_types -max_slew -max_capacitance -violators >> $report

# Repair with the 1.0 cells held
# Repair may buffer nets and size the new cells, but keeps every 1.0 cell as it is, so that no
# 1.0 cell moves or changes.
set added [dict create]
set handle [open $eco_dir/added.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set added $name 1
}
close $handle
set held {}
set old_names [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} {
    dict set old_names [$inst getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend held $inst
  }
}
set held_names [dict create]
foreach inst $held {
  $inst setDoNotTouch 1
  dict set held_names [$inst getName] 1
}
# Nets that reach no new cell are held too, so that repair does not take up 1.0 nets
set free_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set free_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "repair: [llength $held] cells and [llength $held_nets] nets held, [dict size $free_nets] nets free"
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}
set free_before [dict create]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    dict set free_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
global_route -start_incremental
keep_test_nets
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0 -skip_remap
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Route the nets that repair changed
# These are the nets that gained or lost a pin, and the nets of every cell that repair added,
# sized or moved.
set changed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set changed $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $free_before $name] && [dict get $free_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  if {![dict exists $held_names $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set changed [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}
set rerouted {}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "repair: [llength $rerouted] nets changed by repair"
global_route -end_incremental -congestion_report_file $flow_dir/congestion_repair.rpt
detailed_route -output_drc $flow_dir/repair_drc.rpt -verbose 1

# Route again the trunk nets that the router narrowed beside the changed nets
source flow/trunk_repair.tcl
repair_trunk_pieces $flow_dir/repair_drc.rpt
check_antennas -report_file $flow_dir/repair_antennas.txt
puts [format "repair: setup slack %.3f ns, hold slack %.3f ns after repair, on the old parasitics of untouched nets" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
# Give new cells names that no removed 1.0 cell had
# Repair names its cells by counters that may hit the name of a cell that the patch removed,
# which would read as that cell moved.
set removed_names [dict create]
set handle [open $eco_dir/removed.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set removed_names $name 1
}
close $handle
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_names $name] && [dict exists $removed_names [string map {\\ {}} $name]]} {
    $inst rename "eco_$name"
    puts "repair: new cell $name renamed eco_$name"
  }
}

set handle [open $eco_dir/new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle
set handle [open $eco_dir/repair_nets.txt w]
puts $handle [join $rerouted \n]
close $handle
write_db $flow_dir/14_repair.odb
