# Hohhot-SAFT engine, release 1.4, mutants of the register file, the output unit and the top
include = "signoff/saft_1_4.toml"

# Every other module, simulated as written
# A module instantiated only inside one listed here (streams, arbiters, crossbar, SRAM wrappers) is
# kept with it, and an entry of its own would match no instance and fail the check.
[[mutants.keep]]
module = "saft_class_sum"
reason = "the draw is held to the register file, the output unit, whose peak compare release 1.4 changes, and the top"

[[mutants.keep]]
module = "saft_clock_gate"
reason = "the draw is held to the register file, the output unit, whose peak compare release 1.4 changes, and the top"

[[mutants.keep]]
module = "saft_delay_gen"
reason = "the draw is held to the register file, the output unit, whose peak compare release 1.4 changes, and the top"

[[mutants.keep]]
module = "saft_interp"
reason = "the draw is held to the register file, the output unit, whose peak compare release 1.4 changes, and the top"

[[mutants.keep]]
module = "saft_line_banks"
reason = "the draw is held to the register file, the output unit, whose peak compare release 1.4 changes, and the top"

[[mutants.keep]]
module = "saft_reg_port"
reason = "the draw is held to the register file, the output unit, whose peak compare release 1.4 changes, and the top"

[[mutants.keep]]
module = "saft_reset_sync"
reason = "the draw is held to the register file, the output unit, whose peak compare release 1.4 changes, and the top"

[[mutants.keep]]
module = "saft_sequencer"
reason = "the draw is held to the register file, the output unit, whose peak compare release 1.4 changes, and the top"

[[mutants.keep]]
module = "saft_stream_fetch"
reason = "the draw is held to the register file, the output unit, whose peak compare release 1.4 changes, and the top"

[[mutants.keep]]
module = "saft_sync"
reason = "the draw is held to the register file, the output unit, whose peak compare release 1.4 changes, and the top"
