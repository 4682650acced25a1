{
  "top": "saft_r2",
  "files": [
    "build/saft_r2/src/rtl/saft_pkg.sv",
    "build/saft_r2/src/rtl/saft_r2.sv",
    "build/saft_r2/src/rtl/saft_bank_arbiter.sv",
    "build/saft_r2/src/rtl/saft_class_sum.sv",
    "build/saft_r2/src/rtl/saft_clock_gate.sv",
    "build/saft_r2/src/rtl/saft_crossbar.sv",
    "build/saft_r2/src/rtl/saft_delay_gen.sv",
    "build/saft_r2/src/rtl/saft_interp.sv",
    "build/saft_r2/src/rtl/saft_line_banks.sv",
    "build/saft_r2/src/rtl/saft_output.sv",
    "build/saft_r2/src/rtl/saft_reg_port.sv",
    "build/saft_r2/src/rtl/saft_regs.sv",
    "build/saft_r2/src/rtl/saft_reset_sync.sv",
    "build/saft_r2/src/rtl/saft_sequencer.sv",
    "build/saft_r2/src/rtl/saft_sram_256x32.sv",
    "build/saft_r2/src/rtl/saft_sram_512x32.sv",
    "build/saft_r2/src/rtl/saft_stream.sv",
    "build/saft_r2/src/rtl/saft_stream_fetch.sv",
    "build/saft_r2/src/rtl/saft_sync.sv"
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
      "build/saft_r2/src/tb/saft_tb.sv"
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
      "+test=long_volume",
      "+test=stalls",
      "+test=small",
      "+test=regs",
      "+test=stale_words",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=gate",
      "+test=empty"
    ],
    "defines": [
      "SAFT_RADIUS=2"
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
  },
  "defines": [
    "SAFT_RADIUS=2"
  ]
}
