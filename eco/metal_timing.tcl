# Timing of a metal-only ECO on extracted parasitics

source flow/settings.tcl
read_stage $::env(TIMING_STAGE)
set clock_tree_built 1
time_corners
read_spef -corner slow $::env(TIMING_PARASITICS)_max.spef
read_spef -corner fast $::env(TIMING_PARASITICS)_min.spef
set report $::env(TIMING_REPORT)

# Worst slack, negative totals and limits
set handle [open $report w]
puts $handle [format "setup worst slack %.3f ns, hold worst slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
close $handle
puts [format "timing: setup worst slack %.3f ns, hold worst slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report
}

# Paths through the spares that the patch uses, if it uses any
set names {}
if {[info exists ::env(TIMING_SPARES)] && [file exists $::env(TIMING_SPARES)]} {
  set handle [open $::env(TIMING_SPARES)]
  set names [split [string trim [read $handle]] \n]
  close $handle
}
if {[llength $names] > 0} {
  set pins [get_pins -of_objects [get_cells $names]]
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -through $pins -group_path_count 5 -format full_clock_expanded >> $report
    report_checks -path_delay min -scenes $corner -through $pins -group_path_count 5 -format full_clock_expanded >> $report
  }
}

# Layout nets that gained a load of the patch, with their slack and transition
# The misses of the patch stage, then every setup, hold and transition miss, close the report,
# one line each beginning with "miss".
if {[llength $names] > 0} {
  set block [ord::get_db_block]
  set net_prefix [expr {[info exists ::env(METAL_NET_PREFIX)] ? $::env(METAL_NET_PREFIX) : "metal_"}]
  set used [dict create]
  foreach name $names {
    dict set used $name 1
  }
  set handle [open $report a]
  puts $handle "\nlayout nets with new loads (net, driver, loads added, slack ns, largest transition ns):"
  foreach net [$block getNets] {
    if {[string match $net_prefix* [$net getName]] || [string match spare_* [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set added 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[dict exists $used [[$iterm getInst] getName]]} {
        incr added
      }
    }
    if {$added == 0 || $driver eq "" || [dict exists $used [[$driver getInst] getName]]} {
      continue
    }
    set slews [lmap iterm [$net getITerms] {get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max}]
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    puts $handle [format "  %s %s/%s %d %.3f %.3f" [$net getName] [[$driver getInst] getName] [[$driver getMTerm] getName] \
      $added [get_property $driver_pin slack_max] [tcl::mathfunc::max {*}$slews]]
  }
  close $handle
}

# Worst path through each changed pin, stage by stage
if {[info exists ::env(TIMING_THROUGH)] && $::env(TIMING_THROUGH) ne ""} {
  foreach pin $::env(TIMING_THROUGH) {
    set handle [open $report a]
    puts $handle "\nworst path through $pin:"
    close $handle
    report_checks -path_delay max -scenes slow -through [get_pins $pin] -format full >> $report
  }
}
set handle [open $report a]
puts $handle "\nmisses:"
if {[info exists ::env(TIMING_MISSES)] && [file exists $::env(TIMING_MISSES)]} {
  set misses [open $::env(TIMING_MISSES)]
  foreach line [split [string trim [read $misses]] \n] {
    if {$line ne ""} {
      puts $handle "miss patch: $line"
    }
  }
  close $misses
}
foreach {kind slack} [list setup [sta::worst_slack -max] hold [sta::worst_slack -min]] {
  if {$slack < 0} {
    puts $handle [format "miss %s: worst slack %.3f ns" $kind $slack]
  }
}
close $handle
report_check_types -max_slew -violators > $report.slew
set handle [open $report.slew]
set slew_misses [llength [lmap line [split [read $handle] \n] {expr {[string match *VIOLATED* $line] ? $line : [continue]}}]]
close $handle
file delete $report.slew
if {$slew_misses > 0} {
  set handle [open $report a]
  puts $handle "miss transition: $slew_misses pins over their limit"
  close $handle
}
