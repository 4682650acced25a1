# Metal-only ECO on spare cells

source flow/settings.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(METAL_START)
source $platform_dir/setRC.tcl
source $::env(METAL_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(METAL_REPORTS)
file mkdir $report_dir

# Route settings of the 1.0 flow
# The router's antenna repair adds diodes where bridges fail, which a metal-only change cannot take.
set_dont_use [concat $dont_use_cells $antenna_diode]
set_routing_layers -signal $route_signal_layers -clock $trunk_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
hold_trunk_layers

source eco/metal_procs.tcl
set start_cells [cell_record]
set touched [dict create]
global_route -start_incremental

# Time the start database, for the slack at the endpoints and the arrival at the clock leaves
set clock_tree_built 1
time_corners
read_spef -corner slow $::env(METAL_START_PARASITICS)_max.spef
read_spef -corner fast $::env(METAL_START_PARASITICS)_min.spef
set start_trunks [trunk_record]

# Free spares by type
set free [free_spares]
set misses {}

# Resolve the patch inputs to database nets
# A new register's output gets a new net, which its spare flop drives.
set patch_nets [dict create]
foreach entry $metal_inputs {
  lassign $entry name reference
  lassign $reference kind first second
  switch $kind {
    pin {
      set net [[[find_inst $first] findITerm $second] getNet]
    }
    port {
      set net [[$block findBTerm $first] getNet]
    }
    new {
      set net [odb::dbNet_create $block "${net_prefix}q_$name"]
      $net setSigType SIGNAL
    }
  }
  if {$net eq "NULL"} {
    error "metal: patch input $name ($reference) has no net in the database"
  }
  dict set patch_nets $name $net
}
proc patch_net {name} {
  if {![dict exists $::patch_nets $name]} {
    set net [odb::dbNet_create $::block "$::net_prefix$name"]
    if {$net eq "NULL"} {
      error "metal: net $::net_prefix$name is already in the database"
    }
    $net setSigType SIGNAL
    dict set ::patch_nets $name $net
  }
  dict get $::patch_nets $name
}

# Endpoint pins, with every copy that the clock tree made of a gate
set endpoint_pins [dict create]
foreach entry $metal_endpoints {
  lassign $entry name pin net_name
  set inst [find_inst $name]
  set copies [list $inst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    foreach copy [$block getInsts] {
      if {[string match "[$inst getName]_copy*" [$copy getName]]} {
        lappend copies $copy
      }
    }
  }
  foreach copy $copies {
    dict lappend endpoint_pins $net_name [$copy findITerm $pin]
  }
}

# Items to place on spares: the mapped gates and the new flops
# Clock and scan pins are left out of the flop's position, since they go to the nearest leaf and
# chain.
set items [dict create]
set near_driver [dict create]
foreach gate $metal_gates {
  lassign $gate name type master pins near
  dict set items $name [list $type $pins]
  if {$near eq "near"} {
    dict set near_driver $name 1
  }
}
foreach flop $metal_flops {
  lassign $flop register master clock pins
  dict set items $register [list flop $pins]
}
set net_items [dict create]
dict for {name item} $items {
  foreach pin [lindex $item 1] {
    dict lappend net_items [lindex $pin 1] $name
  }
}

# Fixed pins of each patch net: the database pins of an input net and the endpoint pins
proc fixed_points {net_name} {
  set points {}
  if {[dict exists $::patch_nets $net_name] && [string match in_* $net_name]} {
    if {![string match ${::net_prefix}q_* [[dict get $::patch_nets $net_name] getName]]} {
      set points [net_points [dict get $::patch_nets $net_name]]
    }
  }
  if {[dict exists $::endpoint_pins $net_name]} {
    foreach iterm [dict get $::endpoint_pins $net_name] {
      lappend points [pin_center $iterm]
    }
  }
  return $points
}
set fixed [dict create]
foreach net_name [dict keys $net_items] {
  dict set fixed $net_name [fixed_points $net_name]
}

# Target of an item: the mean over its nets of the nearest fixed pin, or of the other items there
# A repeater of a weak layout net stands at that net, since its driver cannot reach farther.
proc target {name} {
  set points {}
  set here [dict get $::position $name]
  if {[dict exists $::near_driver $name]} {
    foreach pin [lindex [dict get $::items $name] 1] {
      set net_name [lindex $pin 1]
      if {[string match in_* $net_name] && [llength [dict get $::fixed $net_name]] > 0} {
        return [mean [dict get $::fixed $net_name]]
      }
    }
  }
  foreach pin [lindex [dict get $::items $name] 1] {
    set net_name [lindex $pin 1]
    set others {}
    foreach other [dict get $::net_items $net_name] {
      if {$other ne $name} {
        lappend others [dict get $::position $other]
      }
    }
    set points_here [dict get $::fixed $net_name]
    if {[llength $points_here] > 0 && ![dict exists $::endpoint_pins $net_name]} {
      lappend points [nearest $points_here $here]
    } elseif {[llength $points_here] > 0} {
      lappend points [mean $points_here]
    }
    if {[llength $others] > 0} {
      lappend points [mean $others]
    }
  }
  if {[llength $points] == 0} {
    return $here
  }
  mean $points
}

# Start every item at the mean of its fixed pins, then move the free ones to their targets in rounds
set position [dict create]
set all_fixed {}
dict for {net_name points} $fixed {
  set all_fixed [concat $all_fixed $points]
}
dict for {name item} $items {
  set points {}
  foreach pin [lindex $item 1] {
    set points [concat $points [dict get $fixed [lindex $pin 1]]]
  }
  dict set position $name [mean [expr {[llength $points] > 0 ? $points : $all_fixed}]]
}
set assigned [dict create]
proc settle {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set next [dict create]
    dict for {name item} $::items {
      if {[dict exists $::assigned $name]} {
        dict set next $name [dict get $::position $name]
      } else {
        dict set next $name [target $name]
      }
    }
    set ::position $next
  }
}
settle 30

# Slack of each item in the start database: the least slack of the endpoints that it reaches
# An item that feeds a new register counts as critical too, since its path is new.
set endpoint_slack [dict create]
foreach entry $metal_endpoints {
  lassign $entry name pin net_name
  dict set endpoint_slack $net_name [get_property [get_pins "[[find_inst $name] getName]/$pin"] slack_max]
}
foreach flop $metal_flops {
  foreach pin [lindex $flop 3] {
    if {[lindex $pin 0] eq "D"} {
      dict set endpoint_slack [lindex $pin 1] 0.0
    }
  }
}
proc output_pin {master pin} {
  expr {[[[$::db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"}
}
set item_master [dict create]
foreach gate $metal_gates {
  dict set item_master [lindex $gate 0] [lindex $gate 2]
}
foreach flop $metal_flops {
  dict set item_master [lindex $flop 0] [lindex $flop 1]
}
set item_slack [dict create]
for {set round 0} {$round < 40} {incr round} {
  dict for {name item} $items {
    set slack 1e9
    foreach pin [lindex $item 1] {
      lassign $pin pin_name net_name
      if {![output_pin [dict get $item_master $name] $pin_name]} {
        continue
      }
      if {[dict exists $endpoint_slack $net_name]} {
        set slack [expr {min($slack, [dict get $endpoint_slack $net_name])}]
      }
      foreach other [dict get $net_items $net_name] {
        if {$other ne $name && [dict exists $item_slack $other]} {
          set slack [expr {min($slack, [dict get $item_slack $other])}]
        }
      }
    }
    dict set item_slack $name $slack
  }
}

# Give each gate the nearest free spare of its type
# Gates on paths with less than metal_critical of slack go first, nearest to their targets, then
# the others with the fewest choices first. Choices are the free spares of the type within the
# type's reach of the target. A gate placed beyond its reach is listed as a miss.
set metal_critical 2.0
proc reach_of {type} {
  expr {[dict get $::metal_reach $type] * $::dbu}
}
proc choices {name} {
  set type [lindex [dict get $::items $name] 0]
  set here [dict get $::position $name]
  set count 0
  foreach spare [dict get $::free $type] {
    if {[distance [center $spare] $here] <= [reach_of $type]} {
      incr count
    }
  }
  return $count
}
set used [dict create]
set gate_count [llength $metal_gates]
while {[dict size $assigned] < $gate_count} {
  set pick ""
  set pick_key {2 1e9}
  dict for {name item} $items {
    if {[dict exists $assigned $name] || [lindex $item 0] eq "flop"} {
      continue
    }
    set critical [expr {[dict get $item_slack $name] < $metal_critical ? 0 : 1}]
    if {[dict exists $near_driver $name]} {
      set critical -1
    }
    set key [list $critical [choices $name]]
    if {[lindex $key 0] < [lindex $pick_key 0] || ([lindex $key 0] == [lindex $pick_key 0] && [lindex $key 1] < [lindex $pick_key 1])} {
      set pick $name
      set pick_key $key
    }
  }
  set type [lindex [dict get $items $pick] 0]
  set here [dict get $position $pick]
  set best [take_spare $type $here]
  if {[distance [center $best] $here] > [reach_of $type]} {
    lappend misses [format "%s (%s) stands %s um from its target, beyond the reach of %s um" $pick $type \
      [micron [distance [center $best] $here]] [dict get $metal_reach $type]]
  }
  dict set assigned $pick $best
  dict set position $pick [center $best]
  dict set used $pick [list $best $type $here [lindex $pick_key 1]]
  settle 5
}

# Clock leaves for the new flops: the ungated leaf nets of clk_core
# A leaf net is driven by a clock buffer or inverter of the ungated tree and reaches register
# clock pins directly.
proc register_clock {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?df} [[[$iterm getInst] getMaster] getName]]}
}
proc clock_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}
set leaves {}
set queue [list [[$block findBTerm clk_core] getNet]]
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[register_clock $iterm]} {
      incr sinks
    } elseif {[regexp {__(clk)?(buf|inv)_\d+$} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
}
puts "metal: [llength $leaves] ungated leaf nets of clk_core"

# Registers that a new flop talks to
# Where its inputs come from a data port through logic, these are the other registers that the
# port reaches. Otherwise they are the registers that its inputs come from. Only registers of
# clk_core count.
set core_clock_nets [dict create]
set queue [list [[$block findBTerm clk_core] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $core_clock_nets [$net getName]]} {
    continue
  }
  dict set core_clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [clock_cell_input $iterm]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
proc core_register {inst} {
  set clock [[$inst findITerm CLK] getNet]
  expr {$clock ne "NULL" && [dict exists $::core_clock_nets [$clock getName]]}
}
set not_data_ports {clk_core clk_reg scan_en test_mode rst_core_n rst_reg_n}
proc sources_of {net} {
  set ports {}
  set registers [dict create]
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]] || $depth > 8} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && ![string match scan_in* [$bterm getName]] && [$bterm getName] ni $::not_data_ports} {
        lappend ports $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__s?df} [[$inst getMaster] getName]]} {
        if {[core_register $inst]} {
          dict set registers [$inst getName] [$inst findITerm CLK]
        }
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [list [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  list $ports $registers
}
proc registers_behind {net} {
  set found [dict create]
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]] || $depth > 8} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      if {[regexp {__s?df} [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "D" && [core_register $inst]} {
          dict set found [$inst getName] [$inst findITerm CLK]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
proc cone_inputs {net_name} {
  set inputs [dict create]
  set queue [list $net_name]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[string match in_* $name]} {
      dict set inputs $name 1
      continue
    }
    foreach item [dict get $::net_items $name] {
      if {[lindex [dict get $::items $item] 0] eq "flop"} {
        continue
      }
      set drives 0
      foreach pin [lindex [dict get $::items $item] 1] {
        if {[lindex $pin 1] eq $name && [output_pin [dict get $::item_master $item] [lindex $pin 0]]} {
          set drives 1
        }
      }
      if {$drives} {
        foreach pin [lindex [dict get $::items $item] 1] {
          if {![output_pin [dict get $::item_master $item] [lindex $pin 0]]} {
            lappend queue [lindex $pin 1]
          }
        }
      }
    }
  }
  dict keys $inputs
}

# Give each new flop a free spare flop and a leaf
# The leaf has at most metal_leaf_sinks sinks and an arrival within metal_leaf_window of the mean
# of the registers that the flop talks to. Among the spare flops within reach of the flop's
# target, the one whose leaf gains the least wire, up to metal_leaf_wire, is taken, else the
# nearest to a fitting leaf, which is listed as a miss.
set metal_leaf_sinks 15
set metal_leaf_window 0.1
set metal_leaf_wire [expr {50 * $dbu}]
set flop_leaf [dict create]
set clock_report {}
foreach flop $metal_flops {
  lassign $flop register master clock pins
  set d_net ""
  foreach pin $pins {
    if {[lindex $pin 0] eq "D"} {
      set d_net [lindex $pin 1]
    }
  }
  set partners [dict create]
  set ports {}
  set drivers [dict create]
  foreach input [cone_inputs $d_net] {
    if {[string match ${net_prefix}q_* [[dict get $patch_nets $input] getName]]} {
      continue
    }
    lassign [sources_of [dict get $patch_nets $input]] found registers
    set ports [concat $ports $found]
    set drivers [dict merge $drivers $registers]
  }
  foreach bterm [lsort -unique $ports] {
    set partners [dict merge $partners [registers_behind [$bterm getNet]]]
  }
  if {[dict size $partners] == 0} {
    set partners $drivers
  }
  set ports [lsort -unique [lmap bterm $ports {$bterm getName}]]
  set arrivals [lmap iterm [dict values $partners] {clock_arrival $iterm}]
  set mean_arrival [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}]
  set fitting {}
  foreach net $leaves {
    set sinks [lmap iterm [$net getITerms] {expr {[register_clock $iterm] ? $iterm : [continue]}}]
    if {[llength $sinks] > $metal_leaf_sinks} {
      continue
    }
    set arrival [clock_arrival [lindex $sinks 0]]
    if {abs($arrival - $mean_arrival) <= $metal_leaf_window} {
      lappend fitting [list $net [lmap iterm $sinks {pin_center $iterm}] $arrival [llength $sinks]]
    }
  }
  set here [dict get $position $register]
  set best ""
  set best_key {1 1e18}
  foreach spare [dict get $free flop] {
    set gap [distance [center $spare] $here]
    if {$gap > [reach_of flop] && $best ne ""} {
      continue
    }
    foreach leaf $fitting {
      set wire [distance [nearest [lindex $leaf 1] [center $spare]] [center $spare]]
      set key [list [expr {$wire <= $metal_leaf_wire ? 0 : 1}] [expr {$wire <= $metal_leaf_wire ? $gap : $wire}]]
      if {[lindex $key 0] < [lindex $best_key 0] || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best [list $spare $leaf $wire]
        set best_key $key
      }
    }
  }
  if {$best eq ""} {
    set all [lsort -real [lmap net $leaves {clock_arrival [lindex [lmap iterm [$net getITerms] {expr {[register_clock $iterm] ? $iterm : [continue]}}] 0]}]]
    error [format "metal: no leaf of clk_core fits new flop %s: %d registers (ports %s) at a mean arrival of %.3f ns, leaves from %.3f to %.3f ns" \
      $register [dict size $partners] [join $ports ,] $mean_arrival [lindex $all 0] [lindex $all end]]
  }
  lassign $best spare leaf wire
  dict set free flop [lsearch -all -inline -not -exact [dict get $free flop] $spare]
  dict set assigned $register $spare
  dict set position $register [center $spare]
  dict set used $register [list $spare flop $here 0]
  dict set flop_leaf $register [lindex $leaf 0]
  if {$wire > $metal_leaf_wire} {
    lappend misses [format "%s gains %s um of leaf wire, over %s um" $register [micron $wire] [micron $metal_leaf_wire]]
  }
  lappend clock_report [format "%s (%s) on %s: %d sinks, arrival %.3f ns against %.3f ns for %d registers (ports %s), %s um of wire, %s um from its target" \
    [$spare getName] $register [[lindex $leaf 0] getName] [lindex $leaf 3] [lindex $leaf 2] $mean_arrival [dict size $partners] \
    [join $ports ,] [micron $wire] [micron [distance [center $spare] $here]]]
}
puts [join $clock_report \n]

# Buffer the nets beyond their driver's reach
# A patch net whose wire would pass its driver's reach gets the free buf_8 nearest to its driver,
# which then drives the new loads. The wire is the Manhattan span of the driver and the new pins,
# and for a tap of a database net also that net's own span, from its nearest pin. A buffer
# farther than metal_buffer_reach from the driver would only move the long wire in front of it,
# so the net is then listed as a miss.
set metal_buffer_reach [expr {150 * $dbu}]
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
set buffers {}
foreach net_name [lsort [dict keys $net_items]] {
  set loads {}
  set driver ""
  set driver_type ""
  foreach name [dict get $net_items $net_name] {
    foreach pin [lindex [dict get $items $name] 1] {
      lassign $pin pin_name pin_net
      if {$pin_net ne $net_name} {
        continue
      }
      set master [[dict get $assigned $name] getMaster]
      if {[[$master findMTerm $pin_name] getIoType] eq "OUTPUT"} {
        set driver [dict get $position $name]
        set driver_type [lindex [dict get $items $name] 0]
      } else {
        lappend loads [list $name $pin_name]
      }
    }
  }
  set load_points [lmap load $loads {dict get $position [lindex $load 0]}]
  if {[dict exists $endpoint_pins $net_name]} {
    set load_points [concat $load_points [lmap iterm [dict get $endpoint_pins $net_name] {pin_center $iterm}]]
  }
  set own 0
  if {$driver eq "" && [dict exists $patch_nets $net_name]} {
    set points [net_points [dict get $patch_nets $net_name]]
    if {[llength $points] == 0 || [llength $load_points] == 0} {
      continue
    }
    set driver [nearest $points [mean $load_points]]
    set own [expr {[llength $points] > 1 ? [span $points] : 0}]
    set limit [expr {[dict get $metal_input_reach $net_name] * $dbu}]
  } elseif {$driver_type ne ""} {
    set limit [reach_of $driver_type]
  } else {
    continue
  }
  if {[llength $load_points] == 0 || $limit == 0} {
    continue
  }
  set span [expr {[span [concat [list $driver] $load_points]] + $own}]
  if {$span <= $limit} {
    continue
  }
  set best [take_spare buf $driver $metal_buffer_reach]
  if {$best eq "NULL"} {
    lappend buffers [format "%s: %s um against a reach of %s um, no free buf_8 within %s um of its driver" $net_name \
      [micron $span] [micron $limit] [micron $metal_buffer_reach]]
    lappend misses [lindex $buffers end]
    continue
  }
  set buffer "buffer_$net_name"
  set buffered "${net_name}_buffered"
  dict set items $buffer [list buf [list [list A $net_name] [list X $buffered]]]
  dict set assigned $buffer $best
  dict set position $buffer [center $best]
  dict set used $buffer [list $best buf $driver 0]
  foreach load $loads {
    lassign $load name pin_name
    set pins [lmap pin [lindex [dict get $items $name] 1] {
      expr {[lindex $pin 0] eq $pin_name ? [list $pin_name $buffered] : $pin}
    }]
    dict set items $name [list [lindex [dict get $items $name] 0] $pins]
  }
  if {[dict exists $endpoint_pins $net_name]} {
    dict set endpoint_pins $buffered [dict get $endpoint_pins $net_name]
    dict unset endpoint_pins $net_name
  }
  lappend buffers [format "%s: %s um against a reach of %s um, buf_8 %s" $net_name [micron $span] [micron $limit] [$best getName]]
}
puts "metal: [llength $buffers] nets beyond their driver's reach"

# Connect the spares: inputs leave the tie net and join the patch nets, outputs drive them
dict for {name spare} $assigned {
  foreach pin [lindex [dict get $items $name] 1] {
    lassign $pin pin_name net_name
    rewire [$spare findITerm $pin_name] [patch_net $net_name]
  }
}

# Move the changed endpoints to the patch outputs
set endpoint_count 0
dict for {net_name iterms} $endpoint_pins {
  foreach iterm $iterms {
    rewire $iterm [patch_net $net_name]
    incr endpoint_count
  }
}
puts "metal: [dict size $assigned] spares used, $endpoint_count endpoint pins moved"

# Hang each new flop on its leaf
dict for {register leaf} $flop_leaf {
  rewire [[dict get $assigned $register] findITerm CLK] $leaf
}

# Link each new flop into a clk_core chain
# A flop goes between two flops of its own leaf where it can, else where it adds the least wire,
# never next to a synchronizer stage or the reset synchronizer's port copy, so that no chain
# splits a synchronizer or ends on one.
set metal_other_leaf [expr {1000 * $dbu}]
proc flop_at {name} {
  center [find_inst $name]
}
set chains {}
set chain {}
set handle [open $::env(METAL_CHAINS_IN)]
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
set scan_report {}
foreach flop $metal_flops {
  lassign $flop register
  set spare [dict get $assigned $register]
  lassign [center $spare] fx fy
  set best ""
  set best_cost 1e18
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] header members
    if {[lindex $header 2] ne "clk_core"} {
      continue
    }
    for {set slot 0} {$slot < [llength $members] - 1} {incr slot} {
      set before [lindex $members $slot]
      set after [lindex $members [expr {$slot + 1}]]
      if {[regexp {\.(port_)?stage(\[|\$)} $before] || [regexp {\.(port_)?stage(\[|\$)} $after]} {
        continue
      }
      lassign [flop_at $before] ax ay
      lassign [flop_at $after] bx by
      set cost [expr {abs($ax - $fx) + abs($ay - $fy) + abs($bx - $fx) + abs($by - $fy) - abs($ax - $bx) - abs($ay - $by)}]
      set leaf [dict get $flop_leaf $register]
      if {[[[find_inst $before] findITerm CLK] getNet] ne $leaf || [[[find_inst $after] findITerm CLK] getNet] ne $leaf} {
        set cost [expr {$cost + $metal_other_leaf}]
      }
      if {$cost < $best_cost} {
        set best [list $index $slot $before $after]
        set best_cost $cost
      }
    }
  }
  lassign $best index slot before after
  set next [find_inst $after]
  set scan_in [[$next findITerm SCD] getNet]
  rewire [$spare findITerm SCD] $scan_in
  rewire [$next findITerm SCD] [[$spare findITerm Q] getNet]
  rewire [$spare findITerm SCE] [[$next findITerm SCE] getNet]
  lassign [lindex $chains $index] header members
  lset chains $index [list $header [linsert $members [expr {$slot + 1}] [$spare getName]]]
  set same [expr {$best_cost < $metal_other_leaf}]
  lappend scan_report [format "%s (%s) into chain %d between %s and %s, %.1f um more wire, %s" [$spare getName] $register \
    $index $before $after [expr {($same ? $best_cost : $best_cost - $metal_other_leaf) / double($dbu)}] \
    [expr {$same ? "both on its leaf" : "not both on its leaf"}]]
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

check_cells "the netlist edit"

# Route the changed nets again, holding every other trunk net
set rerouted [route_touched $touched $flow_dir/metal_drc.rpt 0]
set held [held_trunk_nets $touched]
check_cells "routing"

# Route again the trunk nets that the router narrowed beside the changed nets
source flow/trunk_repair.tcl
repair_trunk_pieces $flow_dir/metal_drc.rpt
check_cells "the trunk repair"

set antenna_report [antenna_rounds $flow_dir/metal]

# Fail where a trunk net lost or changed a wire
check_trunks $start_trunks

# Record the patch
set handle [open $report_dir/metal_layout.txt w]
puts $handle "cells added 0, removed 0, moved 0, resized 0 (checked after each step)"
puts $handle "spares used [dict size $assigned], endpoint pins moved $endpoint_count"
puts $handle "nets routed again [llength $rerouted], trunk nets held [llength $held]"
puts $handle "\nspares (item, spare, type, cluster, distance from target, farthest and mean distance to the other pins of its nets, um):"
set by_type [dict create]
dict for {name entry} $used {
  lassign $entry spare type target choices
  dict incr by_type $type
  set others {}
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SCD SCE}} {
      continue
    }
    foreach other [net_points $net] {
      set gap [distance $other [pin_center $iterm]]
      if {$gap > 0} {
        lappend others $gap
      }
    }
  }
  set farthest [expr {[llength $others] > 0 ? [tcl::mathfunc::max {*}$others] : 0}]
  set average [expr {[llength $others] > 0 ? [tcl::mathop::+ {*}$others] / double([llength $others]) : 0}]
  puts $handle [format "  %s %s %s %s %s %s %s" $name [$spare getName] $type [spare_cluster [$spare getName]] \
    [micron [distance [center $spare] $target]] [micron $farthest] [micron $average]]
}
puts $handle "\nspares by type: [join [lmap type [lsort [dict keys $by_type]] {format "%s %d" $type [dict get $by_type $type]}] {, }]"
puts $handle "\nnets beyond their driver's reach:\n[join $buffers \n]"
puts $handle "\nmisses:\n[join $misses \n]"
puts $handle "\nclock:\n[join $clock_report \n]"
puts $handle "\nscan:\n[join $scan_report \n]"
puts $handle "\nantennas:\n[join $antenna_report \n]"
puts $handle "\nnets routed again:"
foreach name [lsort $rerouted] {
  puts $handle "  $name"
}
close $handle
set handle [open $report_dir/misses.txt w]
puts -nonewline $handle [join [lmap miss $misses {expr {"$miss\n"}}] ""]
close $handle
set handle [open $report_dir/used.txt w]
puts $handle [join [lsort [lmap spare [dict values $assigned] {$spare getName}]] \n]
close $handle
write_db $flow_dir/13_metal.odb
