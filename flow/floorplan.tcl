# Floorplan of the SAFT engine

source flow/settings.tcl

# Read the kit and the synthesized netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $synth_dir/$top.v
link_design $top

# Sum the synthesized cell area from the synthesis report
set cell_area 0.0
set report [open $synth_dir/cells.txt]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*\d+\s+([0-9.]+)\s+sky130_fd_sc_hd__\S+\s*$} $line -> area]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $report
if {$cell_area <= 0.0} {
  error "floorplan: no cell area in $synth_dir/cells.txt"
}

# Sum the macro area of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr macro_count
  }
}
if {$macro_count != $line_banks + $delay_tables} {
  error "floorplan: expected [expr {$line_banks + $delay_tables}] macros, found $macro_count"
}

# Size the core for the start utilization, wider than tall
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {sqrt($core_area / $width_to_height)}]
set core_width [expr {$core_height * $width_to_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
if {[info exists frozen_core_width]} {
  set core_width $frozen_core_width
  set core_height $frozen_core_height
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

# Make die, core, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

# Record the figures for the floorplan check
set figures [open $flow_dir/floorplan.txt w]
puts $figures "cell_area_um2 $cell_area"
puts $figures "macro_area_um2 $macro_area"
puts $figures "core_width_um $core_width"
puts $figures "core_height_um $core_height"
puts $figures "start_utilization $utilization"
puts $figures "target_utilization $start_utilization"
puts $figures "target_width_to_height $width_to_height"
close $figures

write_db $flow_dir/2_floorplan.odb
