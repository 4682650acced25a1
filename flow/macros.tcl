# Macro placement of the SAFT engine

source flow/settings.tcl
read_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the line banks and tables by master and index
set banks {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set banks $index $inst
  } elseif {$master eq $table_master && [regexp {g_table\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set tables $index $inst
  }
}
if {[dict size $banks] != $line_banks || [dict size $tables] != $delay_tables || $line_banks % 2 ||
    $delay_tables < 1 || $delay_tables > 2} {
  error "macros: found [dict size $banks] banks and [dict size $tables] tables, expected $line_banks and $delay_tables"
}
set column_count [expr {$line_banks / 2}]

# Snap a position down to the placement grid
proc on_grid_x {x} {
  expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}
}
proc on_grid_y {y} {
  expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height}
}

# Place one macro with its lower left corner at x y
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-45s %-4s at %9.2f %9.2f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
}

set bank_master_db [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master_db getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master_db getHeight]) / $dbu}]
set table_master_db [[dict get $tables 0] getMaster]
set table_width [expr {double([$table_master_db getWidth]) / $dbu}]
set table_height [expr {double([$table_master_db getHeight]) / $dbu}]

# Columns of the bank rows, half the banks each, each column with a gap on its east side
# The gap east of the last column lets port 1's addr1[6:2], low on the bank's east side, take a
# short route from the center band. The west channel takes what is left, for the clock entry and
# the clk_reg logic.
set columns {}
set x [expr {$core_right - $bank_gap - $bank_width}]
for {set column [expr {$column_count - 1}]} {$column >= 0} {incr column -1} {
  set columns [linsert $columns 0 [on_grid_x $x]]
  set x [expr {$x - $bank_gap - $bank_width}]
}
set south_y [on_grid_y [expr {$core_bottom + $outer_band}]]
set north_y [on_grid_y [expr {$core_top - $outer_band - $bank_height}]]

# Place the south row mirrored, so that port 0 faces north into the center band
for {set bank 0} {$bank < $column_count} {incr bank} {
  put_macro [dict get $banks $bank] [lindex $columns $bank] $south_y MX
}

# Place the north row upright, so that port 0 faces south into the center band
for {set bank $column_count} {$bank < $line_banks} {incr bank} {
  put_macro [dict get $banks $bank] [lindex $columns [expr {$bank - $column_count}]] $north_y R0
}

# Place the tables in the west of the center band
# A second table is mirrored so that the read ports of both tables face the gap between them,
# where the delay generator sits.
set band_middle [expr {($south_y + $bank_height + $north_y) / 2}]
set table_y [on_grid_y [expr {$band_middle - $table_height / 2}]]
set table_x [lindex $columns 0]
put_macro [dict get $tables 0] $table_x $table_y R0
if {$delay_tables == 2} {
  put_macro [dict get $tables 1] [on_grid_x [expr {$table_x + $table_width + $table_gap}]] $table_y MY
}

# Hold the port 1 read registers in the outer band beside their bank
# Port 1's read data leaves on the bank's outer edge after the falling edge, with half a cycle
# to its register, so the register and its clock gate stay next to that edge.
foreach {bank inst} $banks {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band [list [$box xMin] [$core yMin] [$box xMax] [expr {[$box yMin] - round($macro_halo * $dbu)}]]
  } else {
    set band [list [$box xMin] [expr {[$box yMax] + round($macro_halo * $dbu)}] [$box xMax] [$core yMax]]
  }
  set region [odb::dbRegion_create $block outer_band_$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$band
  set members 0
  foreach cell [$block getInsts] {
    if {[regexp [format {g_bank\\?\[%d\\?\]\.g_port\\?\[1\\?\]\.(read_data|u_read_gate)} $bank] [$cell getName]]} {
      $region addInst $cell
      incr members
    }
  }
  if {$members == 0} {
    error "macros: no port 1 read register of bank $bank"
  }
  puts "macros: $members cells of bank $bank port 1 held in its outer band"
}

# Keep soft blockages at both mouths of each bank gap
# The placer would fill the gaps, whose ends then overflow with the port 1 wires.
foreach row_y [list $south_y $north_y] {
  for {set column 0} {$column < $column_count} {incr column} {
    set left [expr {[lindex $columns $column] + $bank_width + $macro_halo}]
    set right [expr {$column < $column_count - 1 ? [lindex $columns [expr {$column + 1}]] - $macro_halo : $core_right}]
    foreach {low high} [list $row_y [expr {$row_y + $gap_mouth_depth}] \
        [expr {$row_y + $bank_height - $gap_mouth_depth}] [expr {$row_y + $bank_height}]] {
      create_blockage -region [list $left $low $right $high] -soft
    }
  }
}

# Cut the rows under the halos and place the taps
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

write_db $flow_dir/3_macros.odb
