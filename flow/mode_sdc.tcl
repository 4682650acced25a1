# Plain SDC of one mode at one corner

source flow/settings.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# Read the corner's libraries, the final database and its parasitics
# Only one corner is loaded, so that each budget counts from the register nearest the mean
# arrival at that corner, as in sign-off's session of the corner.
switch $corner {
  slow {
    set libs $slow_libs
    set rc max
    set library ss_100C_1v60
  }
  typical {
    set libs [concat $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib [lrange $slow_libs 1 end]]
    set rc nom
    set library tt_025C_1v80
  }
  fast {
    set libs $fast_libs
    set rc min
    set library ff_n40C_1v95
  }
  default {
    error "mode sdc: unknown corner $corner"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_spef $view_dir/${top}_$rc.spef

# Read the mode's sign-off constraints with the built tree
set flow_corner $corner
set clock_tree_built 1
read_sdc constraints/saft_$mode.sdc

# Name the register that each clock's budgets count from
foreach clock {clk_core clk_reg} {
  set reference [lindex [at_mean_arrival $clock] end]
  puts [format "mode sdc: %s %s, budgets of %s from %s, mean arrival %.3f ns" $mode $corner $clock \
    [get_full_name $reference] [mean_clock_arrival $clock]]
}

# Write every constraint out as plain SDC
set output $view_dir/${top}_${mode}_$library.sdc
write_sdc -digits 6 $output
puts "mode sdc: wrote $output"
