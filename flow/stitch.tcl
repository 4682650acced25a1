# Scan chain stitching of the SAFT engine

source flow/settings.tcl
source flow/scan_chains.tcl
read_stage 7_place
read_sdc $func_sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock net back through clock gates and buffers to its port
proc clock_port {net} {
  global clock_of_net
  set start $net
  while {![info exists clock_of_net($net)]} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set clock_of_net($net) [[lindex $ports 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "stitch: $master [$inst getName] on a clock path"
    }
  }
  set clock_of_net($start) $clock_of_net($net)
  return $clock_of_net($net)
}

# Collect the scan flops with their place and clock
# Synchronizer stages are noted by group, since each group must stay in one piece and in order.
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[$inst findITerm Q] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
    error "stitch: flop $name has no Q output to chain from"
  }
  set flop_inst($name) $inst
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  switch $clock {
    clk_core { lappend core_flops [list $name $x $y] }
    clk_reg { lappend reg_flops [list $name $x $y] }
    default { error "stitch: flop $name runs on $clock" }
  }
  if {[regexp {^(.+)\.stage\\?\[(\d+)\\?\]} $name -> group stage]} {
    set sync_group($name) $group
    lappend sync_members($group) [list $stage $name]
  }
}
foreach group [array names sync_members] {
  set sync_members($group) [lmap member [lsort -integer -index 0 $sync_members($group)] {lindex $member 1}]
  puts "stitch: synchronizer $group, [llength $sync_members($group)] stages"
}
puts "stitch: [llength $core_flops] flops on clk_core, [llength $reg_flops] on clk_reg"

# Gather each synchronizer at the place of its first member in a list of flops
proc gather_synchronizers {records} {
  global sync_group sync_members flop_record
  set gathered {}
  set done {}
  foreach record $records {
    set name [lindex $record 0]
    if {![info exists sync_group($name)]} {
      lappend gathered $record
      continue
    }
    set group $sync_group($name)
    if {[dict exists $done $group]} {
      continue
    }
    dict set done $group 1
    foreach member $sync_members($group) {
      lappend gathered $flop_record($member)
    }
  }
  return $gathered
}
foreach record [concat $core_flops $reg_flops] {
  set flop_record([lindex $record 0]) $record
}

# Find the outer bands below and above the bank rows
set south_band_top 1e9
set north_band_bottom -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set box [$inst getBBox]
  set south_band_top [expr {min($south_band_top, double([$box yMin]) / $dbu)}]
  set north_band_bottom [expr {max($north_band_bottom, double([$box yMax]) / $dbu)}]
}

# Number a point along a Hilbert curve, which runs from the lower left to the lower right corner
proc hilbert_index {x y side} {
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$step - 1 - $x}]
        set y [expr {$step - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Manhattan distance between two flop records
proc distance {first second} {
  expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}
}

# Shorten an order by reversing stretches of it, ends fixed
# Only stretches of up to 60 flops are tried, which finds nearly all of the gain in a few passes.
proc shorten_order {order} {
  set count [llength $order]
  for {set pass 0} {$pass < 5} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set last [expr {min($count - 2, $i + 60)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set a [lindex $order $i]
        set b [lindex $order $i+1]
        set c [lindex $order $j]
        set d [lindex $order $j+1]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d] - 1e-6} {
          set order [lreplace $order $i+1 $j {*}[lreverse [lrange $order $i+1 $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

# Order the flops of one chain by location
# The chain starts in the south band, follows a Hilbert curve through the center band from the
# lower left to the lower right corner of its box and ends in the south band again, so that it
# crosses the south bank row only twice. The north band joins where the detour is shortest.
proc order_chain {records} {
  global south_band_top north_band_bottom
  set xs [lmap record $records {lindex $record 1}]
  set x_middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set south_west {}
  set south_east {}
  set north {}
  set center {}
  foreach record $records {
    lassign $record name x y
    if {$y < $south_band_top} {
      if {$x < $x_middle} {
        lappend south_west $record
      } else {
        lappend south_east $record
      }
    } elseif {$y > $north_band_bottom} {
      lappend north $record
    } else {
      lappend center $record
    }
  }

  # Sort the center band along the curve
  set path {}
  if {[llength $center] > 0} {
    set xs [lmap record $center {lindex $record 1}]
    set ys [lmap record $center {lindex $record 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $x_low + 1e-3}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - $y_low + 1e-3}]
    set keyed {}
    foreach record $center {
      set x [expr {int(([lindex $record 1] - $x_low) / $width * 1023)}]
      set y [expr {int(([lindex $record 2] - $y_low) / $height * 1023)}]
      lappend keyed [list [hilbert_index $x $y 1024] $record]
    }
    set path [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  }

  # Join the north band where it adds the least wire
  set north [lsort -real -index 1 $north]
  if {[llength $north] > 0} {
    set best_place 0
    set best_cost 1e12
    for {set place 0} {$place <= [llength $path]} {incr place} {
      set cost 0.0
      if {$place > 0} {
        set cost [expr {$cost + [distance [lindex $path $place-1] [lindex $north 0]]}]
      }
      if {$place < [llength $path]} {
        set cost [expr {$cost + [distance [lindex $north end] [lindex $path $place]]}]
      }
      if {$place > 0 && $place < [llength $path]} {
        set cost [expr {$cost - [distance [lindex $path $place-1] [lindex $path $place]]}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_place $place
      }
    }
    set path [linsert $path $best_place {*}$north]
  }

  set order [concat [lsort -real -index 1 $south_west] $path [lsort -real -index 1 $south_east]]
  return [gather_synchronizers [shorten_order $order]]
}

# Cut the clk_core flops into slabs of equal count from west to east
# A synchronizer that would straddle a cut moves whole to the west side of it.
set core_flops [gather_synchronizers [lsort -real -index 1 $core_flops]]
set count [llength $core_flops]
set cuts {}
for {set chain 0} {$chain <= $scan_core_chains} {incr chain} {
  lappend cuts [expr {$chain * $count / $scan_core_chains}]
}
foreach cut [lrange $cuts 1 end-1] {
  set before [lindex $core_flops $cut-1 0]
  set after [lindex $core_flops $cut 0]
  if {![info exists sync_group($before)] || ![info exists sync_group($after)] ||
      $sync_group($before) ne $sync_group($after)} {
    continue
  }
  set members $sync_members($sync_group($before))
  set first [lsearch -exact -index 0 $core_flops [lindex $members 0]]
  set block_records [lrange $core_flops $first [expr {$first + [llength $members] - 1}]]
  set core_flops [lreplace $core_flops $first [expr {$first + [llength $members] - 1}]]
  set core_flops [linsert $core_flops [expr {$cut - [llength $members]}] {*}$block_records]
}

# Order every chain, clk_reg last
set chains {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set slab [lrange $core_flops [lindex $cuts $chain] [expr {[lindex $cuts $chain+1] - 1}]]
  lappend chains [order_chain $slab]
  set chain_clock($chain) clk_core
}
lappend chains [order_chain $reg_flops]
set chain_clock($scan_core_chains) clk_reg

# Check that every flop is in one chain, and that no chain splits a synchronizer or ends inside one
set chain 0
foreach order $chains {
  set names [lmap record $order {lindex $record 0}]
  foreach name $names {
    if {[info exists chain_of($name)]} {
      error "stitch: $name is in chains $chain_of($name) and $chain"
    }
    set chain_of($name) $chain
  }
  foreach group [array names sync_members] {
    set first [lsearch -exact $names [lindex $sync_members($group) 0]]
    if {$first < 0} {
      continue
    }
    set run [lrange $names $first [expr {$first + [llength $sync_members($group)] - 1}]]
    if {$run ne $sync_members($group)} {
      error "stitch: chain $chain splits synchronizer $group"
    }
  }
  set last [lindex $names end]
  if {[info exists sync_group($last)] && $last ne [lindex $sync_members($sync_group($last)) end]} {
    error "stitch: chain $chain ends on $last, inside a synchronizer"
  }
  incr chain
}
if {[array size chain_of] != [array size flop_inst]} {
  error "stitch: the chains hold [array size chain_of] of [array size flop_inst] flops"
}

# Put each chain's scan ports on the south edge below its ends
# The ports had no connection before stitching, so the pin placer bunched them. They stay east of
# the register port pins and clear of every other pin on the edge.
set die [$block getDieArea]
set edge_y [expr {double([$die yMin]) / $dbu}]
set pin_low 0.0
set taken {}
foreach port [$block getBTerms] {
  set box [$port getBBox]
  if {[$box yMin] != [$die yMin] || [regexp {^scan_(in|out)\[} [$port getName]]} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend taken $x
  if {[regexp {^(reg_|clk_reg|rst_)} [$port getName]]} {
    set pin_low [expr {max($pin_low, $x + $scan_pin_margin)}]
  }
}
set pin_high [expr {double([$die xMax]) / $dbu - $scan_pin_margin}]
set wanted {}
set chain 0
foreach order $chains {
  lappend wanted [list "scan_in\[$chain\]" [lindex $order 0 1]]
  lappend wanted [list "scan_out\[$chain\]" [lindex $order end 1]]
  incr chain
}
foreach pin [lsort -real -index 1 $wanted] {
  lassign $pin name x
  set x [expr {min(max($x, $pin_low), $pin_high)}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach other $taken {
      # Allow for rounding, or a pin exactly one pitch away counts as too close forever
      if {abs($x - $other) < $scan_pin_pitch - 1e-6} {
        set x [expr {$other + $scan_pin_pitch}]
        set moved 1
      }
    }
  }
  if {$x > $pin_high} {
    error "stitch: no room for $name on the south edge"
  }
  lappend taken $x
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $edge_y] -force_to_die_boundary
}

# Remove a tie cell whose output no longer drives anything
proc remove_idle_tie {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# Stitch each chain from scan_in through its flops to scan_out
# The RTL drives scan_out from a tie through a buffer. The buffer is kept as the chain's output
# driver and moves next to the last flop, so the flop does not drive the wire to the pin.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
set chain 0
foreach order $chains {
  set link [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach record $order {
    set inst $flop_inst([lindex $record 0])
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $link
    set link [[$inst findITerm Q] getNet]
  }

  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $output_net]
  if {$driver eq "NULL"} {
    error "stitch: scan_out\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {[string match *__conb_* $driver_master]} {
    $driver disconnect
    remove_idle_tie $driver_inst
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm X] connect $output_net
    set buffer_input [$buffer findITerm A]
  } elseif {[regexp {__buf_\d+$} $driver_master]} {
    set buffer $driver_inst
    set buffer_input [$buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    if {$tie_net ne "NULL" && [net_driver $tie_net] ne "NULL"} {
      set tie [[net_driver $tie_net] getInst]
      if {![string match *__conb_* [[$tie getMaster] getName]]} {
        error "stitch: scan_out\[$chain\] is driven by [$buffer getName] from logic, not a tie"
      }
      remove_idle_tie $tie
    }
  } else {
    error "stitch: scan_out\[$chain\] is driven by $driver_master [$driver_inst getName]"
  }
  $buffer_input connect $link
  set last $flop_inst([lindex $order end 0])
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  # Report the chain's length and its wire between flop centers
  set wire 0.0
  set longest 0.0
  set previous {}
  foreach record $order {
    if {$previous ne {}} {
      set hop [expr {abs([lindex $record 1] - [lindex $previous 1]) + abs([lindex $record 2] - [lindex $previous 2])}]
      set wire [expr {$wire + $hop}]
      set longest [expr {max($longest, $hop)}]
    }
    set previous $record
  }
  puts [format "stitch: chain %2d on %-8s %4d flops, %7.0f um between flops, longest hop %5.0f um" \
    $chain $chain_clock($chain) [llength $order] $wire $longest]
  incr chain
}
global_connect

# Buffer scan enable and the new long wires, then legalize
# scan_en is held by case analysis in function, so its tree is built only on request.
estimate_parasitics -placement
repair_design -case_ports
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
global_connect

# Check that every scan enable pin hangs on a buffer tree from scan_en
# The tree is walked down from the port, and inverters in it must come in pairs.
set enable_pins 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} {
    incr enable_pins
  }
}
set frontier [list [list [[$block findBTerm scan_en] getNet] 0 0]]
set reached 0
set tree_cells 0
set levels 0
set widest 0
set other_loads 0
while {[llength $frontier] > 0} {
  set next {}
  foreach item $frontier {
    lassign $item net inverted level
    set levels [expr {max($levels, $level)}]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCE"} {
        if {$inverted} {
          error "stitch: scan enable reaches [$inst getName] inverted"
        }
        incr reached
      } elseif {[regexp {__(clk)?(buf|inv)_\d+$} $master -> - kind]} {
        incr tree_cells
        set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        lappend next [list $output [expr {$kind eq "inv" ? !$inverted : $inverted}] [expr {$level + 1}]]
      } else {
        incr other_loads
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set frontier $next
}
if {$reached != $enable_pins} {
  error "stitch: scan enable reaches $reached of $enable_pins scan enable pins"
}
if {$tree_cells == 0} {
  error "stitch: scan_en drives its $enable_pins pins without a buffer tree"
}
puts "stitch: scan_en reaches $reached pins through $tree_cells cells in $levels levels,\
  widest net $widest loads, $other_loads logic loads"

# Write the chain lists
set report [open $flow_dir/chains.txt w]
set chain 0
foreach order $chains {
  puts $report "chain $chain $chain_clock($chain) [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  foreach record $order {
    puts $report [string map {\\ {}} [lindex $record 0]]
  }
  puts $report ""
  incr chain
}
close $report

write_db $flow_dir/8_stitch.odb
write_verilog $flow_dir/8_stitch.v

# Write the DEF with its scan chains
# Each chain's partition is its clock, and every flop names its pins, since OpenROAD's DEF reader
# stops on a chain without them.
write_def $flow_dir/8_stitch.def
set section "SCANCHAINS [llength $chains] ;\n"
set chain 0
foreach order $chains {
  append section "- chain_$chain\n  + PARTITION $chain_clock($chain)\n  + START PIN scan_in\[$chain\]\n  + ORDERED\n"
  foreach record $order {
    append section "    [lindex $record 0] ( IN SCD ) ( OUT Q )\n"
  }
  append section "  + STOP PIN scan_out\[$chain\] ;\n"
  incr chain
}
append section "END SCANCHAINS\n\n"
add_scan_chains $flow_dir/8_stitch.def $section
