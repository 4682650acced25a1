# Final database at one corner

# Return the corner, database, parasitics and report file that the environment gives a report
# They come from PREFIX_CORNER, PREFIX_DATABASE, PREFIX_PARASITICS and PREFIX_REPORT.
proc report_inputs {tag prefix} {
  set values {}
  foreach name {CORNER DATABASE PARASITICS REPORT} {
    set variable ${prefix}_$name
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      puts "$tag: $variable is not set"
      exit 2
    }
    lappend values $::env($variable)
  }
  return $values
}

# Read a database at a corner with its derates, the built tree and its parasitics
# Parasitics given as "estimate" come from the placement instead of a SPEF.
proc read_corner {tag corner database parasitics} {
  switch $corner {
    slow { set cell_lib $::cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib }
    typical { set cell_lib $::cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib }
    fast { set cell_lib $::cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib }
    default {
      puts "$tag: unknown corner $corner"
      exit 2
    }
  }
  set macro_libs [lrange $::slow_libs 1 end]
  set inputs [list $cell_lib $database {*}$macro_libs]
  if {$parasitics ne "estimate"} {
    lappend inputs $parasitics
  }
  foreach path $inputs {
    if {![file exists $path]} {
      puts "$tag: $path is missing"
      exit 2
    }
  }

  puts "$tag: reading $database at the $corner corner"
  read_liberty $cell_lib
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_db $database
  set ::flow_corner $corner
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  set_propagated_clock [all_clocks]
  if {$parasitics eq "estimate"} {
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $parasitics
  }
}
