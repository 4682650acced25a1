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
source flow/settings.tcl

set problems 0
proc problem {text} {
  puts "check views: FAIL $text"
  incr ::problems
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
  foreach lib $slow_libs {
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

# Read the mode's constraints at the slow corner with the built tree, as sign-off reads them
if {$sdc_view ne ""} {
  puts "check views: reading $sdc_view"
  set flow_corner slow
  set clock_tree_built 1
  read_sdc $sdc_view
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  puts "check views: clocks $clocks"
  if {[llength $clocks] == 0} {
    problem "$sdc_view creates no clock"
  }
}

if {$problems > 0} {
  puts "VIEWS FAIL: $problems problems"
  exit 1
}
puts "VIEWS PASS"
