{
  "top": "saft",
  "files": [
    "build/metal_1_5/src/rtl/saft_pkg.sv",
    "build/metal_1_5/src/rtl/saft.sv",
    "build/metal_1_5/src/rtl/saft_bank_arbiter.sv",
    "build/metal_1_5/src/rtl/saft_class_sum.sv",
    "build/metal_1_5/src/rtl/saft_clock_gate.sv",
    "build/metal_1_5/src/rtl/saft_crossbar.sv",
    "build/metal_1_5/src/rtl/saft_delay_gen.sv",
    "build/metal_1_5/src/rtl/saft_interp.sv",
    "build/metal_1_5/src/rtl/saft_line_banks.sv",
    "build/metal_1_5/src/rtl/saft_output.sv",
    "build/metal_1_5/src/rtl/saft_reg_port.sv",
    "build/metal_1_5/src/rtl/saft_regs.sv",
    "build/metal_1_5/src/rtl/saft_reset_sync.sv",
    "build/metal_1_5/src/rtl/saft_sequencer.sv",
    "build/metal_1_5/src/rtl/saft_sram_256x32.sv",
    "build/metal_1_5/src/rtl/saft_sram_512x32.sv",
    "build/metal_1_5/src/rtl/saft_stream.sv",
    "build/metal_1_5/src/rtl/saft_stream_fetch.sv",
    "build/metal_1_5/src/rtl/saft_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.2,
      "target_ns": 12.2
    },
    {
      "port": "clk_reg",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saft_tb",
    "files": [
      "build/metal_1_5/src/tb/saft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=slope125",
      "+test=backpressure",
      "+test=small",
      "+test=regs",
      "+test=r1_position",
      "+test=r2_jump",
      "+test=r3_outstall",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=gate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/saft_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/saft_func.sdc",
      "constraints/saft_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
