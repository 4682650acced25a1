# Functional ECO of release 1.1 on the release 1.0 layout

source flow/settings.tcl
source flow/new_cells.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_REPORTS)
file mkdir $eco_dir

# Route settings of the 1.0 flow
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $trunk_layers
set_placement_padding -masters $padded_cells -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
hold_trunk_layers

# Record the 1.0 places
set start_places [cell_places]
set start_cells [dict size $start_places]

# Take the fill out and start the incremental router before the first edit
remove_fillers
global_route -start_incremental

# Names of the synthesized netlist as the database keeps them
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the database"
  }
  return $inst
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

# An input port's loads sit behind its port buffer
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: port $name is not in the database"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [regexp {__buf_\d+$} [[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    return [pin_net [$buffer findITerm X] "eco_port_[llength [dict keys $::touched]]"]
  }
  return $net
}

# Resolve a net reference of the patch
# net NAME is a net of the copied cones, pin INST PIN the output of a 1.0 register, macro or
# gate, new INST PIN the output of a new register, and port NAME an input port.
set new_outputs [dict create]
proc reference_net {reference} {
  lassign $reference kind first second
  switch $kind {
    net {
      return [new_net $first]
    }
    pin {
      set inst [find_inst $first]
      return [pin_net [$inst findITerm $second] "eco_leaf_[dict size $::touched]"]
    }
    new {
      if {![dict exists $::new_outputs "$first/$second"]} {
        dict set ::new_outputs "$first/$second" [new_net "eco_q_[dict size $::new_outputs]"]
      }
      return [dict get $::new_outputs "$first/$second"]
    }
    port {
      return [port_net $first]
    }
  }
  error "eco: unknown reference $reference"
}

# Copy the cone cells
set units [dict create]
set added {}
foreach cell $eco_cells {
  lassign $cell name master unit source pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: no master $master for $name"
  }
  dict set units $name $unit
  lappend added $inst
  foreach pin $pins {
    set net [reference_net [lrange $pin 1 end]]
    [$inst findITerm [lindex $pin 0]] connect $net
    touch $net
  }
}
puts "eco: [llength $eco_cells] cone cells copied"

# Create the new registers and clock gates
# Flops become scan flops, and a clock gate takes the size that the clock tree gives its gates.
set new_flops {}
set new_gates {}
foreach register $eco_registers {
  lassign $register name master pins
  switch -regexp $master {
    {__dfxtp_\d+$} { set scan_master sky130_fd_sc_hd__sdfxtp_1 }
    {__sdlclkp_\d+$} { set scan_master $clock_gate }
    default { error "eco: new register $name is a $master, which the ECO cannot place" }
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [db_name $name]]
  dict set units [$inst getName] [lindex [split $name .] 0]
  lappend added $inst
  if {[string match *sdlclkp* $scan_master]} {
    lappend new_gates [list $inst $pins]
  } else {
    lappend new_flops [list $inst $pins]
  }
  foreach pin $pins {
    lassign $pin pin_name net_name
    if {$pin_name in {Q Q_N GCLK}} {
      [$inst findITerm $pin_name] connect [reference_net [list new $name $pin_name]]
    }
  }
}
puts "eco: [llength $new_flops] new flops, [llength $new_gates] new clock gates"

# Move each changed endpoint to its new cone
# A clock gate's enable moves on every copy that the clock tree made of the gate.
set endpoint_count 0
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  if {$name eq "port"} {
    error "eco: output port $pin changes, which this ECO does not handle"
  }
  if {$pin eq "SCE"} {
    continue
  }
  set net [reference_net $reference]
  touch $net
  set inst [find_inst $name]
  set copies [list $inst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    foreach copy [$block getInsts] {
      if {[string match "[$inst getName]_copy*" [$copy getName]]} {
        lappend copies $copy
      }
    }
  }
  foreach target $copies {
    set iterm [$target findITerm $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    incr endpoint_count
  }
}
puts "eco: $endpoint_count endpoint pins moved to the new cones"

# Remove the gates that drive nothing, repeatedly
# A net that only an antenna diode still loads is dead too, and its diode goes with it.
proc removable {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isCore]} {
    return 0
  }
  if {[regexp {__(s?df|s?dl|tap|fill|decap|diode)} $master]} {
    return 0
  }

  # A gate whose outputs were all open in 1.0 is an antenna load of the router's, not logic
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr outputs
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match *diode* [[[$load getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}
set removed {}
set removed_diodes 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {[removable $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } else {
        touch $net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      foreach load [$net getITerms] {
        set diode [$load getInst]
        incr removed_diodes
        lappend removed [$diode getName]
        odb::dbInst_destroy $diode
      }
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}
puts "eco: [llength $removed] cells removed, $removed_diodes of them antenna diodes"

# Registers behind a gate
proc flops_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}
}

# Connect the new flops' clocks, their gates' enables and scan enables
# A flop's clock comes from the gate output that the synthesized netlist gives it.
foreach flop_entry $new_flops {
  lassign $flop_entry flop pins
  foreach pin $pins {
    lassign $pin pin_name net_name
    if {$pin_name ne "CLK"} {
      continue
    }
    set driver ""
    foreach gate_entry $new_gates {
      lassign $gate_entry gate gate_pins
      foreach gate_pin $gate_pins {
        if {[lindex $gate_pin 0] eq "GCLK" && [lindex $gate_pin 1] eq $net_name} {
          set driver $gate
        }
      }
    }
    if {$driver eq ""} {
      error "eco: the clock of new flop [$flop getName] comes from no new gate"
    }
    [$flop findITerm CLK] connect [[$driver findITerm GCLK] getNet]
  }
}

# Start positions
# Each new cell goes to the middle of the pins that it connects to within its unit, in rounds,
# so that cells that only meet other new cells follow them. Clock, scan and wide nets are left
# out, since they say nothing about where the logic belongs.
proc unit_of {inst} {
  if {[dict exists $::units [$inst getName]]} {
    return [dict get $::units [$inst getName]]
  }
  set name [$inst getName]
  if {[string match {_*} $name] || [string first . $name] < 0} {
    return ""
  }
  return [lindex [split $name .] 0]
}
proc center {inst} {
  if {[dict exists $::position [$inst getName]]} {
    return [dict get $::position [$inst getName]]
  }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set position [dict create]
set unit_sums [dict create]
foreach inst [$block getInsts] {
  set unit [unit_of $inst]
  if {$unit eq "" || [lsearch -exact $added $inst] >= 0} {
    continue
  }
  lassign [center $inst] x y
  dict set unit_sums $unit [lmap a [expr {[dict exists $unit_sums $unit] ? [dict get $unit_sums $unit] : {0 0 0}}] b [list $x $y 1] {expr {$a + $b}}]
}
foreach inst $added {
  set unit [unit_of $inst]
  if {![dict exists $unit_sums $unit]} {
    error "eco: new cell [$inst getName] belongs to unit $unit, which has no 1.0 cells"
  }
  lassign [dict get $unit_sums $unit] x y count
  dict set position [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
}
set skipped_pins {CLK GCLK SCE SCD}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $added {
    set unit [unit_of $inst]
    set all {0 0 0}
    set own {0 0 0}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] in $skipped_pins || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > 30} {
        set others [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
      }
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        lassign [center $other_inst] x y
        set all [lmap a $all b [list $x $y 1] {expr {$a + $b}}]
        if {[unit_of $other_inst] eq $unit} {
          set own [lmap a $own b [list $x $y 1] {expr {$a + $b}}]
        }
      }
    }
    set use [expr {[lindex $own 2] > 0 ? $own : $all}]
    if {[lindex $use 2] > 0} {
      dict set next [$inst getName] [list [expr {[lindex $use 0] / [lindex $use 2]}] [expr {[lindex $use 1] / [lindex $use 2]}]]
    } else {
      dict set next [$inst getName] [dict get $position [$inst getName]]
    }
  }
  set position $next
}

# Split the new gates like the clock tree's gates
# Each copy drives at most gate_fanout registers, and the flops are shared out from west to east.
foreach gate_entry $new_gates {
  lassign $gate_entry gate pins
  set gated [[$gate findITerm GCLK] getNet]
  set flops [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} [flops_of $gated]]
  set copies [expr {int(ceil(double([llength $flops]) / $gate_fanout))}]
  set share [expr {int(ceil(double([llength $flops]) / $copies))}]
  for {set index 1} {$index < $copies} {incr index} {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    lappend added $copy
    dict set units [$copy getName] [unit_of $gate]
    foreach pin {GATE SCE} {
      if {[[$gate findITerm $pin] getNet] ne "NULL"} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
    }
    set net [new_net "[$gated getName]_copy$index"]
    [$copy findITerm GCLK] connect $net
    touch $net
    foreach flop [lrange $flops [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $net
    }
    lappend new_gates [list $copy {}]
  }
  puts "eco: [$gate getName] drives [llength $flops] flops through $copies gates"
}
foreach gate_entry $new_gates {
  set gate [lindex $gate_entry 0]
  set flops [flops_of [[$gate findITerm GCLK] getNet]]
  set sx 0
  set sy 0
  foreach flop $flops {
    lassign [center $flop] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  dict set position [$gate getName] [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
}

# Place the new cells at their positions and legalize them with the 1.0 cells locked
legalize_new_cells [lmap inst $added {list $inst {*}[dict get $position [$inst getName]]}]
set position [dict create]

# Check that every 1.0 cell stands where it stood
check_unmoved $start_places eco 1.0

# Hang the new gates on the tap of the nearest 1.0 gate of their unit
set old_gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]] && [lsearch -exact $added $inst] < 0} {
    lappend old_gates $inst
  }
}
set clock_report {}
foreach gate_entry $new_gates {
  set gate [lindex $gate_entry 0]
  lassign [center $gate] x y
  set best ""
  set best_distance 1e18
  foreach other $old_gates {
    if {[unit_of $other] ne [unit_of $gate]} {
      continue
    }
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no 1.0 clock gate in the unit of [$gate getName]"
  }
  foreach pin {CLK SCE} {
    set iterm [$gate findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    set net [[$best findITerm $pin] getNet]
    $iterm connect $net
    touch $net
  }
  lappend clock_report [format "%s on %s beside %s, %.1f um away" [$gate getName] \
    [[[$gate findITerm CLK] getNet] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
puts [join $clock_report \n]

# Link each new flop into a clk_core chain
# A flop goes where it adds the least wire, at most eco_chain_share flops to one chain, and
# never next to a synchronizer stage, so that no chain splits a synchronizer or ends on one.
set eco_chain_share 6
proc flop_at {name} {
  center [find_inst $name]
}
set chains {}
set chain {}
set handle [open $::env(ECO_CHAINS_IN)]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain } $line]} {
    set chain [list $line {}]
  } elseif {$line eq ""} {
    if {$chain ne ""} {
      lappend chains $chain
      set chain {}
    }
  } else {
    lset chain 1 [concat [lindex $chain 1] [list $line]]
  }
}
if {$chain ne ""} {
  lappend chains $chain
}
close $handle
set shares [lrepeat [llength $chains] 0]
set scan_report {}
foreach flop_entry $new_flops {
  set flop [lindex $flop_entry 0]
  lassign [center $flop] fx fy
  set best ""
  set best_cost 1e18
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] header members
    if {[lindex $header 2] ne "clk_core" || [lindex $shares $index] >= $eco_chain_share} {
      continue
    }
    for {set slot 0} {$slot < [llength $members] - 1} {incr slot} {
      set before [lindex $members $slot]
      set after [lindex $members [expr {$slot + 1}]]
      if {[string match {*.stage\[*} $before] || [string match {*.stage\[*} $after]} {
        continue
      }
      lassign [flop_at $before] ax ay
      lassign [flop_at $after] bx by
      set cost [expr {abs($ax - $fx) + abs($ay - $fy) + abs($bx - $fx) + abs($by - $fy) - abs($ax - $bx) - abs($ay - $by)}]
      if {$cost < $best_cost} {
        set best [list $index $slot $before $after]
        set best_cost $cost
      }
    }
  }
  lassign $best index slot before after
  set next [find_inst $after]
  set scan_in [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$flop findITerm SCD] connect $scan_in
  [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
  foreach net [list $scan_in [[$flop findITerm Q] getNet] [[$next findITerm SCE] getNet]] {
    touch $net
  }
  set name [string map {\\ {}} [$flop getName]]
  lassign [lindex $chains $index] header members
  lset chains $index [list $header [linsert $members [expr {$slot + 1}] $name]]
  lset shares $index [expr {[lindex $shares $index] + 1}]
  lappend scan_report [format "%s into chain %d between %s and %s, %.1f um more wire" $name $index $before $after \
    [expr {$best_cost / double($dbu)}]]
}
puts [join $scan_report \n]
set handle [open $flow_dir/chains.txt w]
foreach entry $chains {
  lassign $entry header members
  lset header 3 [llength $members]
  puts $handle [join $header " "]
  puts $handle [join $members \n]
  puts $handle ""
}
close $handle

# Route the changed nets again, holding every other trunk net
# The nets of new and removed cells and of moved pins lose their wires, global routing takes them
# up again and the detailed router routes them.
global_connect
set held {}
foreach net [trunk_nets] {
  if {![dict exists $touched [$net getName]]} {
    lappend held [$net getName]
  }
}
set_dont_touch [get_nets $held]
set rerouted 0
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $flow_dir/congestion_patch.rpt
detailed_route -output_drc $flow_dir/patch_drc.rpt -verbose 1
unset_dont_touch [get_nets $held]
check_antennas -report_file $flow_dir/patch_antennas.txt

# Record the patch
set handle [open $eco_dir/patch_layout.txt w]
puts $handle "start cells $start_cells, cells added [llength $added], cells removed [llength $removed], 1.0 cells moved 0"
puts $handle "nets rerouted $rerouted, trunk nets held [llength $held]"
puts $handle "\nclock gates:\n[join $clock_report \n]"
puts $handle "\nscan:\n[join $scan_report \n]"
puts $handle "\ncells added:"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $handle [format "  %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $handle "\ncells removed:"
foreach name $removed {
  puts $handle "  $name"
}
puts $handle "\nnets rerouted:"
foreach name [lsort [dict keys $touched]] {
  puts $handle "  $name"
}
close $handle
set handle [open $eco_dir/removed.txt w]
puts $handle [join [lmap name $removed {string map {\\ {}} $name}] \n]
close $handle
set handle [open $eco_dir/added.txt w]
puts $handle [join [lmap inst $added {$inst getName}] \n]
close $handle
write_db $flow_dir/13_patch.odb
