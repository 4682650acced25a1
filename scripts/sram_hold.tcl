# Hold at the SRAM inputs

source scripts/corner_session.tcl

# Take the corner, the database, the parasitics and the report file from the environment
lassign [report_inputs "SRAM hold" HOLD] corner database parasitics report_file
set late_clock [expr {[info exists ::env(HOLD_SRAM_CLOCK_LATE)] ? $::env(HOLD_SRAM_CLOCK_LATE) : 0.0}]

# Read the design at the corner, with its derates, the built tree and the routed parasitics
source flow/settings.tcl
read_corner "SRAM hold" $corner $database $parasitics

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
