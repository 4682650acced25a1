# Clock insertion and skew report

# Take the corner, the database, the parasitics and the report file from the environment
foreach name {CLOCK_CORNER CLOCK_DATABASE CLOCK_PARASITICS CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock report: $name is not set"
    exit 2
  }
}
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
set parasitics $::env(CLOCK_PARASITICS)
set report_file $::env(CLOCK_REPORT)
set insertion_limit 3.5
set skew_limit 0.6

source flow/settings.tcl
switch $corner {
  slow { set cell_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib }
  typical { set cell_lib $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib }
  fast { set cell_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib }
  default {
    puts "clock report: unknown corner $corner"
    exit 2
  }
}
foreach path [list $cell_lib $database {*}[lrange $slow_libs 1 end]] {
  if {![file exists $path]} {
    puts "clock report: $path is missing"
    exit 2
  }
}
if {$parasitics ne "estimate" && ![file exists $parasitics]} {
  puts "clock report: $parasitics is missing"
  exit 2
}

# Read the design at the corner, with its derates and the built tree
puts "clock report: reading $database at the $corner corner"
read_liberty $cell_lib
foreach lib [lrange $slow_libs 1 end] {
  read_liberty $lib
}
read_db $database
set flow_corner $corner
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {$parasitics eq "estimate"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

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
