# Clock trunk report

# Take the database and the report file from the environment
foreach name {TRUNK_DATABASE TRUNK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "trunk report: $name is not set"
    exit 2
  }
}
set database $::env(TRUNK_DATABASE)
set report_file $::env(TRUNK_REPORT)
if {![file exists $database]} {
  puts "trunk report: $database is missing"
  exit 2
}
set trunk_layers {met3 met4}
set clock_ports {clk_core clk_reg}

# Allow the way into each cell pin
# The clock pins of the cells are on li1 and met1, so the way into each pin must use met1, met2 and vias.
set pin_access_reach 2.5

puts "trunk report: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($pin_access_reach * $dbu)}]
set lowest_trunk_level [tcl::mathfunc::min {*}[lmap layer $trunk_layers {[$tech findLayer $layer] getRoutingLevel}]]
set highest_trunk_level [tcl::mathfunc::max {*}[lmap layer $trunk_layers {[$tech findLayer $layer] getRoutingLevel}]]
foreach layer $trunk_layers {
  set tech_layer [$tech findLayer $layer]
  set double_width($layer) [expr {2 * [$tech_layer getWidth]}]
  set double_spacing($layer) [expr {2 * [$tech_layer getSpacing]}]
}
proc microns {value} {
  format "%.2f" [expr {double($value) / $::dbu}]
}

# Input pins of clock buffers, delay buffers, inverters and gates
proc clock_cell_input {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  expr {([regexp {__(clk)?(buf|inv|dlybuf4s\d+)_\d+$} $master] && $pin eq "A") || ([regexp {__s?dlclkp_\d+$} $master] && $pin eq "CLK")}
}

# Follow each clock from its port, keeping every net that drives a clock buffer, inverter or gate
set queue {}
foreach port $clock_ports {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    puts "trunk report: clock port $port is missing or open"
    exit 2
  }
  lappend queue [list [$term getNet] 0 $port]
}
set trunk {}
set seen [dict create]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net level clock
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set drives_clock_cell 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![clock_cell_input $iterm]} {
      continue
    }
    set drives_clock_cell 1
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$level + 1}] $clock]
      }
    }
  }
  if {$drives_clock_cell} {
    lappend trunk [list $net $level $clock]
  }
}
if {[llength $trunk] == 0} {
  puts "trunk report: no trunk nets found"
  exit 2
}
puts "trunk report: [llength $trunk] trunk nets"

# Pin boxes of a net
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend boxes [$pin getBBox]
    }
  }
  lmap box $boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
}

# Distance by which a rectangle reaches out of the nearest pin box
proc reach_out {rect boxes} {
  lassign $rect x0 y0 x1 y1
  set nearest ""
  foreach box $boxes {
    lassign $box a b c d
    set out [expr {max(0, $a - $x0, $x1 - $c, $b - $y0, $y1 - $d)}]
    if {$nearest eq "" || $out < $nearest} {
      set nearest $out
    }
  }
  return $nearest
}

# Parts of a rectangle that a list of rectangles leaves uncovered
proc uncovered {rect covers} {
  set pieces [list $rect]
  foreach cover $covers {
    lassign $cover a b c d
    set rest {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$a >= $x1 || $c <= $x0 || $b >= $y1 || $d <= $y0} {
        lappend rest $piece
        continue
      }
      if {$a > $x0} { lappend rest [list $x0 $y0 $a $y1] }
      if {$c < $x1} { lappend rest [list $c $y0 $x1 $y1] }
      set left [expr {max($x0, $a)}]
      set right [expr {min($x1, $c)}]
      if {$b > $y0} { lappend rest [list $left $y0 $right $b] }
      if {$d < $y1} { lappend rest [list $left $d $right $y1] }
    }
    set pieces $rest
  }
  return $pieces
}

# Judge every wire shape and via of every trunk net
# Metal on a trunk layer at double width is trunk wire. A narrower shape that lies inside the
# net's own double-width metal, at a turn or a via landing, adds no narrow wire. Any other piece
# is pin access when it reaches no farther than pin_access_reach out of the bounding box of a pin
# of its net and lies not above the trunk layers, and breaks the rule otherwise.
set failures 0
set lines {}
set access_count [dict create]
set access_longest 0
set access_longest_net ""
set access_vias 0
set access_farthest 0
set covered_count 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach item $trunk {
  lassign $item net level clock
  set name [$net getName]
  set driver "port $clock"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend lines [format "%-40s level %2d  not routed  FAIL" $name $level]
    incr failures
    continue
  }
  set stray {}

  # Check the net's rule for double width and spacing
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
  foreach layer $trunk_layers {
    set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule [$tech findLayer $layer]]}]
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] < $double_width($layer) || [$layer_rule getSpacing] < $double_spacing($layer)} {
      lappend stray "rule $rule_name gives no double width and spacing on $layer"
    }
  }

  # Sort the shapes into trunk wire, covered shapes, pin access and breaks
  set boxes [pin_boxes $net]
  set wide [dict create]
  set others {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      if {[[$via getBottomLayer] getRoutingLevel] < $lowest_trunk_level} {
        set out [reach_out $rect $boxes]
        if {$out ne "" && $out <= $reach} {
          incr access_vias
          set access_farthest [expr {max($access_farthest, $out)}]
        } else {
          lappend stray [format "via %s at %s %s, %s um from every pin" [$via getName] [microns [lindex $rect 0]] [microns [lindex $rect 1]] $pin_access_reach]
        }
      }
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set width [expr {min([$shape getDX], [$shape getDY])}]
    if {$layer in $trunk_layers && $width >= $double_width($layer)} {
      dict lappend wide $layer $rect
    } else {
      lappend others [list $layer $rect]
    }
  }
  set length [dict create]
  set narrowest [dict create]
  dict for {layer rects} $wide {
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      dict incr length $layer [expr {max($x1 - $x0, $y1 - $y0)}]
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      if {![dict exists $narrowest $layer] || $width < [dict get $narrowest $layer]} {
        dict set narrowest $layer $width
      }
    }
  }
  set access [dict create]
  foreach other $others {
    lassign $other layer rect
    set covers [expr {[dict exists $wide $layer] ? [dict get $wide $layer] : {}}]
    set pieces [uncovered $rect $covers]
    if {[llength $pieces] == 0} {
      incr covered_count
      continue
    }
    set above [expr {[[$tech findLayer $layer] getRoutingLevel] > $highest_trunk_level}]
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      set run [expr {max($x1 - $x0, $y1 - $y0)}]
      set out [reach_out $piece $boxes]
      if {!$above && $out ne "" && $out <= $reach} {
        set access_farthest [expr {max($access_farthest, $out)}]
        dict incr access $layer
        dict incr access_count $layer
        if {$run > $access_longest} {
          set access_longest $run
          set access_longest_net $name
        }
      } else {
        lappend stray [format "%s %s um wide, %s um long at %s %s" $layer [microns [expr {min($x1 - $x0, $y1 - $y0)}]] \
          [microns $run] [microns $x0] [microns $y0]]
      }
    }
  }

  # Write the net's line
  set layers [lmap layer [lsort [dict keys $length]] {format "%s %.0f um" $layer [expr {double([dict get $length $layer]) / $dbu}]}]
  set widths [lmap layer [lsort [dict keys $narrowest]] {format "%s %s um" $layer [microns [dict get $narrowest $layer]]}]
  set pin_access [lmap layer [lsort [dict keys $access]] {format "%s %d" $layer [dict get $access $layer]}]
  set verdict ok
  if {[llength $stray] > 0} {
    set verdict FAIL
    incr failures
  }
  lappend lines [format "%-40s level %2d  %-30s rule %-12s trunk wire {%s}  width {%s}  pin access {%s}  %s" \
    $name $level $driver $rule_name [join $layers ", "] [join $widths ", "] [join $pin_access ", "] $verdict]
  foreach item [lrange $stray 0 4] {
    lappend lines "    off the rule: $item"
  }
  if {[llength $stray] > 5} {
    lappend lines "    and [expr {[llength $stray] - 5}] more"
  }
}

# Summarize
set levels [lmap item $trunk {lindex $item 1}]
set access_total [tcl::mathop::+ 0 {*}[dict values $access_count]]
set access_layers [lmap layer [lsort [dict keys $access_count]] {format "%s %d" $layer [dict get $access_count $layer]}]
set summary [list \
  "trunk nets: [llength $trunk], every clock net from the clock ports to the last buffer level (levels 0 to [tcl::mathfunc::max {*}$levels])" \
  "rule: wire on [join $trunk_layers { and }] only, at double width and under a rule of double spacing ([join [lmap layer $trunk_layers {format "%s width %s um, spacing %s um" $layer [microns $double_width($layer)] [microns $double_spacing($layer)]}] {; }])" \
  "pin access: $access_total wire pieces ([join $access_layers {, }]), longest [microns $access_longest] um on $access_longest_net, and $access_vias vias below [lindex $trunk_layers 0]" \
  "pin access reaches at most [microns $access_farthest] um out of the bounding box of a pin of its net, against an allowance of $pin_access_reach um" \
  "narrower shapes inside the double-width wire of their net: $covered_count" \
  "nets off the rule: $failures"]

# Write and print the report
set out [open $report_file w]
foreach line $summary {
  puts $out "# $line"
}
foreach line $lines {
  puts $out $line
}
close $out
foreach line $summary {
  puts "trunk report: $line"
}
puts "trunk report: see $report_file"
if {$failures > 0} {
  puts "TRUNK REPORT FAIL: $failures nets"
  exit 1
}
puts "TRUNK REPORT PASS"
