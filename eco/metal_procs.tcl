# Procedures of the metal-only ECO stages

# Prefix of the nets that a patch adds
# A patch on a layout that an earlier patch made takes a prefix of its own, since the earlier
# patch's nets keep theirs.
set net_prefix [expr {[info exists ::env(METAL_NET_PREFIX)] ? $::env(METAL_NET_PREFIX) : "metal_"}]

# Record every cell, fill included
proc cell_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

# Fail on any cell added, removed, moved or resized
proc check_cells {step} {
  set now [cell_record]
  set changes {}
  dict for {name entry} $::start_cells {
    if {![dict exists $now $name]} {
      lappend changes "removed $name"
    } elseif {[dict get $now $name] ne $entry} {
      lappend changes "changed $name: $entry -> [dict get $now $name]"
    }
  }
  dict for {name entry} $now {
    if {![dict exists $::start_cells $name]} {
      lappend changes "added $name $entry"
    }
  }
  if {[llength $changes] > 0} {
    puts [join [lrange $changes 0 49] \n]
    error "metal: [llength $changes] cells changed after $step, which a metal-only ECO must not do"
  }
  puts "metal: no cell added, removed, moved or resized after $step"
}


# Names of the synthesized netlist as the database keeps them
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "metal: instance $name is not in the database"
  }
  return $inst
}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Rewire one pin, also of a dont_touch cell, and note both nets for routing
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    touch $net
  }
  $inst setDoNotTouch $held
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Pin positions of a database net, ports included
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_center $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}
proc nearest {points point} {
  set best [lindex $points 0]
  foreach candidate $points {
    if {[distance $candidate $point] < [distance $best $point]} {
      set best $candidate
    }
  }
  return $best
}
proc mean {points} {
  set sx 0
  set sy 0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}
# Free spares by type
# A spare is free while every input of it is on its cluster's tie net.
proc spare_cluster {name} {
  regexp {^spare_(c\d+_\d+)_} $name -> cluster
  return $cluster
}
proc free_spares {} {
  set free [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_(c\d+_\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster type]} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${cluster}_tie_lo")} {
        set tied 0
      }
    }
    if {$tied} {
      dict lappend free $type $inst
    }
  }
  puts "metal: free spares: [join [lmap type [lsort [dict keys $free]] {format "%s %d" $type [llength [dict get $free $type]]}] {, }]"
  return $free
}

# Take the free spare of a type nearest to a point, within a reach if one is given
# Returns NULL where no spare lies within the reach.
proc take_spare {type point {reach ""}} {
  set spares [dict get $::free $type]
  if {[llength $spares] == 0} {
    error "metal: no free spare of type $type"
  }
  set best [lindex $spares 0]
  foreach spare $spares {
    if {[distance [center $spare] $point] < [distance [center $best] $point]} {
      set best $spare
    }
  }
  if {$reach ne "" && [distance [center $best] $point] > $reach} {
    return NULL
  }
  dict set ::free $type [lsearch -all -inline -not -exact $spares $best]
  return $best
}

# Trunk nets other than the given ones
proc held_trunk_nets {nets} {
  set held {}
  foreach net [trunk_nets] {
    if {![dict exists $nets [$net getName]]} {
      lappend held [$net getName]
    }
  }
  return $held
}

# Hold the wires of the trunk nets that are not routed again
# The router moves held nets to make way, dont_touch or not, so each such trunk net becomes a
# special net for the routing: its shapes are copied as special wires, which the router treats as
# fixed, and its own wire is set aside and put back afterwards, unchanged.
proc hold_trunk_wires {touched} {
  set held {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [trunk_nets] {
    if {[dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  return $held
}
proc release_trunk_wires {held} {
  foreach entry $held {
    lassign $entry net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
}

# Route the touched nets again, holding every other trunk net
# The incremental session must be open. Returns the names of the nets routed again.
proc route_touched {touched drc_report seed} {
  set held [hold_trunk_wires $touched]
  set rerouted {}
  dict for {name net} $touched {
    if {[$::block findNet $name] eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  puts "metal: [llength $rerouted] nets routed again, [llength $held] trunk nets held"
  global_route -end_incremental -congestion_report_file [file rootname $drc_report]_congestion.rpt
  detailed_route -output_drc $drc_report -verbose 1 -or_seed $seed
  release_trunk_wires $held
  return $rerouted
}

# Route antenna violators again on higher layers, for up to three rounds
# No diode can be added, so each round raises the lowest routing layer of the violating nets,
# which puts their long runs on upper metal and joins the gate at the last via.
proc antenna_nets {report} {
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $handle
  lsort -unique $nets
}
proc antenna_rounds {prefix} {
  set report {}
  for {set round 1} {$round <= 3} {incr round} {
    set count [check_antennas -report_file ${prefix}_antennas_$round.txt]
    set nets [antenna_nets ${prefix}_antennas_$round.txt]
    lappend report "round $round: $count violations on [llength $nets] nets [join $nets { }]"
    if {$count == 0} {
      break
    }
    {*}$::env(NET_LAYER_COMMAND) [expr {$round == 1 ? "met2-met4" : "met3-met4"}] $nets
    global_route -start_incremental
    set touched [dict create]
    foreach name $nets {
      dict set touched $name [$::block findNet $name]
    }
    route_touched $touched ${prefix}_drc.rpt $round
    check_cells "antenna round $round"
  }
  set left [check_antennas -report_file ${prefix}_antennas.txt]
  lappend report "left: $left violations on [llength [antenna_nets ${prefix}_antennas.txt]] nets"
  puts [join $report \n]
  return $report
}

# Wires of the trunk nets, and a check that none changed
proc trunk_record {} {
  set record [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [trunk_nets] {
    set wire {}
    if {[$net getWire] ne "NULL"} {
      $shapes begin [$net getWire]
      while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
        lappend wire [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $layer]
      }
    }
    dict set record [$net getName] [lsort $wire]
  }
  return $record
}
proc check_trunks {start} {
  set now [trunk_record]
  set changed {}
  dict for {name wire} $start {
    set after [expr {[dict exists $now $name] ? [dict get $now $name] : {}}]
    if {$after ne $wire} {
      set gone [lmap shape $wire {expr {$shape in $after ? [continue] : $shape}}]
      set new [lmap shape $after {expr {$shape in $wire ? [continue] : $shape}}]
      set layers [lsort -unique [lmap shape [concat $gone $new] {lindex $shape 4}]]
      lappend changed "$name ([llength $gone] shapes gone, [llength $new] new, on [join $layers ,])"
    }
  }
  if {[llength $changed] > 0} {
    error "metal: the wires of [llength $changed] trunk nets changed: [join $changed {; }]"
  }
  puts "metal: the wires of [dict size $start] trunk nets are as they were"
}

proc micron {value} {
  format %.1f [expr {double($value) / $::dbu}]
}
