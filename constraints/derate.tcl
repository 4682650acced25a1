# Timing derates by corner

# Take the corner from sign-off or from the flow
if {[info exists ::SIGNOFF_ROLE]} {
  set derate_role $::SIGNOFF_ROLE
} elseif {[info exists ::flow_corner]} {
  set derate_role $::flow_corner
} else {
  error "derate.tcl: neither SIGNOFF_ROLE nor flow_corner names the corner"
}

# Standard cells and nets
# The late cell derate at the slow corner is 5% OCV plus 4% end-of-life aging (1.05 x 1.04).
# Aging is left out at the typical and fast corners, which only judge hold and clock slew.
set derate_cell_late [expr {$derate_role eq "slow" ? 1.092 : 1.05}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay $derate_cell_late
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# Their only Liberty view is typical. A plain 10% derate would cover variation and aging but not
# the step from typical to slow silicon, so their delays are first scaled by the kit's
# standard-cell ratio from tt_025C_1v80 (scripts/corner_ratio.py: 1.696 to ss_100C_1v60, 0.687 to
# ff_n40C_1v95) and then derated like the cells. The early factor stays at 0.90 of the typical
# view or below, so hold keeps its pessimism. At the fast corner the late factor stays at 1.10,
# as the typical view is already slower than fast silicon. Every view so keeps the 10% each way
# that sign-off asks of cells with a typical view only.
set sram_slow_ratio 1.696
set sram_fast_ratio 0.687
switch $derate_role {
  slow {
    set sram_early 0.90
    set sram_late [expr {$sram_slow_ratio * $derate_cell_late}]
  }
  fast {
    set sram_early [expr {$sram_fast_ratio * 0.95}]
    set sram_late 1.10
  }
  default {
    set sram_early 0.90
    set sram_late 1.10
  }
}
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
if {[llength $sram_cells] != 2} {
  error "derate.tcl: found [llength $sram_cells] SRAM views, expected 2"
}
set_timing_derate -early -cell_delay $sram_early $sram_cells
set_timing_derate -late -cell_delay $sram_late $sram_cells

# Scale the SRAM setup checks with their delays at the slow corner
if {$derate_role eq "slow"} {
  set_timing_derate -late -cell_check $sram_late $sram_cells
}
