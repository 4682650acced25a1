# Mapping of a metal-only patch onto spare cells

# Take the output folder, the patch, the Liberty file of the spare cells and a period, if any
set output [lindex $argv 0]
set source [lindex $argv 1]
set spare_liberty [lindex $argv 2]
set period [lindex $argv 3]
file mkdir $output

# Map for the least area, or for a period with the least area, with an assign where an output
# repeats an input
# The Liberty file holds the spare cells alone, with their cost as area.
read_liberty $spare_liberty
set_port_buffer -none
read_rtl -top metal_patch $source
link_design metal_patch
if {$period eq ""} {
  synthesize -goal area
} else {
  synthesize -period $period
}
report_cell_usage
write_netlist -noattr $output/mapped.v
