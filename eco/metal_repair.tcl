# Slew repair of a metal-only ECO with spare buffers

source flow/settings.tcl
read_stage 13_metal
set clock_tree_built 1
time_corners
# The router's antenna repair adds diodes where bridges fail, which a metal-only change cannot take.
set_dont_use [concat $dont_use_cells $antenna_diode]
set_routing_layers -signal $route_signal_layers -clock $trunk_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
hold_trunk_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(METAL_REPORTS)
source eco/metal_procs.tcl
set start_cells [cell_record]
set start_trunks [trunk_record]
set free [free_spares]

# Spares that the patch uses
set used [dict create]
set handle [open $report_dir/used.txt]
foreach name [split [string trim [read $handle]] \n] {
  dict set used $name 1
}
close $handle
proc used_pin {iterm} {
  dict exists $::used [[$iterm getInst] getName]
}

# Screen the slew of the patch nets on estimated wires, with a fifth of the limit to spare
# A patch net is a signal net on a pin of a used spare. Where its driver is a used spare, a buffer
# takes every load; where it is a cell of the layout, only the spare loads, so that the layout's own
# loads keep their timing.
set repair_slew 0.8
set repair_reach [expr {150 * $dbu}]
set repair_report {}
set tried [dict create]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set_max_transition $repair_slew [current_design]
  set report $report_dir/repair_slew_$round.txt
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets [dict create]
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> inst_name pin]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set on_patch 0
    foreach other [$net getITerms] {
      if {[used_pin $other]} {
        set on_patch 1
      }
    }
    if {$on_patch && ![dict exists $tried [$net getName]]} {
      dict set nets [$net getName] $net
      dict set tried [$net getName] 1
    }
  }
  close $handle
  puts "repair: round $round, [dict size $nets] patch nets over $repair_slew ns or their load limit"
  if {[dict size $nets] == 0} {
    break
  }

  # Buffer each such net with the free buf_8 nearest to its driver, if one lies within reach
  # A net is tried once, since a buffer far from the driver would only move the long wire.
  global_route -start_incremental
  set touched [dict create]
  set buffered 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    if {![used_pin $driver]} {
      set loads [lmap iterm $loads {expr {[used_pin $iterm] ? $iterm : [continue]}}]
    }
    if {[llength $loads] == 0 || ([llength $loads] == 1 && [string match *__buf_8 [[[[lindex $loads 0] getInst] getMaster] getName]])} {
      lappend repair_report "round $round: $name has no load that a buffer can take"
      continue
    }
    set buffer [take_spare buf [pin_center $driver] $repair_reach]
    if {$buffer eq "NULL"} {
      lappend repair_report "round $round: $name has no free buf_8 within [micron $repair_reach] um of its driver"
      continue
    }
    dict set used [$buffer getName] 1
    set output [odb::dbNet_create $block "${net_prefix}repair_${round}_$buffered"]
    $output setSigType SIGNAL
    rewire [$buffer findITerm A] $net
    rewire [$buffer findITerm X] $output
    foreach iterm $loads {
      rewire $iterm $output
    }
    lappend repair_report [format "round %d: %s, %d loads behind %s, %s um from the driver" $round $name [llength $loads] \
      [$buffer getName] [micron [distance [center $buffer] [pin_center $driver]]]]
    incr buffered
  }
  route_touched $touched $flow_dir/repair_drc.rpt $round
  check_cells "slew repair round $round"
}

source flow/trunk_repair.tcl
repair_trunk_pieces $flow_dir/repair_drc.rpt
check_cells "the trunk repair"
set antenna_report [antenna_rounds $flow_dir/repair]
check_trunks $start_trunks

# Record the repair
set handle [open $report_dir/repair.txt w]
puts $handle "slew repair with spare buffers, limit $repair_slew ns on estimated wires:"
puts $handle [join $repair_report \n]
puts $handle "\nantennas:\n[join $antenna_report \n]"
close $handle
set handle [open $report_dir/used.txt w]
puts $handle [join [lsort [dict keys $used]] \n]
close $handle
write_db $flow_dir/14_metal_repair.odb
