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

# Narrow pieces of trunk wire away from the pins of their net
# The router narrows a trunk wire to the default width where the double spacing would fail, which
# happens beside the via stacks of the met4 straps and on some ways into a pin. A piece counts
# when no double-width shape of its net contains it and it reaches farther than
# trunk_repair_reach out of the nearest pin box of its net. Each piece comes with that reach.
proc narrow_trunk_pieces {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round($::trunk_repair_reach * $dbu)}]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set pieces {}
  foreach net [trunk_nets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set wide {}
    set narrow {}
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getName] ni {met3 met4}} {
        continue
      }
      set rect [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {min([$shape getDX], [$shape getDY]) >= $::trunk_rule_width * [$layer getWidth]} {
        lappend wide $rect
      } else {
        lappend narrow $rect
      }
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        lappend pins [$pin getBBox]
      }
    }
    foreach piece $narrow {
      lassign $piece layer x0 y0 x1 y1
      set inside 0
      foreach cover $wide {
        lassign $cover cover_layer a b c d
        if {$cover_layer eq $layer && $a <= $x0 && $b <= $y0 && $c >= $x1 && $d >= $y1} {
          set inside 1
          break
        }
      }
      set out 1e18
      foreach pin $pins {
        set out [expr {min($out, max(0, [$pin xMin] - $x0, $x1 - [$pin xMax], [$pin yMin] - $y0, $y1 - [$pin yMax]))}]
      }
      if {!$inside && $out > $reach} {
        lappend pieces [list $net $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $out]
      }
    }
  }
  return $pieces
}

# Route the nets with narrow trunk pieces again, holding the other trunk nets
# A piece far from every pin gets a small blockage over it, which keeps the new route off the spot
# that narrowed the old one. A way into a pin that was narrowed too far is routed again as it is,
# with another seed, since a blockage there could close the pin. The blockages go once the nets
# are routed. The other trunk nets are held, so that the router does not move them aside.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set blockage_half [expr {round($trunk_repair_blockage / 2 * $dbu)}]
for {set round 1} {$round <= $trunk_repair_rounds} {incr round} {
  set pieces [narrow_trunk_pieces]
  puts "eco: round $round, [llength $pieces] narrow trunk pieces"
  if {[llength $pieces] == 0} {
    break
  }
  set blockages {}
  set nets [dict create]
  foreach piece $pieces {
    lassign $piece net layer x y out
    puts [format "eco: %s narrows on %s at %.2f %.2f, %.2f um out of its pins" [$net getName] [$layer getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($out) / $dbu}]]
    if {$out > $blockage_half + round($trunk_repair_reach * $dbu)} {
      lappend blockages [odb::dbObstruction_create $block $layer [expr {$x - $blockage_half}] [expr {$y - $blockage_half}] \
        [expr {$x + $blockage_half}] [expr {$y + $blockage_half}]]
    }
    dict set nets [$net getName] $net
  }
  set held {}
  foreach net [trunk_nets] {
    if {![dict exists $nets [$net getName]]} {
      lappend held [$net getName]
    }
  }
  set_dont_touch [get_nets $held]
  global_route -start_incremental
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1 -or_seed $round
  unset_dont_touch [get_nets $held]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
check_antennas -report_file $flow_dir/eco_antennas.txt

write_db $flow_dir/11_eco.odb
