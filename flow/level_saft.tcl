# Level saft, aperture radius 3

set top saft

# Macros of the netlist
set line_banks 8
set delay_tables 2

# Keep the outline of RTL freeze
# The core was sized from the frozen netlist at 46% and 1.6:1, and later netlists keep it.
set frozen_core_width 3274.28
set frozen_core_height 2045.44
