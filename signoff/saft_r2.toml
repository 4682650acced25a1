# Hohhot-SAFT engine, level saft_r2, the derivative at aperture radius 2, release 1.1
include = "signoff/saft_r2.limits.toml"
design = "saft_r2/design.json"

# Release 1.1: the patched 1.0 layout, and the netlist of the level's RTL, against which
# equivalence proves it
[files]
synth = "build/saft_r2/synth/saft_r2.v"
def = "build/saft_r2_1_1/flow/final.def"
gds = "build/saft_r2_1_1/flow/final.gds"

# A metal-only change of the release 1.0 layout
# Signal routes keep to met1 to met4, so met5 and via4 hold the power grid alone and stay as they
# are. The clock tree keeps its cells and sinks.
[frozen]
start = "build/saft_r2_1_0/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]

# Metal-only targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/saft_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saft_shift.sdc"]

# Port budgets in shift, which the project sets
# The functional ports keep their functional budgets, and the tester takes a fifth of the
# 40 ns shift period on each side of the scan ports.
[[timing.port]]
name = "ain_*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "vox_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SRAMs, with run-time LEF copies that give every input pin an antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit meets; the SDC's limit holds there"

# Scan, added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains from scan_in to scan_out, which the RTL leaves unconnected and tied low"

# Register handshake between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.access_req*"]
reason = "the register request enters clk_core through u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_ack*"]
reason = "the acknowledge enters clk_reg through u_reg_port.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_write*", "u_reg_port.access_addr*", "u_reg_port.access_wdata*"]
reason = "held in clk_reg while the request is high, read in clk_core once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata*"]
reason = "held in clk_core while the acknowledge is high, loaded into reg_rdata on the synchronized acknowledge"

# Resets, each synchronized in both domains
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin reaches only its reset synchronizer and the reset-seen synchronizer of the other domain"

# Coverage
[[coverage.exclude]]
module = "saft_reg_port"
text = ["default: begin"]
reason = "the state register resets to IDLE and is only ever loaded with IDLE, WAIT or DONE, so from reset on the fourth code never occurs"

[[coverage.exclude]]
module = "saft_regs"
text = ["default: begin"]
reason = "the access state resets to ACCESS_IDLE and is only ever loaded with its three named codes, so from reset on the fourth never occurs"

[[coverage.exclude]]
module = "saft_sequencer"
text = ["default: begin"]
reason = "the sequencer state resets to IDLE and is only ever loaded with its six named codes, so from reset on the two spare codes never occur"
