# Level saft_r2, aperture radius 2

set top saft_r2

# Macros of the netlist
set line_banks 6
set delay_tables 1

# Outline
# The core follows the netlist at 46% and 1.6:1 until the RTL freeze, which fixes it here as
# frozen_core_width and frozen_core_height.
