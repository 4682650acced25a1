# Clock tree of the SAFT engine

source flow/settings.tcl
read_stage $clock_start
read_sdc $func_sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# Middle of a pin or an instance, in microns
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the bank rows, the gaps between banks and the lanes beside the tables
set south_row {}
set north_row {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    if {[$inst getOrient] eq "MX"} {
      lappend south_row $inst
    } else {
      lappend north_row $inst
    }
  } elseif {$master eq $table_master} {
    lappend tables $inst
  }
}
if {[llength $south_row] != 4 || [llength $north_row] != 4 || [llength $tables] != 2} {
  error "cts: found [llength $south_row] and [llength $north_row] banks in the rows and [llength $tables] tables"
}
proc west_first {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}
set south_row [lsort -command west_first $south_row]
set bank_array_west [microns [[[lindex $south_row 0] getBBox] xMin]]
set bank_array_east [microns [[[lindex $south_row end] getBBox] xMax]]
set south_row_top [microns [[[lindex $south_row 0] getBBox] yMax]]
set north_row_bottom [microns [[[lindex $north_row 0] getBBox] yMin]]
set table_bottom 1e9
set table_top 0.0
foreach table $tables {
  set table_bottom [expr {min($table_bottom, [microns [[$table getBBox] yMin]])}]
  set table_top [expr {max($table_top, [microns [[$table getBBox] yMax]])}]
}
set hub_x [expr {($bank_array_west + $bank_array_east) / 2}]
set hub_y [expr {($south_row_top + $north_row_bottom) / 2}]
set south_lane [expr {($south_row_top + $table_bottom) / 2}]
puts [format "cts: hub at %.1f %.1f, south lane at %.1f" $hub_x $hub_y $south_lane]

# Orientation of the rows at a height, from the first row there
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
proc row_orientation {y} {
  if {[info exists ::row_orient($y)]} {
    return [expr {$::row_orient($y) eq "MX" ? "MX" : "R0"}]
  }
  expr {(($y - [$::core yMin]) / $::row_step) % 2 ? "MX" : "R0"}
}

# Place a cell on the nearest free sites of the rows around x y, inside the core and clear of
# macros and their halos
proc put_cell {inst x y} {
  set core $::core
  set width [[$inst getMaster] getWidth]
  set target_x [expr {round($x * $::dbu)}]
  set target_y [expr {round($y * $::dbu)}]
  set reach [expr {round(60.0 * $::dbu)}]
  set taken {}
  foreach other [$::block getInsts] {
    if {[$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$other getBBox]
    set halo [expr {[[$other getMaster] isBlock] ? round($::macro_halo * $::dbu) : 0}]
    if {[$box xMax] + $halo > $target_x - $reach && [$box xMin] - $halo < $target_x + $reach &&
        [$box yMax] + $halo > $target_y - $reach && [$box yMin] - $halo < $target_y + $reach} {
      lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set best {}
  set best_distance 1e18
  set base_row [expr {round(($target_y - [$core yMin]) / double($::row_step))}]
  set base_site [expr {round(($target_x - [$core xMin]) / double($::site_step))}]
  set span [expr {$reach / $::row_step}]
  for {set row [expr {$base_row - $span}]} {$row <= $base_row + $span} {incr row} {
    set cell_y [expr {[$core yMin] + $row * $::row_step}]
    if {$cell_y < [$core yMin] || $cell_y + $::row_step > [$core yMax]} {
      continue
    }
    for {set site [expr {$base_site - $reach / $::site_step}]} {$site <= $base_site + $reach / $::site_step} {incr site} {
      set cell_x [expr {[$core xMin] + $site * $::site_step}]
      set distance [expr {abs($cell_x - $target_x) + abs($cell_y - $target_y)}]
      if {$distance >= $best_distance || $cell_x < [$core xMin] || $cell_x + $width > [$core xMax]} {
        continue
      }
      set free 1
      foreach box $taken {
        if {$cell_x < [lindex $box 2] && $cell_x + $width > [lindex $box 0] &&
            $cell_y < [lindex $box 3] && $cell_y + $::row_step > [lindex $box 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $cell_x $cell_y $row]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "cts: no free sites within 60 um of [format {%.1f %.1f} $x $y] for [$inst getName]"
  }
  lassign $best cell_x cell_y row
  $inst setOrient [row_orientation $cell_y]
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus FIRM
}

# Place a cell at x y for the legalizer, which moves it to free sites nearby
proc drop_cell {inst x y} {
  set core $::core
  set cell_x [expr {[$core xMin] + round(($x * $::dbu - [$core xMin]) / $::site_step) * $::site_step}]
  set cell_y [expr {[$core yMin] + round(($y * $::dbu - [$core yMin]) / $::row_step) * $::row_step}]
  $inst setOrient [row_orientation $cell_y]
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus PLACED
}

# Add a clock buffer at x y, driven by a net, and return the net that it drives
# The net takes the node's name and the buffer the name with _buffer added, because a net and an
# instance of one name make the parasitics file ambiguous.
set clock_master [$db findMaster $clock_buffer]
set clock_cells {}
proc clock_stage {name x y input {place put_cell} {master ""}} {
  set inst [odb::dbInst_create $::block [expr {$master eq "" ? $::clock_master : $master}] ${name}_buffer]
  $place $inst $x $y
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend ::clock_cells $inst
  return $net
}

# Split items {name x y} into groups of at most size items and span microns, halving along the
# wider spread
proc split_groups {items size span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $size && $spread_x + $spread_y <= $span)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_groups [lrange $sorted $half end] $size $span]
}

# Middle of a group of items {name x y}
proc group_center {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Copy each clock gate until no copy drives more than gate_fanout registers
# A gate that drives more would need a buffer behind it to keep its edge sharp, one more stage
# than the registers without a gate have. The copies share the enable and the scan enable.
set gate_master [$db findMaster $clock_gate]
set gates {}
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend registers [list $iterm {*}[pin_center $iterm]]
    }
  }
  set groups [split_groups $registers $gate_fanout $gate_span]
  $gate setDoNotTouch 0
  $gate swapMaster $gate_master
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      if {[$gate getRegion] ne "NULL"} {
        [$gate getRegion] addInst $copy
      }
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    drop_cell $copy {*}[group_center $group]
  }
}
global_connect
puts "cts: [llength $gates] clock gates, $copies copies added, each drives $gate_fanout registers at most"

# Build the trunk from the clock pin up the west channel and along the south lane
# It carries no tap on its way, so that every branch starts from the hub at the same time.
set clock_net [[$block findBTerm clk_core] getNet]
set root_sinks [$clock_net getITerms]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {max([microns [$pin_box xMin]], [microns [$core xMin]])}]
set pin_y [microns [$core yMin]]
set channel_x [expr {([microns [$core xMin]] + $bank_array_west - $macro_halo) / 2}]
set path [list [list $pin_x $pin_y] [list $channel_x $pin_y] [list $channel_x $south_lane] \
  [list $hub_x $south_lane] [list $hub_x $hub_y]]
set path_length 0.0
foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
  set path_length [expr {$path_length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set stages [expr {max(1, round($path_length / $trunk_stage_length))}]
set stage_length [expr {$path_length / $stages}]
set net $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set left [expr {$stage * $stage_length}]
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$left <= $leg} {
      set share [expr {$leg > 0 ? $left / $leg : 0.0}]
      set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
      set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
      break
    }
    set left [expr {$left - $leg}]
  }
  set net [clock_stage clock_trunk_$stage $x $y $net]
}
set trunk_net [clock_stage clock_hub $hub_x $hub_y $net]
puts [format "cts: trunk of %.0f um in %d stages of %.0f um" $path_length $stages $stage_length]

# Move a point that falls on a macro or its halo up or down to the nearer free row
proc off_macros {x y} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set low [expr {[microns [$box yMin]] - $::macro_halo - $::row_height}]
    set high [expr {[microns [$box yMax]] + $::macro_halo + $::row_height}]
    if {$x > [microns [$box xMin]] - $::macro_halo && $x < [microns [$box xMax]] + $::macro_halo && $y > $low && $y < $high} {
      set moved [expr {$y - $low < $high - $y ? $low : $high}]
      puts [format "cts: H-tree point %.0f %.0f lies on %s, moved to %.0f" $x $y [$inst getName] $moved]
      return [list $x $moved]
    }
  }
  list $x $y
}

# Build the H-tree from the hub
# Each level puts a buffer at every offset of its arms, four ways or two, so that every tap lies
# the same length of wire from the hub.
set nodes [list [list clock_hub $hub_x $hub_y $trunk_net]]
set tap_length 0.0
foreach level $htree_levels {
  lassign $level arm_x arm_y
  set offsets {}
  foreach sign_x [expr {$arm_x > 0 ? {-1 1} : {0}}] {
    foreach sign_y [expr {$arm_y > 0 ? {-1 1} : {0}}] {
      lappend offsets [list [expr {$sign_x * $arm_x}] [expr {$sign_y * $arm_y}]]
    }
  }
  set next {}
  foreach node $nodes {
    lassign $node name x y net
    set branch 0
    foreach offset $offsets {
      lassign [off_macros [expr {$x + [lindex $offset 0]}] [expr {$y + [lindex $offset 1]}]] branch_x branch_y
      lappend next [list ${name}_$branch $branch_x $branch_y [clock_stage ${name}_$branch $branch_x $branch_y $net]]
      incr branch
    }
  }
  set nodes $next
  set tap_length [expr {$tap_length + $arm_x + $arm_y}]
}
puts [format "cts: %d taps, each %.0f um of H-tree from the hub" [llength $nodes] $tap_length]

# Group the sinks of clk_core into leaf clusters, gates and registers apart
# A net that drives gates is a trunk net and keeps to met3 and met4. The registers' nets are
# handed to the tree builder, which adds the level that the gates themselves give the others.
set gate_sinks {}
set register_sinks {}
foreach iterm $root_sinks {
  if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_sinks [list $iterm {*}[pin_center $iterm]]
  } else {
    lappend register_sinks [list $iterm {*}[pin_center $iterm]]
  }
}
set leaf_master [$db findMaster $leaf_buffer]
set clusters {}
foreach group [split_groups $gate_sinks $gate_cluster_size $leaf_span] {
  lappend clusters [list gates $group {*}[group_center $group]]
}
foreach group [split_groups $register_sinks $register_cluster_size $leaf_span] {
  lappend clusters [list registers $group {*}[group_center $group]]
}

# Share the clusters out between the taps, nearest first, no tap over its share
# The clusters that lose most by going elsewhere choose first.
set share [expr {int(ceil($tap_share * [llength $clusters] / [llength $nodes]))}]
set ranked {}
foreach cluster $clusters {
  lassign $cluster kind group x y
  set distances [lsort -real [lmap node $nodes {expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}}]]
  lappend ranked [list [expr {[lindex $distances 1] - [lindex $distances 0]}] $cluster]
}
foreach node $nodes {
  set tap_load([lindex $node 0]) 0
}
set register_nets {}
set leaf_count 0
foreach entry [lsort -real -index 0 -decreasing $ranked] {
  lassign [lindex $entry 1] kind group x y
  set nearest ""
  set distance 1e12
  foreach node $nodes {
    set here [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
    if {$here < $distance && $tap_load([lindex $node 0]) < $share} {
      set distance $here
      set nearest $node
    }
  }
  incr tap_load([lindex $nearest 0])
  set net [clock_stage clock_leaf_$leaf_count $x $y [lindex $nearest 3] drop_cell $leaf_master]
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  if {$kind eq "registers"} {
    lappend register_nets [$net getName]
  }
  incr leaf_count
}
puts "cts: $leaf_count leaf clusters, at most $share on a tap"
foreach node $nodes {
  puts [format "cts: tap %s at %.0f %.0f drives %d clusters" [lindex $node 0] [lindex $node 1] [lindex $node 2] $tap_load([lindex $node 0])]
}

# Legalize the gates and leaf buffers and hold the scripted tree in place
global_connect
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $clock_cells {$inst getName}]

# Let the tree builder add the leaf level of the registers and the tree of clk_reg
clock_tree_synthesis -clk_nets [concat $register_nets clk_reg] -buf_list $leaf_buffers \
  -root_buf $clock_buffer -max_skew $leaf_max_skew -max_sink_slew $leaf_sink_slew -apply_ndr none

# Delay the leaf buffers that the tree reaches early
# Leaves whose registers are reached more than half a delay step ahead of the latest leaf, on
# average, get a chain of small clock buffers in front, so that gated and plain registers and
# near and far taps line up.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_sink_arrival {net} {
  set total 0.0
  set count 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[clock_cell_input $iterm]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
        continue
      }
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  expr {$count > 0 ? $total / $count : 0.0}
}
set leaf_arrivals {}
foreach inst $clock_cells {
  if {[string match clock_leaf_* [$inst getName]]} {
    lappend leaf_arrivals [list $inst [mean_sink_arrival [[$inst findITerm X] getNet]]]
  }
}
set target [tcl::mathfunc::max {*}[lmap item $leaf_arrivals {lindex $item 1}]]
set delay_master [$db findMaster $delay_buffer]
set delays 0
foreach item $leaf_arrivals {
  lassign $item inst arrival
  unset_dont_touch [$inst getName]
  set steps [expr {int(round(($target - $arrival) / $delay_step))}]
  set location [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]]
  for {set step 0} {$step < $steps} {incr step} {
    insert_buffer -buffer_cell $delay_buffer -load_pins [list [$inst getName]/A] -location $location \
      -buffer_name [$inst getName]_delay$step -net_name [$inst getName]_delayed$step
    set_dont_touch [$inst getName]_delay$step
    incr delays
  }
  set_dont_touch [$inst getName]
}
puts [format "cts: the latest leaf reaches its registers at %.2f ns on average, %d delay buffers added" $target $delays]
detailed_placement
check_placement

# Give every trunk net double width and double spacing on met3 and met4
create_ndr -name clock_trunk -width [list met3:met4 *$trunk_rule_width] -spacing [list met3:met4 *$trunk_rule_spacing]
set trunk [trunk_nets]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk] trunk nets with the double rule"

# Time with the built tree at both corners
set clock_tree_built 1
time_corners
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

# Buffer every port and repair slew and load
# The gate copies add to the loads of the scan enable tree.
buffer_ports -inputs -outputs
repair_test_nets

# Repair setup at the slow corner and hold at both, then slew again, and legalize
keep_test_nets
repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_timing -hold -hold_margin $hold_margin
repair_test_nets
detailed_placement
check_placement
global_connect

# Report timing with the tree
estimate_parasitics -placement
set report $flow_dir/cts_timing.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_design_area >> $report
report_worst_slack -max
report_worst_slack -min

write_db $flow_dir/9_cts.odb
