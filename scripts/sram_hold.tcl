# Hold at the SRAM inputs

# Take the corner, the database, the parasitics and the report file from the environment
foreach name {HOLD_CORNER HOLD_DATABASE HOLD_PARASITICS HOLD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SRAM hold: $name is not set"
    exit 2
  }
}
set corner $::env(HOLD_CORNER)
set database $::env(HOLD_DATABASE)
set parasitics $::env(HOLD_PARASITICS)
set report_file $::env(HOLD_REPORT)
set late_clock [expr {[info exists ::env(HOLD_SRAM_CLOCK_LATE)] ? $::env(HOLD_SRAM_CLOCK_LATE) : 0.0}]

source flow/settings.tcl
switch $corner {
  slow { set cell_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib }
  fast { set cell_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib }
  default {
    puts "SRAM hold: unknown corner $corner"
    exit 2
  }
}
foreach path [list $cell_lib $database $parasitics {*}[lrange $slow_libs 1 end]] {
  if {![file exists $path]} {
    puts "SRAM hold: $path is missing"
    exit 2
  }
}

# Read the design at the corner, with its derates, the built tree and the routed parasitics
puts "SRAM hold: reading $database at the $corner corner"
read_liberty $cell_lib
foreach lib [lrange $slow_libs 1 end] {
  read_liberty $lib
}
read_db $database
set flow_corner $corner
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# Whether a net is driven by a tie cell
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Collect the SRAM input pins that a clock checks, and the SRAM clock pins
# Tied pins, such as the write masks, have no path to check.
set block [ord::get_db_block]
set inputs {}
set clock_pins {}
set tied_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[regexp {^clk\d*$} $name]} {
      lappend clock_pins [get_pins [$inst getName]/$name]
    } elseif {[tied [$iterm getNet]]} {
      incr tied_pins
    } elseif {[regexp {^(addr|din|csb|web|wmask)\d} $name]} {
      lappend inputs [get_pins [$inst getName]/$name]
    }
  }
}
puts "SRAM hold: [llength $inputs] input pins, $tied_pins tied pins and [llength $clock_pins] clock pins"
if {[llength $inputs] == 0 || [llength $clock_pins] == 0} {
  puts "SRAM hold: no SRAM pins found"
  exit 2
}

# Make the SRAM clocks late, for the run that must fail
# The uncertainty on their clock pins takes the place of a clock that arrives that much later
# than at the registers that drive their inputs.
if {$late_clock > 0.0} {
  puts "SRAM hold: SRAM clock pins made $late_clock ns late"
  set_clock_uncertainty -hold [expr {0.05 + $late_clock}] $clock_pins
}

# Worst hold slack at each macro, and the worst path
set failures 0
set lines {}
set worst 1e9
set worst_pin ""
foreach pin $inputs {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
    puts "SRAM hold: no hold check at [get_full_name $pin]"
    incr failures
    continue
  }
  set macro [file dirname [get_full_name $pin]]
  if {![info exists macro_worst($macro)] || $slack < [lindex $macro_worst($macro) 0]} {
    set macro_worst($macro) [list $slack [file tail [get_full_name $pin]]]
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
  if {$slack < 0.0} {
    incr failures
  }
}
foreach macro [lsort [array names macro_worst]] {
  lassign $macro_worst($macro) slack pin
  lappend lines [format "%-8s %-44s worst hold slack %7.3f ns at %s  %s" $corner $macro $slack $pin \
    [expr {$slack < 0.0 ? "FAIL" : "ok"}]]
}

# Write and print the figures
set out [open $report_file w]
puts $out "# hold at the SRAM address, data, mask and select pins, propagated clocks, routed parasitics, limit 0 ns"
foreach line $lines {
  puts $out $line
  puts "SRAM hold: $line"
}
puts $out [format "%-8s worst %.3f ns at %s over %d pins" $corner $worst $worst_pin [llength $inputs]]
close $out
if {$worst_pin ne ""} {
  report_checks -path_delay min -to [get_pins $worst_pin] -format full_clock_expanded >> $report_file
}
if {$failures > 0} {
  puts "SRAM HOLD FAIL: $failures pins at the $corner corner"
  exit 1
}
puts [format "SRAM HOLD PASS at the %s corner, worst %.3f ns" $corner $worst]
