# Level saft_r2, aperture radius 2

set top saft_r2

# Macros of the netlist
set line_banks 6
set delay_tables 1

# Keep the outline of RTL freeze
# The core was sized from the frozen netlist at 46% and 1.6:1, and later netlists keep it.
set frozen_core_width 2716.76
set frozen_core_height 1697.28

# Clock tree
# Balancing makes some macro-branch buffers clock delay buffers, which count as clock buffers,
# so that their input nets keep the trunk rule and layers.
set follow_delay_buffers 1

# Clock trunk repair after routing
# The trunk nets from the hub to the west crowd past the southeast corner of the table, where the
# router narrows them again after each of the first rounds. It took seven rounds in the first
# full pass.
set trunk_repair_rounds 10
