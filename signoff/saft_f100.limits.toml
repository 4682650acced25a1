# Hohhot-SAFT engine, level saft_f100, the speed grade at 100 MHz: the specification's limits
kind = "block"
kit = "sky130hd"

# planned size about 40,000 cells (release 1.4 with pipeline registers, skid stages and upsizing for 10.0 ns); ceiling at twice that
cells = 80000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 1.0

# functional clocks: clk_core at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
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

# 6 mW for each active SRAM at 82 MHz, scaled to 100 MHz and rounded up, in the static drop analysis
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.4
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 7.4

# one output line in at most 2,400 cycles
[[goal]]
figure = "bench_line_cycles"
max = 2400
