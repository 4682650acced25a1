# Layout settings of the SAFT engine

# Folders and kit
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set synth_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set kit_copy_dir build/kit
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set table_master sky130_sram_1kbyte_1rw1r_32x256_8
set macro_lefs [list $kit_copy_dir/$bank_master.lef $kit_copy_dir/$table_master.lef]
set slow_libs [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $kit_copy_dir/${bank_master}_TT_1p8V_25C.lib $kit_copy_dir/${table_master}_TT_1p8V_25C.lib]
set func_sdc constraints/saft_func.sdc
set flow_corner slow

# Floorplan
# Start utilization counts the synthesized cells and the macros over the core.
set start_utilization 0.46
set width_to_height 1.6
set site unithd
set site_width 0.46
set row_height 2.72
set core_margin_y [expr {4 * $row_height}]
set core_margin_x [expr {38 * $site_width}]

# Macros
# The outer bands hold the port 1 read registers, the gaps let their wires reach the center.
set outer_band 100.0
set bank_gap 72.4
set table_gap 80.0
set macro_halo 10.0
set gap_mouth_depth 60.0

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set clock_pin_layer met4
set clock_pin_offset 20.0
set reg_clock_pin_offset 45.0

# Power grid
set rail_width 0.48
set vertical_strap_width 1.6
# Vertical straps come every 54.28 um, twice the kit's pitch, so that every row piece in a
# bank gap meets one.
set vertical_strap_pitch 54.28
set horizontal_strap_width 1.6
set horizontal_strap_pitch 150.0

# Placement and timing
set place_density 0.60
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set signal_layers met1-met5
set clock_layers met3-met5
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfrtp_* sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dfrbp_*
  sky130_fd_sc_hd__dfstp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfbbn_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
}

# Scan
# Chains 0 to 14 run on clk_core and chain 15 on clk_reg.
set scan_core_chains 15
set scan_pin_margin 20.0
set scan_pin_pitch 1.84

# Clock tree
# Two inverters carry the clock from the pin to the middle of the register region. There an
# inverter H-tree of three levels below two hub inverters reaches 64 taps, and a branch of three
# buffer levels reaches the SRAM clock pins and the outer bands. Every sink hangs on a leaf cell,
# a clock gate with at most gate_fanout registers or a buffer of about the same delay.
set clock_start [expr {[info exists ::env(CLOCK_START)] ? $::env(CLOCK_START) : "8_stitch"}]
set clock_inverter sky130_fd_sc_hd__clkinv_16
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set clock_gate sky130_fd_sc_hd__sdlclkp_4
set trunk_stages 2
set htree_levels 3
set region_quantile 0.03
set gate_fanout 10
set gate_span 100.0
set register_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set register_leaf_size 16
set register_leaf_span 100.0
set sram_leaf_buffer sky130_fd_sc_hd__clkbuf_4
set macro_stage_length 1200.0
set tap_share 1.1
set tap_minimum 8
set tap_split 40

# Balance by cell size
# Taps and macro-branch cells that reach their sinks early get a weaker cell, late ones a
# stronger one, in rounds, until each lies within balance_window of the target.
# The clock delay buffers at the slow end let a leaf near the root wait for the far ones.
set tap_sizes {sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set buffer_sizes {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set balance_rounds 6
set balance_window 0.06
set balance_macro_offset 0.08
set migrate_rounds 4
set migrate_window 0.08
set migrate_leaves 3
set migrate_reach 60.0
set balance_slew 0.3
set balance_inner_slew 0.45
set balance_sink_slew 0.2
set gate_sizes {sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}

# Tree of clk_reg, from the tree builder
set reg_tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set reg_tree_max_skew 0.15
set reg_tree_sink_slew 0.22
set trunk_layers met3-met4
set trunk_rule_width 2
set trunk_rule_spacing 2

# Timing repair behind the tree
# Hold is repaired at both corners. The slow corner is the harder one for hold, because the
# late aging derate also slows the capturing clock there.
set fast_libs [concat $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib [lrange $slow_libs 1 end]]
set setup_margin 0.05
set hold_margin 0.1

# Routing
# Signals keep off met5. A met5 wire over bank 3 or 7 to their port 1 pins against the east
# edge collects more antenna charge than any diode can take, while met1 to met4 reach those pins
# through the outer bands. The adjustments keep the global routes off the last tracks of the
# lower layers, which the detailed router needs for pin access.
set route_signal_layers met1-met4
set route_adjustments {met1 0.45 met2 0.35 met3 0.2 met4 0.15 met5 0.1}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set eco_hold_margin 0.02
set trunk_repair_reach 2.5
set trunk_repair_blockage 3.0
set trunk_repair_rounds 5

# Cells kept a site apart from their neighbours
# The npc of these cells, beside some neighbours, leaves gaps under the 0.27 um that npc.2 asks.
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0}

# Find the trunk nets: every clock net that drives a clock buffer, inverter or gate
# Balancing can turn a buffer of the macro branch into a clock delay buffer. A level that sets
# follow_delay_buffers counts those as clock buffers, so that their input nets stay trunk nets
# and arrivals are taken at the sinks behind them. saft leaves it unset, so that its released
# layouts rebuild unchanged.
proc clock_cell_input {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set buffers {__(clk)?(buf|inv)_\d+$}
  if {[info exists ::follow_delay_buffers] && $::follow_delay_buffers} {
    set buffers {__(clk)?(buf|inv|dlybuf4s\d+)_\d+$}
  }
  expr {([regexp $buffers $master] && $pin eq "A") || ([regexp {__s?dlclkp_\d+$} $master] && $pin eq "CLK")}
}
proc trunk_nets {} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm clk_core] getNet] [[$block findBTerm clk_reg] getNet]]
  set found {}
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![clock_cell_input $iterm]} {
        continue
      }
      set trunk 1
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$trunk} {
      lappend found $net
    }
  }
  return $found
}

# Keep the trunk nets on the trunk layers
# set_routing_layers leaves out clock nets that reach gates or registers, so the router's own
# command for the layers of single nets is taken from the tool include.
proc hold_trunk_layers {} {
  if {![info exists ::env(NET_LAYER_COMMAND)]} {
    error "NET_LAYER_COMMAND is not set"
  }
  set names [lmap net [trunk_nets] {$net getName}]
  {*}$::env(NET_LAYER_COMMAND) $::trunk_layers $names
  puts "[llength $names] trunk nets held to $::trunk_layers"
}

# Test mode and scan enable
# Both are held by case analysis in every mode, so timing repair sees their nets as idle and
# may strip their buffers, while scan enable switches when shifting starts and stops and its
# slew is judged. Their nets are kept from timing repair and repaired for slew with both free.
proc test_nets {} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm test_mode] getNet] [[$block findBTerm scan_en] getNet]]
  set found {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {__(buf|inv|clkbuf)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc keep_test_nets {} {
  set_dont_touch [get_nets [test_nets]]
}
proc repair_test_nets {} {
  unset_dont_touch [get_nets [test_nets]]
  foreach corner {slow fast} {
    set_mode $corner
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  repair_design
  foreach corner {slow fast} {
    set_mode $corner
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  set_mode slow
}

# Time the slow and the fast corner in one session, each with its own derates
proc time_corners {} {
  read_liberty [lindex $::fast_libs 0]
  foreach corner {slow fast} {
    set ::flow_corner $corner
    read_sdc -mode $corner $::func_sdc
  }
  define_scene slow -mode slow -liberty $::slow_libs
  define_scene fast -mode fast -liberty $::fast_libs
  foreach corner {slow fast} {
    set_mode $corner
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode slow
  set ::flow_corner slow
}
set clock_tree_built 0

# Read a stage's database with the slow libraries and its wire values
proc read_stage {name} {
  foreach lib $::slow_libs { read_liberty $lib }
  read_db $::flow_dir/$name.odb
  source $::platform_dir/setRC.tcl
}

# Level: the engine saft or its derivative saft_r2, each with a settings file of its own
# It is read last, so that a level's own value of a setting above takes the place of the common one.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "saft"}]
if {![file exists flow/level_$level.tcl]} {
  error "settings: no level $level, flow/level_$level.tcl is missing"
}
source flow/level_$level.tcl
