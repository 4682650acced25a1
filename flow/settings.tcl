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
set bank_gap 80.0
set table_gap 80.0
set macro_halo 10.0
set gap_mouth_depth 60.0

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set clock_pin_offset 20.0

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

# Read a stage's database with the slow libraries and its wire values
proc read_stage {name} {
  foreach lib $::slow_libs { read_liberty $lib }
  read_db $::flow_dir/$name.odb
  source $::platform_dir/setRC.tcl
}
