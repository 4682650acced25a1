# Liberty view of the SAFT engine at one corner

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]

# Read the corner's libraries, the final database and its parasitics
# Only one corner is loaded, so that the view gets that corner's clock-to-output delays.
switch $corner {
  slow {
    set libs $slow_libs
    set rc max
    set corner_name ss_100C_1v60
  }
  typical {
    set libs [concat $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib [lrange $slow_libs 1 end]]
    set rc nom
    set corner_name tt_025C_1v80
  }
  fast {
    set libs $fast_libs
    set rc min
    set corner_name ff_n40C_1v95
  }
  default {
    error "timing_model: unknown corner $corner"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)

# Name the library after the corner, and a mode other than func as well
# A view of shift is a library of its own, so that no session takes it for the func view.
set library [expr {$mode eq "func" ? "${top}_$corner_name" : "${top}_${mode}_$corner_name"}]

# Time with the built tree, from a copy of the constraints without the board's driving cells
# A driving cell on the clock port would be counted into every arc of the view.
set flow_corner $corner
set clock_tree_built 1
read_sdc $view_dir/model/saft_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $view_dir/${top}_$rc.spef
puts [format "timing model: %s, %s mode, from %s parasitics, late cell derate %.3f, SRAM derates %.3f early and %.3f late" \
  $library $mode $rc $derate_cell_late $sram_early $sram_late]

write_timing_model -library_name $library -cell_name $top $view_dir/$library.lib
