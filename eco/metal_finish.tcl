# Final database of a metal-only ECO

# The fill of the start database stays as it is, since no cell may move or change.
source flow/settings.tcl
read_stage 14_metal_repair

# Check the rows, the grid and what the router's checker and the antenna rules find
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc $flow_dir/final_drc.rpt
check_antennas -report_file $flow_dir/final_antennas.txt

# Write the database, the DEF for sign-off and the netlist without fill and taps
write_db $flow_dir/12_finish.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $flow_dir/final.v
