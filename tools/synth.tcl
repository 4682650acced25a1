# Synthesis of the SAFT engine

# Take the output folder, threads and sources
set output [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]

# Take the level's top and defines, saft's by default
# SYNTH_TOP names the top module, and SYNTH_DEFINES holds NAME=VALUE words for the sources.
set top saft
if {[info exists ::env(SYNTH_TOP)]} {
  set top $::env(SYNTH_TOP)
}
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
file mkdir $output
set_thread_count $threads

# Read the slow corner, SRAM views last
# The SRAM views are run-time copies without the 0.04 ns pin limit, which no cell meets.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Bar cells that the flow cannot use
# Probe cells carry metal on every layer, and the low-power cells need a second supply.
# Asynchronous flops are barred because the design has no asynchronous reset, and enable
# flops because their scan twin (sedfxtp) costs twice the scan delay of a mux and sdfxtp.
# Delay cells stay for hold repair in the layout.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfrtp_* sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__dfrbp_*
  sky130_fd_sc_hd__dfstp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfbbn_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
}

# Keep registers as written
# Registers that are constant or equal from reset on would otherwise go, which the
# sign-off comparison with the RTL cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $top {*}$defines {*}$sources
link_design $top

# Constrain at the slow corner
set flow_corner slow
read_sdc -read_dir /opt/signoff constraints/saft_func.sdc

# Keep the clock gates that the RTL places
# A gate whose enable is constant would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1"]

# Leave room for the layout
# Paths between registers are built 5% longer than the constraints say, since placement and
# repair lose that much on this die.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $output/stages
report_results
report_cell_usage > $output/cells.txt
report_design_area > $output/area.txt
report_estimate > $output/estimate.txt
write_netlist $output/$top.v

# Write the reference of the same sources for the equivalence check
write_reference -findings $output/reference.found $output/reference.v
