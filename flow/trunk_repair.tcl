# Repair of narrowed trunk wire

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
proc repair_trunk_pieces {drc_report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage_half [expr {round($::trunk_repair_blockage / 2 * $dbu)}]
  for {set round 1} {$round <= $::trunk_repair_rounds} {incr round} {
    set pieces [narrow_trunk_pieces]
    puts "trunk repair: round $round, [llength $pieces] narrow trunk pieces"
    if {[llength $pieces] == 0} {
      break
    }
    set blockages {}
    set nets [dict create]
    foreach piece $pieces {
      lassign $piece net layer x y out
      puts [format "trunk repair: %s narrows on %s at %.2f %.2f, %.2f um out of its pins" [$net getName] [$layer getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($out) / $dbu}]]
      if {$out > $blockage_half + round($::trunk_repair_reach * $dbu)} {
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
    detailed_route -output_drc $drc_report -verbose 1 -or_seed $round
    unset_dont_touch [get_nets $held]
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
  }
}
