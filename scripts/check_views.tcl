# Read-back of the hand-off views

# Take the views from the environment
# VIEW_LEF is always read, because its pins are what the other views are held to.
proc setting {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}
set lef_view [setting VIEW_LEF]
set liberty_views [setting VIEW_LIBERTY]
set netlist_view [setting VIEW_NETLIST]
set spef_view [setting VIEW_SPEF]
set sdc_view [setting VIEW_SDC]
set chain_ports [setting VIEW_CHAINS]
set corner [setting VIEW_CORNER]
set expected_clocks [setting VIEW_CLOCKS]
set unreferenced_ports [setting VIEW_UNREFERENCED]
if {$lef_view eq ""} {
  puts "check views: VIEW_LEF is not set"
  exit 2
}
foreach path [concat $lef_view $liberty_views $netlist_view $spef_view $sdc_view] {
  if {![file exists $path]} {
    puts "check views: $path is missing"
    exit 2
  }
}
if {($spef_view ne "" || $sdc_view ne "" || $chain_ports ne "") && $netlist_view eq ""} {
  puts "check views: VIEW_SPEF, VIEW_SDC and VIEW_CHAINS need VIEW_NETLIST"
  exit 2
}
if {$sdc_view ne "" && $expected_clocks eq ""} {
  puts "check views: VIEW_SDC needs VIEW_CLOCKS"
  exit 2
}
source flow/settings.tcl

# Link with the libraries of the corner, the slow one by default
switch $corner {
  "" - slow { set corner_libs $slow_libs }
  typical { set corner_libs [concat $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib [lrange $slow_libs 1 end]] }
  fast { set corner_libs $fast_libs }
  default {
    puts "check views: unknown corner $corner"
    exit 2
  }
}

set problems 0
proc problem {text} {
  puts "check views: FAIL $text"
  incr ::problems
}

# Report the first five of a list of problems and count the rest
proc problems {texts} {
  foreach text [lrange $texts 0 4] {
    problem $text
  }
  if {[llength $texts] > 5} {
    problem "and [expr {[llength $texts] - 5}] more like it"
  }
}

# Read the abstract on the kit's technology
puts "check views: reading $lef_view"
read_lef $tech_lef
read_lef $lef_view
set tech [ord::get_db_tech]
set masters [[lindex [[ord::get_db] getLibs] end] getMasters]
if {[llength $masters] != 1} {
  puts "check views: $lef_view holds [llength $masters] macros, not one"
  exit 1
}
set master [lindex $masters 0]
set design [$master getName]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "check views: macro %s, class %s, %.2f x %.2f um" $design [$master getType] \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
if {[$master getType] ne "BLOCK"} {
  problem "$design is of class [$master getType], not BLOCK"
}

# Find the top routing layer, which must carry the supply pins
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
    set top_layer [$layer getName]
  }
}

# Check the pins: signals on the outline, supplies on the top layer only
set lef_pins [dict create]
set supplies [dict create]
foreach term [$master getMTerms] {
  set type [$term getSigType]
  set layers {}
  set on_edge 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
        set on_edge 1
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$type in {POWER GROUND}} {
    dict lappend supplies $type [$term getName]
    if {$layers ne [list $top_layer]} {
      problem "supply pin [$term getName] is on {$layers}, not on $top_layer alone"
    }
    continue
  }
  dict set lef_pins [$term getName] [string tolower [$term getIoType]]
  if {[llength $layers] == 0} {
    problem "pin [$term getName] has no shape"
  } elseif {!$on_edge} {
    problem "pin [$term getName] does not reach the outline"
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type]} {
    problem "the abstract has no $type pin"
  }
}
puts "check views: [dict size $lef_pins] signal pins, supplies [dict values $supplies] on $top_layer"

# Check the obstructions cover every routing layer
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
foreach layer $routing_layers {
  if {$layer ni $blocked} {
    problem "the abstract has no obstruction on $layer"
  }
}

# Compare a list of name and direction pairs with the abstract's signal pins
proc compare_pins {what pins} {
  set own [dict create {*}$pins]
  foreach name [lsort [dict keys $::lef_pins]] {
    if {![dict exists $own $name]} {
      problem "$what lacks pin $name of the abstract"
    } elseif {[dict get $own $name] ne [dict get $::lef_pins $name]} {
      problem "$what has $name as [dict get $own $name], the abstract as [dict get $::lef_pins $name]"
    }
  }
  foreach name [lsort [dict keys $own]] {
    if {![dict exists $::lef_pins $name]} {
      problem "$what has pin $name, which the abstract lacks"
    }
  }
}

# Read each timing view and hold its pins to the abstract
set clock_pins {}
foreach path $liberty_views {
  set before [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $path
  set library ""
  foreach candidate [get_libs -quiet *] {
    if {[get_name $candidate] ni $before} {
      set library [get_name $candidate]
    }
  }
  set cell [get_lib_cells -quiet $library/$design]
  if {$library eq "" || [llength $cell] != 1} {
    problem "$path holds no cell $design"
    continue
  }
  set pins {}
  set clocks {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    lappend pins [get_name $pin] $direction
    if {[get_property $pin is_clock]} {
      lappend clocks [get_name $pin]
    }
  }

  # Drop each bus whose bits are listed too, as OpenROAD lists both
  set names [dict keys $pins]
  foreach name $names {
    if {[lsearch -glob $names "${name}\\\[*"] >= 0} {
      dict unset pins $name
      set clocks [lsearch -all -inline -exact -not $clocks $name]
    }
  }
  compare_pins $path $pins
  set clocks [lsort $clocks]
  puts "check views: $path, library $library, [expr {[llength $pins] / 2}] pins, clocks $clocks"
  if {[llength $clocks] == 0} {
    problem "$path marks no clock pin"
  } elseif {$clock_pins ne "" && $clocks ne $clock_pins} {
    problem "$path has clocks $clocks, another view $clock_pins"
  }
  set clock_pins $clocks
}

# Link the netlist with the kit's cells and hold its ports to the abstract
if {$netlist_view ne ""} {
  puts "check views: linking $netlist_view with the kit's cells"
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib $corner_libs {
    read_liberty $lib
  }
  read_verilog $netlist_view
  link_design $design
  set ports {}
  foreach port [get_ports *] {
    lappend ports [get_name $port] [get_property $port direction]
  }
  compare_pins $netlist_view $ports
  set block [ord::get_db_block]
  set used [dict create]
  foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
  }
  foreach name [lsort [dict keys $used]] {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      problem "$netlist_view uses $name, which no Liberty file of the kit describes"
    }
  }
  set macros {}
  foreach name [lsort [dict keys $used]] {
    if {[[[ord::get_db] findMaster $name] getType] eq "BLOCK"} {
      lappend macros "$name [dict get $used $name]"
    }
  }
  puts "check views: [llength [$block getInsts]] instances of [dict size $used] cells, macros {[join $macros {, }]}"
}

# Follow each scan output back through buffers to the register that drives it
set chain_outputs [expr {$chain_ports eq "" ? {} : [get_ports -quiet $chain_ports]}]
foreach port $chain_outputs {
  set net [[$block findBTerm [get_name $port]] getNet]
  set register ""
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set register [$driver getName]
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {$register ne "" || [llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$register eq ""} {
    problem "[get_name $port] is not driven by a register"
  }
}
if {$chain_ports ne ""} {
  puts "check views: [llength $chain_outputs] ports $chain_ports checked for a register behind them"
  if {[llength $chain_outputs] == 0} {
    problem "no port matches $chain_ports"
  }
}

# Read the parasitics against the netlist
# Drivers whose pins have no net, or whose net has no load, need no parasitics.
if {$spef_view ne ""} {
  puts "check views: reading $spef_view"
  read_spef $spef_view
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set floating 0
  set missing {}
  set partial -1
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set partial $count
      continue
    }
    if {$line eq "" || [string match "Found *" $line]} {
      continue
    }
    set pin [get_pins -quiet $line]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $line]
    }
    if {[llength $pin] == 0} {
      problem "unread line of the annotation report: $line"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} {
      set net {}
    }
    set loads [expr {[llength $net] == 0 ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$loads == 0} {
      incr floating
    } else {
      lappend missing $line
    }
  }
  if {$partial < 0} {
    problem "the annotation report gives no count of partly annotated drivers"
  } elseif {$partial > 0} {
    problem "$partial drivers are partly annotated"
  }
  puts "check views: [llength $missing] loaded nets without parasitics, $floating drivers without loads"
  foreach line [lrange $missing 0 4] {
    problem "no parasitics on the net of $line"
  }
  if {[llength $missing] > 5} {
    problem "and [expr {[llength $missing] - 5}] more nets without parasitics"
  }
}

# Read the mode's constraints as plain SDC, in a session that can't reach any other file
# The text may hold only SDC commands, with object queries inside brackets, and reading it must
# source nothing. Every port budget needs its reference register written out.
if {$sdc_view ne ""} {
  puts "check views: reading $sdc_view"
  set sdc_commands {
    current_design create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
    set_hierarchy_separator set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
    set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area
    set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition
    set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path set_operating_conditions
    set_output_delay set_port_fanout_number set_propagated_clock set_resistance set_sense
    set_timing_derate set_units set_voltage set_wire_load_min_block_size set_wire_load_mode
    set_wire_load_model set_wire_load_selection_group
  }
  set query_commands {
    all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks get_lib_cells
    get_lib_pins get_libs get_nets get_pins get_ports list
  }

  # First words of the commands in brackets, outside braces, at every depth
  proc bracket_commands {text} {
    set found {}
    set braces 0
    set length [string length $text]
    for {set index 0} {$index < $length} {incr index} {
      set char [string index $text $index]
      if {$char eq "\\"} {
        incr index
      } elseif {$char eq "\{"} {
        incr braces
      } elseif {$char eq "\}"} {
        incr braces -1
      } elseif {$char eq "\[" && $braces == 0} {
        set depth 1
        set inner_braces 0
        for {set end [expr {$index + 1}]} {$end < $length} {incr end} {
          set inner [string index $text $end]
          if {$inner eq "\\"} {
            incr end
          } elseif {$inner eq "\{"} {
            incr inner_braces
          } elseif {$inner eq "\}"} {
            incr inner_braces -1
          } elseif {$inner_braces == 0 && $inner eq "\["} {
            incr depth
          } elseif {$inner_braces == 0 && $inner eq "\]" && [incr depth -1] == 0} {
            break
          }
        }
        set body [string range $text [expr {$index + 1}] [expr {$end - 1}]]
        regexp {^\s*(\S+)(.*)$} $body -> word rest
        lappend found $word {*}[bracket_commands $rest]
        set index $end
      }
    }
    return $found
  }

  set handle [open $sdc_view]
  set text [read $handle]
  close $handle
  set command ""
  set line_number 0
  set first_line 0
  set delays {}
  set constant_ports {}
  set foreign {}
  set queries {}
  foreach line [split $text \n] {
    incr line_number
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {$command eq ""} {
      set first_line $line_number
    }
    append command $line \n
    if {![info complete $command] || [regexp {\\$} $line]} {
      continue
    }
    set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {$name ni $sdc_commands} {
      lappend foreign "$sdc_view line $first_line: [string range [string trim $command] 0 59] is not SDC"
    }
    foreach query [bracket_commands $command] {
      if {$query ni $query_commands} {
        lappend queries "$sdc_view line $first_line: \[$query\] is not an object query"
      }
    }
    if {$name in {set_input_delay set_output_delay}} {
      lappend delays [list $first_line $name $command]
    }
    if {$name eq "set_case_analysis"} {
      foreach {match port} [regexp -all -inline {\[get_ports\s+\{([^\}]*)\}\]} $command] {
        lappend constant_ports $port
      }
    }
    set command ""
  }
  problems $foreign
  problems $queries

  # Cut off every other file and the sign-off helper
  if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    problem "the session already knows the sign-off helper's procedures"
  }
  rename source source_file
  proc source {args} {
    problem "$::sdc_view sources [lindex $args end]"
    error "check views: the SDC may source no file"
  }
  if {[catch {read_sdc $sdc_view} message]} {
    problem "$sdc_view does not read: [lindex [split $message \n] 0]"
  }
  rename source ""
  rename source_file source

  # Check the clocks: each on its port, with its period, propagated
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  puts "check views: clocks $clocks"
  foreach expected $expected_clocks {
    lassign [split $expected =] clock_name period
    set clock [get_clocks -quiet $clock_name]
    if {[llength $clock] != 1} {
      problem "$sdc_view creates no clock $clock_name"
      continue
    }
    set sources [lmap source_pin [get_property $clock sources] {get_full_name $source_pin}]
    if {$sources ne [list $clock_name]} {
      problem "$clock_name starts at {$sources}, not at its port"
    }
    if {abs([get_property $clock period] - $period) > 0.001} {
      problem "$clock_name has a period of [get_property $clock period] ns, not $period ns"
    }
    if {![get_property $clock is_propagated]} {
      problem "$clock_name is not propagated"
    }
  }
  foreach clock_name $clocks {
    if {[lsearch -glob $expected_clocks $clock_name=*] < 0} {
      problem "$sdc_view creates the clock $clock_name, which VIEW_CLOCKS does not list"
    }
  }

  # Check that every port but the clocks and the constant ones has its budget, counted from a
  # register clock pin, except the asynchronous inputs of VIEW_UNREFERENCED
  set clock_ports [lmap expected $expected_clocks {lindex [split $expected =] 0}]
  set budgeted [dict create]
  set references [dict create]
  set unreferenced {}
  set unbudgeted {}
  set register_clock_pins [dict create]
  foreach clock_pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $clock_pin] 1
  }
  foreach delay $delays {
    lassign $delay first_line name command
    set reference [regexp -inline {\-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\]} $command]
    set synchronous [expr {![regexp {\[get_ports\s} $command]}]
    foreach {match port} [regexp -all -inline {\[get_ports\s+\{([^\}]*)\}\]} $command] {
      dict set budgeted $name $port 1
      if {$port ni $unreferenced_ports} {
        set synchronous 1
      }
    }
    if {$reference eq ""} {
      if {$synchronous} {
        lappend unreferenced "$sdc_view line $first_line: $name has no reference pin"
      }
      continue
    }
    set pin_name [lindex $reference 1]
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1 || ![dict exists $register_clock_pins $pin_name]} {
      problem "$sdc_view line $first_line: reference pin $pin_name is no register clock pin"
      continue
    }
    dict set references $pin_name 1
  }
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set direction [get_property $port direction]
    set name [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    if {$port_name in $clock_ports || $port_name in $constant_ports} {
      continue
    }
    if {![dict exists $budgeted $name $port_name]} {
      lappend unbudgeted "$sdc_view gives $port_name no $name"
    }
  }
  problems $unreferenced
  problems $unbudgeted
  puts "check views: [llength $delays] port delays on [llength [get_ports *]] ports, counted from [join [dict keys $references] {, }]"

  # Hold each reference pin to the mean arrival of its clock at the registers
  # Budgets count from the register nearest the mean, so a pin that lies farther off than
  # reference_window was written from another layout or before the tree.
  set reference_window 0.02
  dict for {pin_name unused} $references {
    set pin [get_pins $pin_name]
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock eq ""} {
      problem "reference pin $pin_name is reached by no clock"
      continue
    }
    set times {}
    foreach clock_pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $clock_pin]
      if {[get_property $cell is_macro] || [regexp {dlclkp} [get_property $cell ref_name]]} {
        continue
      }
      set late [get_property $clock_pin arrival_max_rise]
      set early [get_property $clock_pin arrival_min_rise]
      if {[string is double -strict $late] && [string is double -strict $early]} {
        lappend times [expr {($late + $early) / 2}]
      }
    }
    if {[llength $times] == 0} {
      problem "[get_name $clock] reaches no register with an arrival"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set own [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    puts [format "check views: %s on %s at %.3f ns, mean of %d registers %.3f ns" $pin_name [get_name $clock] $own [llength $times] $mean]
    if {abs($own - $mean) > $reference_window} {
      problem [format "reference pin %s lies %.3f ns from the mean arrival of %s" $pin_name [expr {$own - $mean}] [get_name $clock]]
    }
  }

  # Time the mode at the corner
  with_output_to_variable setup {report_worst_slack -max -digits 3}
  with_output_to_variable hold {report_worst_slack -min -digits 3}
  puts "check views: [string trim $setup], [string trim $hold]"
}

if {$problems > 0} {
  puts "VIEWS FAIL: $problems problems"
  exit 1
}
puts "VIEWS PASS"
