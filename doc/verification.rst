SAFT engine verification
========================

The engine is verified by one self-checking testbench, ``tb/saft_tb.sv``, that drives only the
ports of ``saft`` and compares every voxel port word with the output of a reference model. The
model, ``model/saft_model.py``, was written from the interface specification alone, and so was the
testbench. Neither uses the RTL's package or internal signals.

Reference model
---------------

The model computes, for a volume of A-scan words, the register values and both delay tables, the
exact word stream of the voxel port and the HELD flag that the volume leaves. It follows the
sections Travel time, Interpolation and sum, and Output stream of the interface specification
step by step: the held class times, the 4-bit interpolation, the weighted 26-bit sum, rounding half
up, saturation, and the peak word with the smaller depth on a tie. It is plain Python 3 with the
standard library.

``tests/test_model.py`` holds hand-worked checks of the model: interpolation at the ends of the
sample range, rounding of negative halves, saturation at both limits, the peak tie and the peak of
-32768, the table field layout, a held time, and single voxels worked out by hand. You run it with
``python3 tests/test_model.py`` (or with pytest), and it ends with a line such as
``12 passed, 0 failed``.

Test cases
----------

``model/make_cases.py`` writes the cases into ``tests/cases/NAME/``, one folder per run. Each folder
holds four files that the testbench reads with ``$readmemh``. Each file starts with a comment line
that says it was generated and by what. The cases take about 0.9 MB.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Contents
   * - ``config.hex``
     - The number of volumes, then 16 words for each volume: N, T0, STEP, SHIFT, SET, W0 to W6,
       flags (bit 0 HELD expected, bit 1 load the delay set, bit 2 the set is never loaded), the
       first A-scan word, the first expected word and the number of expected words.
   * - ``tables.hex``
     - 512 words, TABLE0 then TABLE1, as the host writes them. Bits 31:30 hold random filler.
   * - ``ascan.hex``
     - The A-scan words of every volume, 512 a line.
   * - ``expected.hex``
     - The voxel port words of every volume, 1056 a line.

After you change the model or a case, regenerate the cases with ``python3 model/make_cases.py``
and check them with ``python3 model/saft_model.py tests/cases/*/``, which recomputes every volume
and exits with 1 on a mismatch.

The workload uses delay tables computed from the pulse-echo travel time through water and a flat
part surface. The shortest path from a probe at lateral offset r to a point at depth d below the
on-axis surface point is found by minimizing the travel time over the surface crossing, and the
extra delay of a class is twice the difference to the on-axis time, in samples. The figures are
these.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Water path
     - 25.0 mm
   * - Raster pitch
     - 0.8 mm
   * - Sound speed in water
     - 1,480 m/s
   * - Sound speed in the part (steel, longitudinal)
     - 5,900 m/s
   * - Sample rate
     - 40 MHz
   * - Probe center frequency
     - 5 MHz
   * - Gate start ahead of the surface echo (T0)
     - 2.0 samples

With STEP = 1.0 one depth step is 0.074 mm in the part. The extra delay of class 6 falls from 6.2
samples at the surface to 3.6 samples at depth 63, so the class times rise by 0.96 to 1.0 sample
per depth. The A-scans hold a surface echo and five point reflectors, each a 5 MHz wavelet at its
computed arrival time, with a beam spread of 1.6 mm and a little noise. The other cases use
uniform random samples and random delay tables whose class times never decrease down to
STEP = 0.5, except where a run needs otherwise.

Testbench
---------

The testbench has these parts:

- clocks: ``clk_core`` at the period given by ``+period_ns`` (12.2 ns by default) and ``clk_reg`` at
  40 ns, with an offset of 7.3 ns between them,
- a register host that performs the four-phase handshake, one access at a time, and gives up an
  access when the port reset falls,
- an A-scan source that offers the words of the volume in order, holds an offered word until it is
  taken, stalls at random when asked, and offers one word past the volume, which must never be
  taken,
- a voxel sink that takes words with random or scripted stalls and compares each with the expected
  word,
- monitors of the handshake rules and of both resets, which count edges from each reset pin
  change,
- a watchdog on every wait and on the whole run.

Inputs change 1 ns after a rising edge and outputs are sampled at the rising edge. Reset pins change
at least 0.5 ns away from the rising edges of both clocks, so the edge counts of the Resets section
of the specification apply without the allowance for a missed synchronizer stage. Every run starts
with both resets low from time zero for 320 ns, the minimum length. Assertions are switched off until
that reset has acted, because a random start state can trip them.

The testbench checks these rules in every run:

- every voxel port word equals the expected word, and the volume gives exactly 1056N words,
- the engine takes exactly 512N A-scan words,
- a voxel word that is offered stays unchanged until it is taken,
- BUSY reads 1 after START, and after the last word STATUS reads DONE, with HELD as the model says
  and no other flag,
- ``reg_ack`` rises only while ``reg_req`` is high, falls only after ``reg_req`` has fallen, and
  ``reg_rdata`` holds while ``reg_ack`` is high after a read,
- from the 17th rising edge of ``clk_core`` after ``rst_core_n`` falls until the core leaves reset,
  ``ain_ready`` and ``vox_valid`` are low,
- ``reg_ack`` does not rise at or after the 4th rising edge of ``clk_reg`` after ``rst_core_n``
  falls, before the core leaves reset,
- from the 4th rising edge of ``clk_reg`` after ``rst_reg_n`` falls until the port leaves reset,
  ``reg_ack`` is low.

A run prints what it checks as it starts, a line for each volume, and ``BENCH PASS`` or
``BENCH FAIL`` last. An error line gives the time, the core cycle and, for a voxel word, its line,
column and depths with the expected and seen values.

Test plan
---------

The runs are chosen with ``+test=NAME``. The design review findings are named by their IDs in the
design review.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it checks
     - Covers
   * - workload
     - STEP = 1.0, water-path tables, N = 12, ``vox_ready`` always high and ``ain_valid`` always
       high. Every word, and the largest number of ``clk_core`` cycles between the first words of
       two successive output lines, printed as ``FIGURE line_cycles N``, which must not exceed
       2,400. It also gives the activity for power.
     - throughput requirement, R4, R15
   * - slope125
     - Every class time rises exactly 1.25 samples per depth (constant extra delays, STEP = 1.25),
       N = 7. Every word and the line time, at most 2,400 cycles.
     - throughput requirement, R4
   * - backpressure
     - Random ``ain_valid`` and ``vox_ready`` stalls in eight changing proportions from none to 95%,
       and long ``vox_ready`` holds, N = 3.
     - stream ordering under back-pressure, R3
   * - small
     - Volumes of N = 1, 2, 3, 4 and 5 back to back with different T0, STEP, SHIFT (0 to 15),
       weights and delay sets. Raster and line edges, saturation, rounding and peak ties.
     - function, line and bank order
   * - regs
     - Reset values, field masks, CTRL reading 0, unlisted addresses, table words with bits 31:30,
       START with ABORT and ABORT alone while idle, N = 0, the W1C flags, START while busy,
       configuration and table writes while busy dropped with DROPPED set, table reads while busy,
       ABORT with a full output buffer, START with ABORT while busy, and a clean volume after each.
     - register map, engine states, accesses that meet
   * - r1_position
     - T0 = 0 with STEP = 1.0 over every position with all extra delays zero, a record whose time
       at depth 63 is 63.9375, and delays that bring every class to sample 63 exactly at depth 63.
     - R1
   * - r2_jump
     - Class delays stepping forward by 20 samples (class 6 at depth 11, as in the finding) and by
       8, 30 and 33 samples, STEP = 255.996 and 20.0, and a delay set that was never loaded. That set is
       read back over the register port, the expected words are computed in the testbench from it,
       and it is read again after the volume.
     - R2
   * - r3_outstall
     - ``vox_ready`` held low for 48 cycles when the next word is word k of column k, for every k
       from 0 to 32 (the last one the peak word), then for 1 to 23 cycles. No word lost or repeated.
     - R3
   * - reset_core
     - Core reset alone at 320 ns in mid-traffic, taking effect with A-scan words flowing, with
       ``ain_valid`` low, with ``ain_valid`` high and ``ain_ready`` low, with a voxel word offered and
       not taken, with a voxel word taken, and with a register read in flight. Register values after
       each reset, an access in the first ``clk_reg`` cycle after the reset ends, and word 0 of the
       next volume offered throughout. Then the core reset falling at each ``clk_core`` cycle from
       17 before to 17 after a table 0 write request, with the written word, word 0 of both tables
       and the whole of table 0 read back, and a sweep around writes of W5, whose value must be the
       reset value exactly when the write was acknowledged before the reset took effect.
     - resets requirement, R5, R7, R12, R13
   * - reset_reg
     - Register port reset alone at 320 ns in each ``clk_reg`` cycle of a transfer while the engine
       runs, an access raised so that the port sees it at the 3rd edge after the reset ends, with
       stale read data caught by reading another register, and the volume undisturbed. Then the
       port reset falling in each cycle from 3 before to 9 after a table write, while the host drives
       another address and data, and the delay set read back.
     - resets requirement, R12
   * - reset_both
     - Both resets together at 320 ns from a random start state (``+verilator+rand+reset+2``), reset
       values, a clean volume, both resets together in mid-volume with a register read in flight,
       and another clean volume.
     - resets requirement, R7
   * - held
     - A class time that drops at one depth, one that zigzags and one that falls over ten depths.
       HELD is set, sets again after it is cleared while the volume runs, and the output follows
       the held times. A volume whose class times never decrease leaves HELD clear.
     - held time, STATUS.HELD

How to run
----------

The signoff command builds and runs the testbench in Verilator on the RTL, with the runs listed in
``design.json``:

.. code-block:: sh

   signoff run signoff/saft.toml --only design,bench

To run it directly, for example while debugging a run, build it with the models in ``tb/models``.
These are behavioural models of the clock gate cell and of both SRAM macros (address registered
at the rising edge, data after the falling edge, outputs unknown in between), used because the
kit's SRAM models print a line for every access:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module saft_tb \
     --Mdir build/tb/obj -j 4 -o bench \
     rtl/saft_pkg.sv $(ls rtl/*.sv | grep -v saft_pkg) tb/models/*.v tb/saft_tb.sv
   build/tb/obj/bench +test=workload +period_ns=12.2

Results
-------

All twelve runs pass on the current RTL, both when the testbench is run directly and in the signoff
command's ``design`` and ``bench`` checks (14 of 14 and 16 of 16 items). The cycles are simulated
``clk_core`` cycles, and the times are the simulator's CPU time on one thread.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 12 42

   * - Run
     - Result
     - Cycles
     - Time (s)
     - Figure
   * - workload
     - pass
     - 30,554
     - 12.7
     - line_cycles 2,060
   * - slope125
     - pass
     - 20,807
     - 7.5
     - line_cycles 2,139
   * - backpressure
     - pass
     - 13,879
     - 3.3
     -
   * - small
     - pass
     - 53,879
     - 16.3
     -
   * - regs
     - pass
     - 29,935
     - 5.4
     -
   * - r1_position
     - pass
     - 21,492
     - 4.5
     -
   * - r2_jump
     - pass
     - 30,068
     - 5.8
     - 2,714 cycles a line with the jumps
   * - r3_outstall
     - pass
     - 9,787
     - 2.3
     -
   * - reset_core
     - pass
     - 45,180
     - 5.7
     -
   * - reset_reg
     - pass
     - 11,574
     - 3.4
     -
   * - reset_both
     - pass
     - 12,535
     - 3.2
     -
   * - held
     - pass
     - 12,735
     - 2.4
     -

The runs take about 73 s together, against the 40 s that keeps the gate-level and mutant checks
short. Most of the time goes into the class sum, whose combinational logic the simulator evaluates
at about 3 million instructions a cycle. The runs also pass from random and all-ones start states
with other seeds, as the gate-level check will run them.

Each check of the testbench was also seen to fail. A behavioural stand-in of the engine, written
from the specification for this purpose and not part of the project, was given one fault at a
time: START restarting a busy engine, dropped writes not setting DROPPED, ABORT keeping the output
buffer, no room kept for the peak word, an acknowledge let through during a core reset, one A-scan
word too many, the larger depth on a peak tie, and held address flops reloaded by the port reset
during a long table write. Each made the run that aims at it fail.

What is not covered
-------------------

- A STATUS flag set by the engine in the same cycle as a write of 1 clears it must stay set. A
  testbench outside the engine cannot place a write in that cycle, so this rule is not tested.
- The allowance of one more edge when a synchronizer's first stage misses a reset pin change is
  not exercised, since the pins change away from the clock edges.
- Test mode and scan shift are not simulated here. ``test_mode`` and ``scan_en`` stay at 0.
- Gate-level runs, coverage and mutants were not run for this document.
