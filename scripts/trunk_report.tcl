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

# A wire shape within this reach of a pin of its net counts as the way into or out of that pin's
# cell, and a narrower shape on a trunk layer no longer than the jog length as a jog at a via.
# Both are counted in the report but break no rule.
set pin_reach 3.0
set jog_length 1.5

puts "trunk report: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach layer $trunk_layers {
  set double_width($layer) [expr {2 * [[$tech findLayer $layer] getWidth]}]
}

# Input pins of clock buffers, inverters and gates
proc clock_cell_input {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  expr {([regexp {__(clk)?(buf|inv)_\d+$} $master] && $pin eq "A") || ([regexp {__s?dlclkp_\d+$} $master] && $pin eq "CLK")}
}

# Follow each clock from its port, keeping every net that drives a clock buffer, inverter or gate
set queue {}
foreach port $clock_ports {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    puts "trunk report: clock port $port is missing or open"
    exit 2
  }
  lappend queue [$term getNet]
}
set trunk {}
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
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
        lappend queue [$output getNet]
      }
    }
  }
  if {$drives_clock_cell} {
    lappend trunk $net
  }
}
if {[llength $trunk] == 0} {
  puts "trunk report: no trunk nets found"
  exit 2
}
puts "trunk report: [llength $trunk] trunk nets"

# Pin boxes of a net, grown by the reach
proc pin_boxes {net} {
  set reach [expr {round($::pin_reach * $::dbu)}]
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  return $boxes
}

# Check every wire shape of every trunk net
set failures 0
set lines {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net $trunk {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend lines [format "%-40s not routed  FAIL" $name]
    incr failures
    continue
  }
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
  set boxes [pin_boxes $net]
  set length [dict create]
  set narrowest [dict create]
  set stray {}
  set access 0
  set jogs 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    set width [expr {min($dx, $dy)}]
    dict incr length $layer [expr {max($dx, $dy)}]
    set near_pin 0
    foreach box $boxes {
      if {[$shape xMin] >= [lindex $box 0] && [$shape yMin] >= [lindex $box 1] &&
          [$shape xMax] <= [lindex $box 2] && [$shape yMax] <= [lindex $box 3]} {
        set near_pin 1
        break
      }
    }
    set jog [expr {max($dx, $dy) <= round($::jog_length * $dbu)}]
    if {$layer in $trunk_layers && $width < $double_width($layer) && ($jog || [$shapes isPatch]) && !$near_pin} {
      incr jogs
      continue
    }
    if {$layer in $trunk_layers} {
      if {$width < $double_width($layer) && !$near_pin} {
        lappend stray [format "%s %.2f um wide, %.2f um long at %.1f %.1f" $layer [expr {double($width) / $dbu}] [expr {double(max($dx, $dy)) / $dbu}] \
          [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}]]
      }
      if {![$shapes isPatch] && (![dict exists $narrowest $layer] || $width < [dict get $narrowest $layer]) && !$near_pin} {
        dict set narrowest $layer $width
      }
    } elseif {$near_pin} {
      incr access
    } else {
      lappend stray [format "%s segment of %.2f um at %.1f %.1f" $layer [expr {double(max($dx, $dy)) / $dbu}] \
        [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}]]
    }
  }
  set layers {}
  foreach layer [lsort [dict keys $length]] {
    lappend layers [format "%s %.0f um" $layer [expr {double([dict get $length $layer]) / $dbu}]]
  }
  set widths {}
  foreach layer [lsort [dict keys $narrowest]] {
    lappend widths [format "%s %.2f um" $layer [expr {double([dict get $narrowest $layer]) / $dbu}]]
  }
  set verdict ok
  if {[llength $stray] > 0} {
    set verdict FAIL
    incr failures
  }
  lappend lines [format "%-40s rule %-12s layers {%s}  narrowest {%s}  pin access %d  jogs %d  %s" \
    $name $rule_name [join $layers ", "] [join $widths ", "] $access $jogs $verdict]
  foreach item [lrange $stray 0 4] {
    lappend lines "    off the trunk rule: $item"
  }
  if {[llength $stray] > 5} {
    lappend lines "    and [expr {[llength $stray] - 5}] more"
  }
}

# Write and print the report
set out [open $report_file w]
puts $out "# trunk nets: every clock net that drives a clock buffer, inverter or gate"
puts $out "# rule: wires on [join $trunk_layers { and }] at twice the layer's width; shapes within $pin_reach um of a pin are the way into it,"
puts $out "# and narrower shapes on those layers up to $jog_length um long are jogs at vias"
foreach line $lines {
  puts $out $line
}
close $out
puts "trunk report: [llength $trunk] nets, $failures off the rule, see $report_file"
if {$failures > 0} {
  puts "TRUNK REPORT FAIL: $failures nets"
  exit 1
}
puts "TRUNK REPORT PASS"
