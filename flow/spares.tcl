# Spare cell clusters of saft_r2

source flow/settings.tcl
source flow/new_cells.tcl
source flow/scan_chains.tcl
read_stage 8_stitch
source $::env(SPARE_CLUSTERS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [expr {[info exists ::env(SPARE_REPORTS)] ? $::env(SPARE_REPORTS) : $flow_dir}]
file mkdir $report_dir

# Record the stitched places
set start_places [cell_places]

# Create each cluster, every input on the tie's low output
# Clock pins are tied low too, so the spare flops and clock gates join no clock tree or scan
# chain until a metal-only change wires them.
set spares {}
foreach cluster $spare_clusters {
  lassign $cluster name x y kind region_name
  set members [create_spare_cluster $name $spare_types $spare_tie [expr {$kind eq "rich"}]]
  [[[lindex $members 0] findITerm LO] getNet] setDoNotTouch 1

  # Keep the cluster in the outer band's region where its target stands in one
  if {$region_name ne ""} {
    set region [$block findRegion $region_name]
    foreach inst $members {
      $region addInst $inst
    }
  }
  foreach inst $members {
    lappend spares [list $inst $name $x $y]
  }
}
puts "spares: [llength $spares] cells, ties included, in [llength $spare_clusters] clusters"

# Drop the spares at their targets and legalize them with every stitched cell locked
set_placement_padding -masters $spare_tie -left 1 -right 1
legalize_new_cells [lmap entry $spares {
  lassign $entry inst cluster x y
  list $inst [expr {$x * $dbu}] [expr {$y * $dbu}]
}]

# Check that every stitched cell stands where it stood
check_unmoved $start_places spares stitched

# Keep the spares from clock tree, repair and buffering
# The displacement from each cluster's target is reported, since the reach is measured from
# where the cells stand.
set farthest 0.0
set handle [open $report_dir/spares.txt w]
foreach entry $spares {
  lassign $entry inst cluster x y
  $inst setDoNotTouch 1
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set farthest [expr {max($farthest, hypot($center_x - $x, $center_y - $y))}]
  puts $handle [format "%s %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $cluster $center_x $center_y]
}
close $handle
puts [format "spares: stitched cells moved 0, farthest spare %.1f um from its cluster's target" $farthest]

write_db $flow_dir/8_spares.odb
write_verilog $flow_dir/8_spares.v

# Write the DEF with the scan chains of the stitched DEF
# The spare flops join no chain.
write_def $flow_dir/8_spares.def
add_scan_chains $flow_dir/8_spares.def [scan_chain_section $flow_dir/8_stitch.def]
