# SAFT engine, scan shift mode

set constraint_dir [file dirname [info script]]

# Clocks
# The tester shifts both clocks at 25 MHz. Chains never mix the two domains.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift: test mode holds the SRAMs off and scan enable selects the scan data
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates and transition limits
source $constraint_dir/derate.tcl
source $constraint_dir/transition.tcl

# Board drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# A-scan input on clk_core, with its functional budget
set_input_delay {*}$core_clock -max 4.9 [get_ports {ain_data[*] ain_valid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {ain_data[*] ain_valid}]
set_output_delay {*}$core_clock -max 4.9 [get_ports ain_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ain_ready]

# Voxel output on clk_core, with its functional budget
set_input_delay {*}$core_clock -max 5.5 [get_ports vox_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports vox_ready]
set_output_delay {*}$core_clock -max 5.5 [get_ports {vox_data[*] vox_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {vox_data[*] vox_valid}]

# Register port on clk_reg, with its functional budget
set_input_delay {*}$reg_clock -max 20.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clock -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_clock -max 20.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports on the tester
# The tester drives scan_in 8 ns after the edge and samples scan_out 8 ns before the next one,
# a fifth of the shift period each. Chains 0 to 14 run on clk_core and chain 15 on clk_reg.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 8.0 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 8.0 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$reg_clock -max 8.0 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_clock -max 8.0 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {scan_out[15]}]

# Resets, each asynchronous to both clocks
# Their delay is bounded under the crossings below, so the edge named here only anchors the bound.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_reg [get_ports rst_reg_n]

# Crossings between clk_core and clk_reg
# Every crossing is bounded to the functional core period, ignoring clock latency, and has no hold check.
# The synchronizers' first stages are the stage[0] flops of saft_sync and saft_reset_sync.
set crossing_bound 12.2

# Find crossing objects by name, and stop where a name matches nothing
proc crossing_objects {query args} {
  set found {}
  foreach pattern $args {
    set matches [$query $pattern]
    if {[llength $matches] == 0} {
      error "crossing_objects: $pattern matches nothing"
    }
    lappend found {*}$matches
  }
  return $found
}
set core_reset_sync [crossing_objects get_pins {u_reset_core.stage[0]*/D} {u_core_reset_seen.stage[0]*/D}]
set reg_reset_sync [crossing_objects get_pins {u_reset_reg.stage[0]*/D} {u_reg_reset_seen.stage[0]*/D}]
set request_sync [crossing_objects get_pins {u_regs.*.stage[0]*/D}]
set acknowledge_sync [crossing_objects get_pins {u_reg_port.*.stage[0]*/D}]
set register_port [crossing_objects get_cells {u_reg_port.*}]
set register_file [crossing_objects get_cells {u_regs.*}]

# Asynchronous core reset into its synchronizers in both domains
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_sync

# Asynchronous register port reset into its synchronizers in both domains
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_reg_n] -to $reg_reset_sync
set_false_path -hold -from [get_ports rst_reg_n] -to $reg_reset_sync

# Register request into its clk_core synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to $request_sync
set_false_path -hold -from [get_clocks clk_reg] -to $request_sync

# Acknowledge into its clk_reg synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_sync

# Held address and write data, read by clk_core once the request is synchronized
set_max_delay $crossing_bound -ignore_clock_latency -from $register_port -to [get_clocks clk_core]
set_false_path -hold -from $register_port -to [get_clocks clk_core]

# Held read data, read by clk_reg once the acknowledge is synchronized
set_max_delay $crossing_bound -ignore_clock_latency -from $register_file -to [get_clocks clk_reg]
set_false_path -hold -from $register_file -to [get_clocks clk_reg]
