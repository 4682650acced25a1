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

# Middle of a pin, in microns
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the banks and the center band between the bank rows
set south_row_top 0.0
set north_row_bottom 1e9
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set south_row_top [expr {max($south_row_top, [microns [$box yMax]])}]
  } else {
    set north_row_bottom [expr {min($north_row_bottom, [microns [$box yMin]])}]
  }
}
if {[llength $macros] != $line_banks + $delay_tables || $south_row_top == 0.0 || $north_row_bottom == 1e9} {
  error "cts: found [llength $macros] macros and no bank rows"
}
puts [format "cts: center band from %.1f to %.1f" $south_row_top $north_row_bottom]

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

# Index the placed cells and the macros with their halos in bins of 50 um
set bin_size [expr {round(50.0 * $dbu)}]
proc add_to_bins {box} {
  lassign $box x_low y_low x_high y_high
  for {set bin_x [expr {$x_low / $::bin_size}]} {$bin_x <= $x_high / $::bin_size} {incr bin_x} {
    for {set bin_y [expr {$y_low / $::bin_size}]} {$bin_y <= $y_high / $::bin_size} {incr bin_y} {
      lappend ::taken($bin_x,$bin_y) $box
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? round($macro_halo * $dbu) : 0}]
  add_to_bins [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Place a cell on the nearest free sites of the rows around x y, inside the core and clear of
# macros and their halos
proc put_cell {inst x y} {
  set core $::core
  set width [[$inst getMaster] getWidth]
  set target_x [expr {round($x * $::dbu)}]
  set target_y [expr {round($y * $::dbu)}]
  set reach [expr {round(60.0 * $::dbu)}]
  set nearby {}
  for {set bin_x [expr {($target_x - $reach) / $::bin_size}]} {$bin_x <= ($target_x + $reach) / $::bin_size} {incr bin_x} {
    for {set bin_y [expr {($target_y - $reach) / $::bin_size}]} {$bin_y <= ($target_y + $reach) / $::bin_size} {incr bin_y} {
      if {[info exists ::taken($bin_x,$bin_y)]} {
        lappend nearby {*}$::taken($bin_x,$bin_y)
      }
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
      foreach box $nearby {
        if {$cell_x < [lindex $box 2] && $cell_x + $width > [lindex $box 0] &&
            $cell_y < [lindex $box 3] && $cell_y + $::row_step > [lindex $box 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $cell_x $cell_y]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "cts: no free sites within 60 um of [format {%.1f %.1f} $x $y] for [$inst getName]"
  }
  lassign $best cell_x cell_y
  $inst setOrient [row_orientation $cell_y]
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus FIRM
  add_to_bins [list $cell_x $cell_y [expr {$cell_x + $width}] [expr {$cell_y + $::row_step}]]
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

# Input and output pin of a one-input clock cell
proc cell_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no $direction pin"
}

# Add a clock cell at x y, driven by a net, and return the net that it drives
# The net takes the node's name and the cell the name with _driver added, because a net and an
# instance of one name make the parasitics file ambiguous.
set clock_cells {}
proc clock_cell {name master x y input {place put_cell}} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_driver]
  $place $inst $x $y
  [cell_pin $inst input] connect $input
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [cell_pin $inst output] connect $net
  lappend ::clock_cells $inst
  return $net
}

# Move sink pins onto a net
proc move_sinks {items net} {
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Split items {object x y} into groups of at most size items and span microns
# Each cut goes across the wider spread at the item count that leaves groups of equal size.
proc split_groups {items size span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count == 1 || ($count <= $size && $spread_x + $spread_y <= $span)} {
    return [list $items]
  }
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {max(1, min($count - 1, round(double($count) * ($parts / 2) / $parts)))}]
  set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $items]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_groups [lrange $sorted $cut end] $size $span]
}

# Middle of a group of items {object x y}
proc group_center {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Move a point that falls on a macro or its halo to the nearest free row above or below it
proc off_macros {x y} {
  foreach inst $::macros {
    set box [$inst getBBox]
    set low [expr {[microns [$box yMin]] - $::macro_halo - $::row_height}]
    set high [expr {[microns [$box yMax]] + $::macro_halo + $::row_height}]
    if {$x > [microns [$box xMin]] - $::macro_halo && $x < [microns [$box xMax]] + $::macro_halo && $y > $low && $y < $high} {
      set moved [expr {$y - $low < $high - $y ? $low : $high}]
      puts [format "cts: point %.0f %.0f lies on %s, moved to %.0f" $x $y [$inst getName] $moved]
      return [list $x $moved]
    }
  }
  list $x $y
}

# Copy each clock gate until no copy drives more than gate_fanout registers
# A gate that drives more would need a buffer behind it to keep its edge sharp, one more level
# than the other registers have. The copies share the enable and the scan enable. Spare gates
# drive nothing and stay out of the tree.
set gate_master [$db findMaster $clock_gate]
set gates {}
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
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
      move_sinks $group $net
      incr copies
    }
    drop_cell $copy {*}[group_center $group]
  }
}
global_connect
puts "cts: [llength $gates] clock gates, $copies copies added, each drives $gate_fanout registers at most"

# Sort the sinks of clk_core into gates, ungated registers and SRAM clock pins
set clock_net [[$block findBTerm clk_core] getNet]
set gate_pins {}
set register_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend sram_pins [list $iterm {*}[pin_center $iterm]]
  } elseif {[string match *__sdlclkp_* [$master getName]]} {
    lappend gate_pins [list $iterm {*}[pin_center $iterm]]
  } else {
    lappend register_pins [list $iterm {*}[pin_center $iterm]]
  }
}
puts "cts: [llength $gate_pins] gates, [llength $register_pins] ungated registers, [llength $sram_pins] SRAM clock pins"

# Give each group of ungated registers a leaf buffer, and each SRAM clock pin one beside it
# A leaf is {pins x y kind}. Gates are leaves of their own.
set leaves {}
foreach item $gate_pins {
  lappend leaves [list [list $item] [lindex $item 1] [lindex $item 2] gate]
}
foreach group [split_groups $register_pins $register_leaf_size $register_leaf_span] {
  lappend leaves [list $group {*}[group_center $group] registers]
}
set reach [expr {$macro_halo + 2 * $row_height}]
foreach item $sram_pins {
  lassign $item iterm x y
  set macro [[$iterm getInst] getBBox]
  set gaps [list [expr {$x - [microns [$macro xMin]]}] [expr {[microns [$macro xMax]] - $x}] \
    [expr {$y - [microns [$macro yMin]]}] [expr {[microns [$macro yMax]] - $y}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[microns [$macro xMin]] - $reach}] }
    1 { set x [expr {[microns [$macro xMax]] + $reach}] }
    2 { set y [expr {[microns [$macro yMin]] - $reach}] }
    3 { set y [expr {[microns [$macro yMax]] + $reach}] }
  }
  lappend leaves [list [list $item] $x $y sram]
}

# Fit the H-tree to the leaves of the center band, inside the quantiles of their positions
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
set xs {}
set ys {}
foreach leaf $leaves {
  lassign $leaf pins x y kind
  if {$kind ne "sram" && $y > $south_row_top && $y < $north_row_bottom} {
    lappend xs $x
    lappend ys $y
  }
}
set region_west [quantile $xs $region_quantile]
set region_east [quantile $xs [expr {1.0 - $region_quantile}]]
set region_south [quantile $ys $region_quantile]
set region_north [quantile $ys [expr {1.0 - $region_quantile}]]
set hub_x [expr {($region_west + $region_east) / 2}]
set hub_y [expr {($region_south + $region_north) / 2}]
set region_width [expr {$region_east - $region_west}]
set region_height [expr {$region_north - $region_south}]
puts [format "cts: register region %.0f to %.0f by %.0f to %.0f, hub at %.0f %.0f" \
  $region_west $region_east $region_south $region_north $hub_x $hub_y]

# Split the leaves between the register branch and the macro branch
# Leaves in the center band and SRAM pins inside the register region go to the H-tree. The
# other SRAM pins and the outer bands go to the macro branch.
set register_leaves {}
set macro_leaves {}
foreach leaf $leaves {
  lassign $leaf pins x y kind
  if {$kind eq "sram"} {
    set inside [expr {$x > $region_west && $x < $region_east && $y > $region_south && $y < $region_north}]
  } else {
    set inside [expr {$y > $south_row_top && $y < $north_row_bottom}]
  }
  if {$inside} {
    lappend register_leaves $leaf
  } else {
    lappend macro_leaves $leaf
  }
}
puts "cts: [llength $register_leaves] leaves on the register branch, [llength $macro_leaves] on the macro branch"

# Build the trunk from the clock pin up the west channel and along the lane south of the tables
# It carries no tap on its way, so that both branches start at the same time. Its stages are
# inverters, an even count.
set table_bottom 1e9
set bank_array_west 1e9
foreach inst $macros {
  set box [$inst getBBox]
  set bank_array_west [expr {min($bank_array_west, [microns [$box xMin]])}]
  if {[[$inst getMaster] getName] eq $table_master} {
    set table_bottom [expr {min($table_bottom, [microns [$box yMin]])}]
  }
}
set south_lane [expr {($south_row_top + $table_bottom) / 2}]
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
if {$trunk_stages % 2} {
  error "cts: the trunk needs an even number of inverters"
}
set stage_length [expr {$path_length / $trunk_stages}]
set net $clock_net
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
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
  set stage_input $net
  set net [clock_cell clock_trunk_$stage $clock_inverter {*}[off_macros $x $y] $net]
}
set trunk_end $net


# Give the east half of the H-tree and the macro branch last trunk stages of their own beside the
# last one, so that each drives one long wire and at most two hub inverters or a few macro groups
set second_trunk_end [clock_cell clock_trunk_east $clock_inverter {*}[off_macros $x $y] $stage_input]
set macro_trunk_end [clock_cell clock_trunk_macro $clock_inverter {*}[off_macros $x $y] $stage_input]
puts [format "cts: trunk of %.0f um in %d inverters of %.0f um" $path_length $trunk_stages $stage_length]

# Build the H-tree of the register branch
# Four hub inverters each drive one arm of the first level. Every level below puts an inverter
# at each end of its four arms, so that every tap point lies the same wire length from the hub.
set nodes {}
foreach sign_x {-1 1} {
  foreach sign_y {-1 1} {
    set name clock_hub_[expr {$sign_x < 0 ? "west" : "east"}]_[expr {$sign_y < 0 ? 0 : 1}]
    set hub_net [clock_cell ${name}_root $clock_inverter [expr {$hub_x + $sign_x * 2 * $row_height}] \
      [expr {$hub_y + $sign_y * $row_height}] [expr {$sign_x < 0 ? $trunk_end : $second_trunk_end}]]
    lappend nodes [list $name [expr {$hub_x + $sign_x * $region_width / 4}] [expr {$hub_y + $sign_y * $region_height / 4}] $hub_net]
  }
}
set taps {}
set tap_drivers {}
for {set level 1} {$level <= $htree_levels} {incr level} {
  set arm_x [expr {$region_width / pow(2, $level + 2)}]
  set arm_y [expr {$region_height / pow(2, $level + 2)}]
  set next {}
  foreach node $nodes {
    lassign $node name x y input
    if {$level == $htree_levels} {
      lappend taps $node
      continue
    }
    set net [clock_cell $name $clock_inverter {*}[off_macros $x $y] $input]
    if {$level == $htree_levels - 1} {
      lappend tap_drivers [lindex $clock_cells end]
    }
    set branch 0
    foreach sign_x {-1 1} {
      foreach sign_y {-1 1} {
        lappend next [list ${name}_$branch [expr {$x + $sign_x * $arm_x}] [expr {$y + $sign_y * $arm_y}] $net]
        incr branch
      }
    }
  }
  set nodes $next
}
puts "cts: [llength $taps] taps"

# Share the register leaves out between the taps, nearest first, no tap over its share
# The leaves that lose most by going elsewhere choose first.
set share [expr {int(ceil($tap_share * [llength $register_leaves] / [llength $taps]))}]
set ranked {}
foreach leaf $register_leaves {
  lassign $leaf pins x y kind
  set distances [lsort -real [lmap tap $taps {expr {abs([lindex $tap 1] - $x) + abs([lindex $tap 2] - $y)}}]]
  lappend ranked [list [expr {[lindex $distances 1] - [lindex $distances 0]}] $leaf]
}
foreach tap $taps {
  set tap_leaves([lindex $tap 0]) {}
}
foreach entry [lsort -real -index 0 -decreasing $ranked] {
  set leaf [lindex $entry 1]
  lassign $leaf pins x y kind
  set nearest ""
  set distance 1e12
  foreach tap $taps {
    set here [expr {abs([lindex $tap 1] - $x) + abs([lindex $tap 2] - $y)}]
    if {$here < $distance && [llength $tap_leaves([lindex $tap 0])] < $share} {
      set distance $here
      set nearest [lindex $tap 0]
    }
  }
  lappend tap_leaves($nearest) $leaf
}

# Hang the leaves on a driving net
# A gate is its own leaf cell. Groups of registers and SRAM pins get a leaf buffer.
set leaf_count 0
proc hang_leaf {leaf net} {
  lassign $leaf pins x y kind
  if {$kind eq "gate"} {
    move_sinks $pins $net
    return [[lindex $pins 0 0] getInst]
  }
  set master [expr {$kind eq "sram" ? $::sram_leaf_buffer : $::register_leaf_buffer}]
  set place [expr {$kind eq "sram" ? "put_cell" : "drop_cell"}]
  set leaf_net [clock_cell clock_leaf_$::leaf_count $master $x $y $net $place]
  move_sinks $pins $leaf_net
  incr ::leaf_count
  return [lindex $::clock_cells end]
}

# Give the leaves of nearly empty tap points to the nearest well-filled one
# A tap with a handful of leaves comes far ahead of the others even at its weakest size.
foreach tap $taps {
  lassign $tap name x y input
  set count [llength $tap_leaves($name)]
  if {$count == 0 || $count >= $tap_minimum} {
    continue
  }
  set nearest ""
  set distance 1e12
  foreach other $taps {
    set here [expr {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y)}]
    if {[lindex $other 0] ne $name && [llength $tap_leaves([lindex $other 0])] >= $tap_minimum && $here < $distance} {
      set distance $here
      set nearest [lindex $other 0]
    }
  }
  lappend tap_leaves($nearest) {*}$tap_leaves($name)
  set tap_leaves($name) {}
  puts "cts: tap point $name gives its $count leaves to $nearest"
}

# Put each tap in the middle of its leaves and hang the leaves on it
# The arm to the tap then changes length a little, while the tap's own net, the heaviest of the
# tree, gets shorter. A tap point with more than tap_split leaves gets two taps, each with the
# leaves of one half.
set balanced {}
set tap_leaf_cells {}
foreach tap $taps {
  lassign $tap name x y input
  set count [llength $tap_leaves($name)]
  if {$count == 0} {
    continue
  }
  set halves [expr {$count > $tap_split ? [split_groups $tap_leaves($name) [expr {($count + 1) / 2}] 1e9] : [list $tap_leaves($name)]}]
  set half 0
  foreach group $halves {
    set net [clock_cell ${name}[expr {$half ? "_$half" : ""}] $clock_inverter {*}[off_macros {*}[group_center $group]] $input]
    lappend balanced [list [lindex $clock_cells end] $tap_sizes]
    foreach leaf $group {
      lappend tap_leaf_cells [hang_leaf $leaf $net]
    }
    incr half
  }
}
set tap_count [llength $balanced]
foreach inst $tap_drivers {
  lappend balanced [list $inst $tap_sizes]
}
foreach inst $tap_leaf_cells {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $buffer_sizes $master] >= 0} {
    lappend balanced [list $inst $buffer_sizes]
  } else {
    lappend balanced [list $inst $gate_sizes]
  }
}

# Find the mouths of the bank gaps on the center-band side
# The west channel and the gap east of each bank each get one group of macro leaves, whose
# buffer stands at the mouth. Wires to the outer band run down the gap.
set mouths {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set box [$inst getBBox]
  set east [microns [$box xMax]]
  set next [microns [$core xMax]]
  foreach other $macros {
    set other_west [microns [[$other getBBox] xMin]]
    if {[[$other getMaster] getName] eq $bank_master && $other_west > $east && $other_west < $next &&
        [$other getOrient] eq [$inst getOrient]} {
      set next $other_west
    }
  }
  set mouth_y [expr {[$inst getOrient] eq "MX" ? $south_row_top + $macro_halo + 2 * $row_height : $north_row_bottom - $macro_halo - 2 * $row_height}]
  lappend mouths [list [expr {($east + $next) / 2}] $mouth_y]
  if {[microns [$box xMin]] == $bank_array_west} {
    lappend mouths [list $channel_x $mouth_y]
  }
}

# Group the macro leaves by the nearest mouth, the outer band apart from the center band
foreach mouth $mouths {
  foreach band {inner outer} {
    set group_leaves($mouth,$band) {}
  }
}
foreach leaf $macro_leaves {
  lassign $leaf pins x y kind
  set nearest ""
  set distance 1e12
  foreach mouth $mouths {
    set here [expr {abs([lindex $mouth 0] - $x) + abs([lindex $mouth 1] - $y)}]
    if {$here < $distance} {
      set distance $here
      set nearest $mouth
    }
  }
  set band [expr {$y > $south_row_top && $y < $north_row_bottom ? "inner" : "outer"}]
  lappend group_leaves($nearest,$band) $leaf
}

# Build the macro branch
# Each group gets two buffers, M0 beside the hub on the end of the trunk and M1 in the middle of
# its leaves, so that every group has a long wire of its own, which M0 drives at full size. The small input of the buffers
# keeps the load on the trunk low. A group farther than macro_stage_length from the hub gets an
# inverter halfway and an inverter for M1, which keep the edge on the long wire within the clock
# transition limit at about the delay of the one buffer.
set macro_groups {}
foreach mouth $mouths {
  foreach band {inner outer} {
    if {[llength $group_leaves($mouth,$band)] > 0} {
      lappend macro_groups $group_leaves($mouth,$band)
    }
  }
}
set group_count 0
foreach group $macro_groups {
  lassign [group_center $group] x y
  set side [expr {$x < $hub_x ? -1 : 1}]
  set distance [expr {abs($x - $hub_x) + abs($y - $hub_y)}]
  set far [expr {$distance > $macro_stage_length}]
  set near_net [clock_cell clock_macro_$group_count $clock_buffer \
    [expr {$hub_x + $side * 4 * $row_height}] [expr {$hub_y + 2 * $row_height}] $macro_trunk_end]
  if {$far} {
    set across [expr {min(abs($x - $hub_x), $distance / 2)}]
    set middle_x [expr {$hub_x + ($x < $hub_x ? -$across : $across)}]
    set middle_y [expr {$hub_y + ($y < $hub_y ? -1 : 1) * ($distance / 2 - $across)}]
    set near_net [clock_cell clock_macro_${group_count}_middle $clock_inverter {*}[off_macros $middle_x $middle_y] $near_net]
  }
  set group_net [clock_cell clock_macro_${group_count}_group [expr {$far ? $clock_inverter : $clock_buffer}] \
    {*}[off_macros $x $y] $near_net]
  lappend balanced [list [lindex $clock_cells end] [expr {$far ? $tap_sizes : $buffer_sizes}] $balance_macro_offset]
  foreach leaf $group {
    set inst [hang_leaf $leaf $group_net]
    lappend balanced [list $inst [expr {[lindex $leaf 3] eq "gate" ? $gate_sizes : $buffer_sizes}] $balance_macro_offset]
  }
  incr group_count
}
puts "cts: $leaf_count leaf buffers, $group_count macro groups"

# Legalize the gates and leaf buffers and hold the scripted tree in place
global_connect
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}

# Let the tree builder build the tree of clk_reg
clock_tree_synthesis -clk_nets clk_reg -buf_list $reg_tree_buffers -root_buf $clock_buffer \
  -max_skew $reg_tree_max_skew -max_sink_slew $reg_tree_sink_slew -apply_ndr none

# Give every trunk net double width and double spacing on met3 and met4
# The rule goes on before the balance, so that the estimates price the wider wire.
create_ndr -name clock_trunk -width [list met3:met4 *$trunk_rule_width] -spacing [list met3:met4 *$trunk_rule_spacing]
set trunk [trunk_nets]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk] trunk nets with the double rule"

# Mean arrival at the sinks below a cell, through any clock cells on the way
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_sink_arrival {inst} {
  set total 0.0
  set count 0
  set queue [list [[cell_pin $inst output] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[clock_cell_input $iterm]} {
        lappend queue [[cell_pin [$iterm getInst] output] getNet]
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

# Move leaves from late taps to early ones nearby
# A tap whose sinks come late by more than migrate_window gives its farthest leaves, a few a
# round, to the nearest tap that comes early. The late tap gets lighter and the early one heavier,
# which sizing alone can do only for the early one.
proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set taps_placed [lmap entry [lrange $balanced 0 [expr {$tap_count - 1}]] {lindex $entry 0}]
for {set round 1} {$round <= $migrate_rounds} {incr round} {
  set tap_arrival [dict create]
  foreach tap $taps_placed {
    dict set tap_arrival $tap [mean_sink_arrival $tap]
  }
  set target [quantile [dict values $tap_arrival] 0.5]
  set moved 0
  foreach tap $taps_placed {
    if {[dict get $tap_arrival $tap] <= $target + $migrate_window} {
      continue
    }
    lassign [cell_center $tap] tap_x tap_y
    set leaves {}
    foreach iterm [[[cell_pin $tap output] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [cell_center [$iterm getInst]] x y
        lappend leaves [list $iterm [expr {abs($x - $tap_x) + abs($y - $tap_y)}] $x $y]
      }
    }
    foreach leaf [lrange [lsort -real -index 1 -decreasing $leaves] 0 [expr {$migrate_leaves - 1}]] {
      lassign $leaf iterm distance x y
      set nearest ""
      set best 1e18
      foreach other $taps_placed {
        if {[dict get $tap_arrival $other] >= $target} {
          continue
        }
        lassign [cell_center $other] other_x other_y
        set here [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$here < $best && $here < $distance + round($migrate_reach * $dbu)} {
          set best $here
          set nearest $other
        }
      }
      if {$nearest eq ""} {
        continue
      }
      $iterm disconnect
      $iterm connect [[cell_pin $nearest output] getNet]
      incr moved
    }
  }
  estimate_parasitics -placement
  puts [format "cts: migration round %d, target %.3f ns, %d leaves moved" $round $target $moved]
  if {$moved == 0} {
    break
  }
}

# Whether a cell drives only clock buffers and inverters, whose inputs are no clock pins
# The transition at clock pins is held to 150 ps at the typical corner, elsewhere to the limit.
proc drives_only_clock_cells {inst} {
  foreach iterm [[[cell_pin $inst output] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![regexp {__clk(buf|inv)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Balance the taps and the macro branch by cell size
# The target is the median tap, and balance_macro_offset later for the macro branch, whose long
# wires are estimated closer to their routed delay than the taps' nets. A cell whose sinks come earlier or later than the window around
# it tries each weaker or stronger size and keeps the one that brings its sinks nearest the
# target within the slew limit. A weaker cell can also come earlier, because the stage before it
# then sees less load, so every size is tried.
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set arrivals {}
  foreach entry $balanced {
    lappend arrivals [mean_sink_arrival [lindex $entry 0]]
  }
  set target [quantile [lrange $arrivals 0 [expr {$tap_count - 1}]] 0.5]
  set changes 0
  foreach entry $balanced arrival $arrivals {
    lassign $entry inst sizes offset
    set aim [expr {$target + ($offset eq "" ? 0.0 : $offset)}]
    if {abs($arrival - $aim) <= $balance_window} {
      continue
    }
    set original [[$inst getMaster] getName]
    set kept $original
    set best_error [expr {abs($arrival - $aim)}]
    set slew_limit [expr {[string match *__sdlclkp_* $kept] || [string match clock_leaf* [$inst getName]] ? $balance_sink_slew : $balance_slew}]
    if {[drives_only_clock_cells $inst]} {
      set slew_limit $balance_inner_slew
    }
    set output [get_pins [$inst getName]/[[[cell_pin $inst output] getMTerm] getName]]
    set slew_limit [expr {max($slew_limit, [get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
    foreach size $sizes {
      if {$size eq [[$inst getMaster] getName]} {
        continue
      }
      replace_cell [$inst getName] $size
      set error [expr {abs([mean_sink_arrival $inst] - $aim)}]
      set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
      if {$error < $best_error - 0.01 && $slew <= $slew_limit} {
        set best_error $error
        set kept $size
      }
    }
    replace_cell [$inst getName] $kept
    if {$kept ne $original} {
      incr changes
    }
  }
  puts [format "cts: balance round %d, target %.3f ns, from %.3f to %.3f ns, %d cells resized" $round \
    $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $changes]
  if {$changes == 0} {
    break
  }
}
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $clock_cells {$inst getName}]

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
