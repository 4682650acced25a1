# Hohhot-SAFT engine, level saft_r2, the derivative at aperture radius 2: the specification's limits
kind = "block"
kit = "sky130hd"

# planned size at radius 2 about 20,000 cells (13 streams, six line banks, one table); ceiling at twice that
cells = 40000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 1.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.2
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# A-scan input, from the DRAM replay neighbor
[[timing.port]]
name = "ain_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

# voxel output
[[timing.port]]
name = "vox_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# boundary drive and load of every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# 6 mW for each active SRAM in the static drop analysis
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# one output line in at most 2,400 cycles
[[goal]]
figure = "bench_line_cycles"
max = 2400

# outline fixed at RTL freeze: die 2,751.72 x 1,719.04 um, 1.6:1 at 46% start utilization
[[goal]]
figure = "die_area_um2"
min = 4729800
max = 4730800
