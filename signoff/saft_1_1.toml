# Hohhot-SAFT engine, level saft, release 1.1
include = "signoff/saft.limits.toml"
design = "eco/design.json"

# The ECO's layout, and the 1.1 RTL's netlist, against which equivalence proves it
[files]
synth = "build/eco/synth/saft.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# Release 1.1 is an ECO on the release 1.0 layout
[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
# New sinks and gates of clk_core, then the 1.0 cells that the ECO removes
# The patch stage lists the removed cells in build/eco/reports/removed.txt, and make eco-check
# fails when this list and that one differ.
except = [
  "u_regs.gate_*", "u_regs.u_gate_depth.*",
  "_36003_", "_38555_", "_38567_", "_38644_", "_38653_", "_38661_", "_38668_", "_38686_",
  "_38689_", "_38692_", "_38694_", "_38722_", "_38724_", "_39213_", "_39214_", "_39215_",
  "_39216_", "_39217_", "_39218_", "_56547_", "_35944_", "_36002_", "_38691_", "_38693_",
  "_38721_", "_38723_", "_56545_", "_56546_", "rebuffer923", "rebuffer925", "rebuffer927", "rebuffer929",
  "rebuffer932", "rebuffer991", "rebuffer992", "rebuffer993", "rebuffer7996", "rebuffer8814", "rebuffer8873", "rebuffer8891",
  "rebuffer8892", "rebuffer8894", "rebuffer8897", "rebuffer8898", "rebuffer8900", "rebuffer10185", "rebuffer11268", "rebuffer11272",
  "rebuffer11274", "rebuffer11276", "rebuffer11278", "rebuffer11340", "rebuffer11341", "rebuffer12104", "rebuffer12105", "rebuffer12126",
  "rebuffer12127", "rebuffer12133", "rebuffer12137", "_35929_", "_35943_", "_36001_", "_37209_", "_38554_",
  "_38566_", "_38643_", "_38652_", "_38667_", "_38685_", "_38688_", "_38720_", "_56544_",
  "rebuffer922", "rebuffer924", "rebuffer926", "rebuffer928", "rebuffer931", "rebuffer8876", "rebuffer8899", "rebuffer10186",
  "rebuffer11267", "rebuffer11271", "rebuffer11273", "rebuffer11275", "rebuffer11277", "rebuffer11339", "_35942_", "_35951_",
  "_36000_", "_38549_", "_38551_", "_38553_", "_38565_", "_38570_", "_38642_", "_38649_",
  "_38650_", "_38651_", "_38660_", "_38665_", "_38683_", "_38687_", "_56543_", "rebuffer6151",
  "rebuffer7616", "rebuffer7619", "rebuffer10074", "rebuffer10080", "rebuffer10129", "rebuffer10132", "load_slew10692", "_35949_",
  "_35950_", "_35999_", "_38552_", "_38560_", "_38564_", "_38569_", "_38639_", "_38640_",
  "_38641_", "_38646_", "_38657_", "_38663_", "_38664_", "_38666_", "rebuffer6150", "rebuffer6191",
  "rebuffer7432", "rebuffer7618", "rebuffer10077", "rebuffer10079", "rebuffer10130", "rebuffer10131", "load_slew10689", "load_slew10691",
  "_35946_", "_35948_", "_35993_", "_35996_", "_35998_", "_38542_", "_38548_", "_38558_",
  "_38559_", "_38563_", "_38645_", "_38647_", "_38648_", "_38655_", "_38656_", "_38659_",
  "_38662_", "rebuffer10076", "_35945_", "_35947_", "_35956_", "_35992_", "_35995_", "_35997_",
  "_38541_", "_38556_", "_38572_", "_38654_", "rebuffer4213", "rebuffer4218", "_35941_", "_35953_",
  "_35962_", "_35990_", "_35994_", "_35939_", "_35952_", "_35955_", "_35959_", "_35961_",
  "_35989_", "_35938_", "_35958_", "_35960_", "_35983_", "_35987_", "_35988_", "rebuffer2186",
  "_35934_", "_35954_", "_35957_", "_35964_", "_35968_", "_35982_", "_35986_", "_35936_",
  "_35967_", "_35974_", "_35980_", "_35981_", "_35985_", "_35935_", "_35963_", "_35966_",
  "_35972_", "_35973_", "_35979_", "_35933_", "_35965_", "_35971_", "_35976_", "_35978_",
  "_35932_", "_35970_", "_35975_", "_35931_", "_35969_",
]
reason = "the GATE register's 12 flops and their two clock gates are new sinks and gates of clk_core, and the removed cells are the 1.0 cones of the changed registers, which drive nothing once the copied 1.1 cones replace them"

# ECO targets
[[goal]]
figure = "cells_moved"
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
