# Clock insertion and skew report

source scripts/corner_session.tcl

# Take the corner, the database, the parasitics and the report file from the environment
lassign [report_inputs "clock report" CLOCK] corner database parasitics report_file
set insertion_limit 3.5
set skew_limit 0.6

# Read the design at the corner, with its derates and the built tree
source flow/settings.tcl
read_corner "clock report" $corner $database $parasitics

# Collect the clock pins of every register and SRAM, with the clock that reaches each
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock_pins] {
  lappend sinks $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^clk\d*$} [[$iterm getMTerm] getName]]} {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set sinks [lsort -unique $sinks]
puts "clock report: [llength $sinks] clock pins"

# Latest rising arrival at each pin, late derates included
set failures 0
set lines {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set arrivals {}
  foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap c $clocks {get_full_name $c}] $clock_name] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
      puts "clock report: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    puts "clock report: $clock_name reaches no clock pin"
    incr failures
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals end] latest latest_pin
  lassign [lindex $arrivals 0] earliest earliest_pin
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
  set skew [expr {$latest - $earliest}]
  set verdict ok
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr failures
  }
  lappend lines [format "%-8s %-9s sinks %6d  insertion %.3f ns (%s)  earliest %.3f ns (%s)  median %.3f ns  skew %.3f ns  %s" \
    $clock_name $corner [llength $arrivals] $latest $latest_pin $earliest $earliest_pin $median $skew $verdict]
}

# Write and print the figures
set out [open $report_file w]
puts $out "# limits: insertion $insertion_limit ns, skew $skew_limit ns, latest rising arrival with the late derates"
foreach line $lines {
  puts $out $line
  puts "clock report: $line"
}
close $out
if {$failures > 0} {
  puts "CLOCK REPORT FAIL: $failures findings at the $corner corner"
  exit 1
}
puts "CLOCK REPORT PASS at the $corner corner"
