# Hohhot-SAFT engine, level saft_r2, mutants of the register file, sequencer, line banks, output unit and top
include = "signoff/saft_r2.toml"

# Every other module, simulated as written

[[mutants.keep]]
module = "saft_class_sum"
reason = "the draw is held to the logic that the radius changes most, the register file, the sequencer with its bank rotation, the line banks, the output unit and the top"

[[mutants.keep]]
module = "saft_clock_gate"
reason = "the draw is held to the logic that the radius changes most, the register file, the sequencer with its bank rotation, the line banks, the output unit and the top"

[[mutants.keep]]
module = "saft_delay_gen"
reason = "the draw is held to the logic that the radius changes most, the register file, the sequencer with its bank rotation, the line banks, the output unit and the top"

[[mutants.keep]]
module = "saft_interp"
reason = "the draw is held to the logic that the radius changes most, the register file, the sequencer with its bank rotation, the line banks, the output unit and the top"

[[mutants.keep]]
module = "saft_reg_port"
reason = "the draw is held to the logic that the radius changes most, the register file, the sequencer with its bank rotation, the line banks, the output unit and the top"

[[mutants.keep]]
module = "saft_reset_sync"
reason = "the draw is held to the logic that the radius changes most, the register file, the sequencer with its bank rotation, the line banks, the output unit and the top"

[[mutants.keep]]
module = "saft_stream_fetch"
reason = "the draw is held to the logic that the radius changes most, the register file, the sequencer with its bank rotation, the line banks, the output unit and the top"

[[mutants.keep]]
module = "saft_sync"
reason = "the draw is held to the logic that the radius changes most, the register file, the sequencer with its bank rotation, the line banks, the output unit and the top"
