# Fill and final database of the SAFT engine

source flow/settings.tcl
read_stage [expr {[info exists ::env(FINISH_START)] ? $::env(FINISH_START) : "11_eco"}]

# Fill the rows and connect the fill to the rails
filler_placement $fill_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Count what the router's checker and the antenna rules still find
detailed_route -check_only -output_drc $flow_dir/final_drc.rpt
check_antennas -report_file $flow_dir/final_antennas.txt

# Write the database, the DEF for sign-off and the netlist without fill and taps
write_db $flow_dir/12_finish.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $flow_dir/final.v
