SAFT engine verification
========================

The engine is verified by one self-checking testbench, ``tb/saft_tb.sv``, that drives only the
ports of ``saft`` and compares every voxel port word with the output of a reference model. The
model, ``model/saft_model.py``, was written from the interface specification alone, and so was the
testbench. Neither uses the RTL's package or internal signals. One rule of the register map cannot
be reached from the ports, so a small testbench of the register file alone, ``tb/saft_regs_tb.sv``,
covers it (see Register file testbench).

Reference model
---------------

The model computes, for a volume of A-scan words, the register values and both delay tables, the
exact word stream of the voxel port and the HELD flag that the volume leaves. It follows the
sections Travel time, Interpolation and sum, and Output stream of the interface specification
step by step: the held class times, the 4-bit interpolation, the weighted 26-bit sum, rounding half
up, saturation, and the peak word over the depths of the gate (register GATE) with the smaller
depth on a tie as in releases 1.0 to 1.3, or the larger one as in release 1.4 (see Release 1.4
testbench). It is plain Python 3 with the standard library.

``tests/test_model.py`` holds hand-worked checks of the model: interpolation at the ends of the
sample range, rounding of negative halves, saturation at both limits, the peak tie and the peak of
-32768, the table field layout, a held time, single voxels worked out by hand, and the depth gate
(reset value, a peak left out, one depth, depth 63, START > END, ties at both ends of the gate, the
field mask and the flag bits of the case files), the rehearsal option (see Rehearsal testbench)
and the larger-depth tie rule of release 1.4 with its ties of -32768. You run it with ``python3
tests/test_model.py`` (or with pytest), and it ends with a line such as ``31 passed, 0 failed``.

Test cases
----------

``model/make_cases.py`` writes the cases into ``tests/cases/NAME/``, one folder per run, two
folders for the rehearsal (``rehearsal`` and ``rehearsal_gate``), one for release 1.3 and six
for the larger-depth tie rule of release 1.4 (see Release 1.3 testbench and Release 1.4
testbench). Each folder holds four files that the testbench reads with ``$readmemh``. Each file
starts with a comment line that says it was generated and by what. The cases take about 2.3 MB.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Contents
   * - ``config.hex``
     - The number of volumes, then 16 words for each volume: N, T0, STEP, SHIFT, SET, W0 to W6,
       flags, the first A-scan word, the first expected word and the number of expected words.
       Flag bits are listed below.
   * - ``tables.hex``
     - 512 words, TABLE0 then TABLE1, as the host writes them. Bits 31:30 hold random filler.
   * - ``ascan.hex``
     - The A-scan words of every volume, 512 a line.
   * - ``expected.hex``
     - The voxel port words of every volume, 1056 a line.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Flag bits
     - Meaning
   * - 0
     - HELD is expected after the volume.
   * - 1
     - The testbench loads the delay set before the volume, once a run.
   * - 2
     - The delay set is never loaded. The testbench reads it back and computes the expected words.
   * - 3
     - Bits 29:16 hold the volume's GATE (START in bits 21:16, END in bits 29:24), which the
       testbench writes before the volume. When bit 3 is 0 the volume runs with GATE at its reset
       value 0x0000_3F00, so the release 1.0 cases, whose bits 31:3 are 0, keep their meaning.
   * - 4
     - The testbench does not write GATE before the volume. The gate of bits 29:16, or the reset
       value, must already be in force.
   * - 5
     - While the volume runs, the testbench writes another GATE value, which must be dropped.
   * - 6
     - The expected words follow the rehearsal (a tie keeps the larger depth). With bit 4 and
       without bit 3, GATE must hold the rehearsal's reset value 0x0000_3F01. Without bits 3 and 4
       the volume still runs with GATE at 0x0000_3F00, all 64 depths.
   * - 7
     - The expected words follow the tie rule of release 1.4, the larger depth. GATE keeps its
       reset value 0x0000_3F00. Without this bit a tie keeps the smaller depth, as in releases
       1.0 to 1.3.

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
- a voxel sink that takes words with random or scripted stalls, or raises ``vox_ready`` only for a
  word already offered, and compares each with the expected word,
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
- ``vox_valid`` does not wait for ``vox_ready``. While ``vox_valid`` is low, ``vox_ready`` must
  not matter, so the engine has to offer words as it would with ``vox_ready`` high. The run fails
  when, for 2,400 cycles in a row (the line time limit), the engine owes voxel words, offers none
  and takes no offered A-scan word while ``vox_ready`` is low. On the RTL such a stall lasts at
  most 24 cycles in any run,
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
       Then STEP = 0 with every class time at 1.3125 samples, N = 4, so that each stream reads
       one word a position and its requests reach the next position at once. Last, class times
       rising 10 to 14 samples a depth in five classes, N = 4, so that the head passes words
       whose requests still wait for a grant in the rows above and below the center.
     - R1, R2
   * - r2_jump
     - Class delays stepping forward by 20 samples (class 6 at depth 11, as in the finding) and by
       8, 12, 24, 30 and 33 samples, STEP = 255.996 and 20.0, and a delay set that was never
       loaded. That set is read back over the register port, the expected words are computed in
       the testbench from it, and it is read again after the volume. STEP = 20.0 and the stepping
       delays are then repeated with N = 4, so that every row of the aperture is in use, and a last
       volume has class times rising 10 to 14 samples a depth, whose waiting requests the head
       passes.
     - R2
   * - r3_outstall
     - ``vox_ready`` held low for 48 cycles when the next word is word k of column k, for every k
       from 0 to 32 (the last one the peak word), then for 1 to 23 cycles. No word lost or repeated.
       Then the same volume with a sink that raises ``vox_ready`` only in the cycle after it sees
       ``vox_valid`` and lowers it after each word.
     - R3, ``vox_valid`` never waits for ``vox_ready``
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
``clk_core`` cycles with seed 1, and the times are the CPU time of each run in the ``bench`` check,
taken while the machine was running other jobs.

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
     - 1.8
     - line_cycles 2,060
   * - slope125
     - pass
     - 20,807
     - 1.4
     - line_cycles 2,139
   * - backpressure
     - pass
     - 14,305
     - 0.9
     -
   * - small
     - pass
     - 53,879
     - 2.7
     -
   * - regs
     - pass
     - 29,935
     - 1.2
     -
   * - r1_position
     - pass
     - 50,384
     - 2.9
     - 3,117 cycles a line in the steep volume
   * - r2_jump
     - pass
     - 78,754
     - 3.3
     - 3,383 cycles a line with the jumps and N = 4
   * - r3_outstall
     - pass
     - 15,404
     - 0.5
     - 2,112 cycles a line with the waiting sink
   * - reset_core
     - pass
     - 45,275
     - 2.4
     -
   * - reset_reg
     - pass
     - 17,317
     - 0.7
     -
   * - reset_both
     - pass
     - 12,535
     - 0.7
     -
   * - held
     - pass
     - 12,735
     - 0.7
     -

The r3_outstall row is from ``make test-bench-1.0`` at the commit that adds the waiting sink
(9,787 cycles before it). The runs take about 19 s together, within the 40 s that keeps the
gate-level and mutant checks short. A line of the steep volumes of r1_position and r2_jump takes up to 3,400 cycles, because
there a row needs more words than the two ports of its bank deliver, so the watchdog of those two
runs allows twice the usual time a volume.

Each check of the testbench was also seen to fail. A behavioural stand-in of the engine, written
from the specification for this purpose and not part of the project, was given one fault at a
time: START restarting a busy engine, dropped writes not setting DROPPED, ABORT keeping the output
buffer, no room kept for the peak word, an acknowledge let through during a core reset, one A-scan
word too many, the larger depth on a peak tie, and held address flops reloaded by the port reset
during a long table write. Each made the run that aims at it fail.

The check that ``vox_valid`` does not wait for ``vox_ready`` is seen to fail on the RTL itself.
``make test-vox-wait-bad``, which ``make test`` also runs, copies the release 1.1 sources with the
output register loaded only while ``vox_ready`` is high (``!out_valid`` stuck at 0 in the output
buffer's pop), runs r3_outstall on that copy in the four-state simulator of ``tools/tools.mk``,
and passes only when the testbench fails with the message of the check:

.. code-block:: text

   ERROR at 165938.3 ns, core cycle 13602: vox_valid waits for vox_ready: no voxel word offered for 2400 cycles with vox_ready low, while the engine takes no A-scan word and owes word 0 of 2112
   ERROR at 536269.3 ns, core cycle 43957: watchdog: 0 of 2112 voxel words after 33744 cycles, 1024 of 1024 A-scan words taken
   the testbench failed the copy whose vox_valid waits for vox_ready, as it must

The first volume of the run, with the scripted stalls, passes on that copy, as every run did in the
mutants check. The release 1.0 testbench fails the same change in the 1.0 RTL in the same way.

Register file testbench
-----------------------

When the engine sets a STATUS flag in the same cycle as a write of 1 clears it, the flag must stay
set. The top-level testbench cannot place a register write in a chosen ``clk_core`` cycle, because
the request crosses a synchronizer, so ``tb/saft_regs_tb.sv`` drives ``saft_regs`` directly on
its core-side access port and its event inputs.

It checks DONE, DROPPED and HELD alone first: each is set by its event (``volume_done``, a write to
N while ``busy``, ``held_event``) and cleared by a write of 1. Then, for DONE and for HELD, set and
clear beforehand, it writes 1 to the flag and raises the flag's event for one cycle at each of the
first seven rising edges after the request. The edge at which the acknowledge rises is the edge
that takes the write, so the flag must read 1 afterwards exactly when the event came at that edge
or later. Last, it clears DONE while HELD is raised at each of the same edges, and HELD must stay
set. DROPPED is set only by an access, and the port serves one access at a time, so it never
meets a clear. The run fails unless at least four trials put the event on the edge of the clear,
and it prints each of them.

``make test`` runs it in the four-state simulator of ``tools/tools.mk`` with the clock gate model
of ``tb/models``, and passes on the line ``REGS UNIT PASS`` with exit status 0. ``make
test-regs-bad``, which ``make test`` also runs, builds a copy of ``saft_regs`` in ``build/unit``
whose clear wins over an event in the same cycle, and passes only when the testbench fails on it:

.. code-block:: text

   ERROR at 1471.1 ns: DONE clear before, event at edge 112, clear taken at edge 112: STATUS reads 00000000, expected 00000002
   ERROR at 3057.1 ns: DONE set before, event at edge 242, clear taken at edge 242: STATUS reads 00000000, expected 00000002
   ERROR at 4655.3 ns: HELD clear before, event at edge 373, clear taken at edge 373: STATUS reads 00000000, expected 00000008
   ERROR at 6241.3 ns: HELD set before, event at edge 503, clear taken at edge 503: STATUS reads 00000000, expected 00000008
   the register file testbench failed the copy whose clear wins, as it must

On the RTL the testbench passes, with four trials on the edge of the clear. It also builds and
passes in Verilator. The signoff command does not run it, because its own benches must drive the
top level, so it adds nothing to the coverage and mutant figures below.

Coverage, mutants and gate-level runs
-------------------------------------

The signoff command also measures which RTL lines and branches the runs reach, injects drawn
mutants into the RTL and checks that some run fails on each, and repeats every run on the
synthesized and the final netlist from three random start states and from all ones. You run each
of these checks alone, since each takes a few minutes:

.. code-block:: sh

   signoff run signoff/saft.toml --only coverage
   signoff run signoff/saft.toml --only mutants -j 6
   signoff run signoff/saft.toml --only gatesim -j 6

The first column below is the twelve runs as first written, the second the runs with the volumes
added to r1_position and r2_jump since. The coverage and mutant figures of the second column were
repeated unchanged at commit 1c75b06 by the run ``signoff_closure`` (run record Mutant closure),
which also passed the bench check with 16 of 16 items:

.. code-block:: sh

   signoff run signoff/saft.toml --only bench,coverage,mutants -j 4 --out build/signoff_closure

The gate-level figures are for the synthesized netlist of the current RTL and the final netlist
written from the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Required
     - First runs
     - Current runs
   * - coverage, lines
     - 90%
     - 98.9% (748 of 756)
     - 99.7% (747 of 749)
   * - coverage, branches
     - 90%
     - 98.6% (278 of 282)
     - 99.6% (277 of 278)
   * - mutants, all modules
     - 26 of 30
     - 28 of 30
     - 29 of 30
   * - mutants, control logic
     - 14 of 20
     - 14 of 20
     - 17 of 20
   * - gate level, synthesized netlist
     - every run passes
     - 12 of 12
     - 12 of 12
   * - gate level, final netlist
     - every run passes
     - no layout yet
     - 12 of 12

Three branches are excluded from coverage in ``signoff/saft.toml``: the ``default`` arms of the
state machines of ``saft_reg_port``, ``saft_regs`` and ``saft_sequencer``. Each state register
resets to a named state and is only ever loaded with named states, so no input reaches them. The
one branch left (``saft_stream_fetch``, line 120) is the head advancing while neither its spare
register nor the record stream holds a record. The delay generator kept one record a cycle
flowing in every run, so the head never waited for one.

The first mutants run left eight survivors, all in the stream fetch and the line banks. Four of
them hang the engine or give wrong words in cases that no run reached, and the runs now catch
them:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Mutant
     - Why no run failed
     - Caught now by
   * - Stream 10 (dx = 2, dy = -1) jumps its request pointer to the wrong word and never
       requests the needed one.
     - No class 4 time jumped while the row of dy = -1 was in use.
     - r1_position and r2_jump, where class 4 rises steeply or steps forward with that row in
       use
   * - Stream 19 (dx = -1, dy = 1) or stream 2 (dx = -1, dy = -2) keeps slot 2 busy after
       withdrawing its request, so fetch never goes idle at the end of a line.
     - Requests were withdrawn only in the center row, whose seven streams share two ports.
     - r2_jump (stream 19) and r1_position (stream 2), steep volumes
   * - Stream 26 (dx = 1, dy = 2) requests past the next position, and a word from four
       positions ahead is taken for the head's position.
     - Every class read enough words a position to fill its slots before the next position.
     - r1_position, STEP = 0 volume

Four survive, the same four in the run of commit 6f1c3d7 and in ``signoff_closure``. Each was
worked against the specification, and none changes a word at the ports or a figure that the
specification bounds. The numbers are those of the signoff command's draw.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Effect, and why no test from the specification catches it
   * - 21: stream 4 (dx = 1, dy = -2) does not free slot 3 when the head passes its word while
       bit 2 of the needed word is set.
     - The slot is freed at the next position, so the stream works with three slots for part of a
       position and the head waits more often. Lines get slower also within the throughput
       guarantee (every held class time rising at most 1.25 samples a depth): 2,089 to 2,237
       cycles in the N = 4 volume of small, 2,139 to 2,144 in slope125, and up to 2,271 in a
       search of legal delay tables (run record Mutant closure). The specification bounds a line
       only by 2,400 cycles there, and neither the engine nor this mutant came near it in any
       legal case tried (2,195 and 2,271 cycles at most).
   * - 91: bank 5 reads on port 0 whenever the row of dy = 3 requests port 0.
     - The extra read uses the address of the row that reads bank 5, or 0, and no tag waits for
       its data. Its word reaches the bank's read register no earlier than the edge at which the
       crossbar takes the word of the read before it, so the crossbar never takes it, and a fill
       write keeps its address and data. Only the power of the macro changes, and the
       specification states none.
   * - 95: stream 9 (dx = 1, dy = -1) requests nothing in the cycle after its pointer jumps
       forward.
     - The pointer jumps when the head's need passes the words already requested, which in the
       runs happened only in volumes whose class times rise by more than 1.25 samples a depth.
       Each jump then costs a cycle: the N = 4 volume of r2_jump with STEP = 20.0 goes from 3,055
       to 3,092 cycles a line. The specification states only that such volumes give the correct
       output, more slowly. Within the guarantee no line changed in 24 legal delay tables.
   * - 101: stream 25 (dx = 0, dy = 2) never moves its pointer forward to the head's need.
     - The stream then requests every word of its class at each position and drops the stale ones
       on arrival. This too acts only where the pointer would jump: the steep N = 4 volume of
       r2_jump goes from 3,383 to 3,389 cycles a line, and no line changed in 24 legal delay
       tables.

The bench holds no assertion on internal signals, such as one that every bank read is taken by a
waiting tag or that a granted word lands in its stream buffer within the 5 cycles of the
specification. The signoff command's bench may not reach inside the design, and its mutants check
runs the bench on a flattened netlist without the RTL's own assertions, so no such assertion could
catch a mutant. None of the four changes the latency of a granted request either. Only a
specification that bounds the line time more tightly than 2,400 cycles for class times below 1.25
samples a depth would catch mutant 21, and only one that bounds the line time of steeper volumes
would catch mutants 95 and 101. The interface specification gives neither.

Every run passes on both netlists from seeds 1 to 3 and from all ones (24 of 24 items). A run on
the final netlist takes seven to nine times its RTL time, 132 s for the twelve runs from one
start, and r2_jump is the longest at 29 s. An earlier layout gave each clock trunk buffer the
name of the net that it drives, which a Verilog module cannot hold, so its netlist did not build.
The layout now names the buffers apart, and the check passes.

Release 1.1 testbench
---------------------

Release 1.1 adds register GATE and the depth-gated column peak. Its testbench is
``tb/saft_tb.sv`` with ``eco/tb.patch`` applied, which ``make eco-src`` writes to
``build/eco/src/tb/`` beside the patched RTL, and ``eco/design.json`` describes that copy for the
signoff command. ``tb/saft_tb.sv`` and ``design.json`` stay as release 1.0 has them and still pass
on the 1.0 RTL.

The patch changes these parts of every run:

- Before each volume the testbench writes GATE from the case, or the reset value when flag bit 3
  is clear, and reads it back when the case gives a gate. With flag bit 4 it writes nothing and
  reads back the gate that must still be in force.
- The reset values that regs, reset_core, reset_both and gate check include GATE at
  0x0000_3F00, and the configuration read back in regs and reset_reg includes GATE.
- In regs, GATE joins the field masks (0x3F3F), the writes to unlisted addresses and the writes
  dropped while busy. The unlisted addresses are 0x20F, 0x210, GATE's address with one of bits 4
  to 8 changed (0x21E, 0x22E, 0x24E, 0x28E, 0x30E), 0x2A5, 0x300 and 0x3FF. Each must read 0 and
  leave every register unchanged.
- The run small also plays the held case after its own volumes. The signoff command takes twelve
  runs at most, so the 1.1 list drops ``+test=held`` to make room for gate. ``+test=held`` still
  runs alone.

The new run, gate, plays the case ``tests/cases/gate`` in this order:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Volume
     - GATE (START to END)
     - What it checks
   * - 0
     - reset value, never written
     - GATE reads 0x0000_3F00 after reset and the peak covers all 64 depths, so every word equals
       release 1.0's. Then GATE is written with 0xFFFF_FFFF, 0xA5A5_5A5A, 0x5A5A_A5A5,
       0x0000_C0C0 and 0, and reads back each masked with 0x3F3F, with N, W6 and STATUS unchanged.
   * - 1
     - 12 to 54, N = 2
     - A-scans with a front-surface echo, three point reflectors and a back-wall echo. The true
       peak of a column lies before the gate in 47 columns and after it in 17.
   * - 2
     - 37 to 37
     - A gate of one depth. Every peak word holds depth 37.
   * - 3
     - 63 to 63
     - The last depth alone.
   * - 4
     - 33 to 32
     - START > END. Every peak word is 0, and the voxel words are unchanged.
   * - 5
     - 10 to 40
     - Ties. Only class 0 is weighted, with T0 = 0, STEP = 1.0 and no extra delay, so Q(z) is
       16 S(z) and each column is set sample by sample: constant columns, equal magnitudes of
       either sign inside the gate, ties at START and END, END alone, and larger magnitudes at
       depths 9 and 41. The smallest depth in the gate must win.
   * - 6
     - 5 to 58
     - A write of 0x0000_003F (START 63, END 0) after a quarter of the line. STATUS reads BUSY
       and DROPPED, GATE still reads 0x0000_3A05, the peaks follow the old gate to the end, and
       STATUS reads DONE and DROPPED after the last word.
   * - 7
     - 5 to 58, not written
     - The old gate is still in force for the next volume.
   * - 0 again
     - 10 to 20, then a core reset
     - GATE reads 0x0000_3F00 after the core reset, and volume 0 gives release 1.0's words again.

You run the 1.1 checks on the patched copy with a copy of ``signoff/saft.toml`` in ``build/``
whose ``design`` key names ``eco/design.json``:

.. code-block:: sh

   make eco-src
   sed 's#^design = .*#design = "eco/design.json"#' signoff/saft.toml > build/saft_eco.toml
   signoff run build/saft_eco.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/verif

These figures are from that command at the commit that adds this section, with the RTL patch of
the depth gate applied, and from the same checks of ``signoff/saft.toml`` on the 1.0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.1 bench on the patched RTL
     - Release 1.0 bench on the 1.0 RTL
   * - design
     - 14 of 14
     - 14 of 14
   * - bench
     - 16 of 16, 12 runs in 15.3 s
     - 16 of 16, 12 runs
   * - coverage, lines
     - 99.7% (755 of 757)
     - not run
   * - coverage, branches
     - 99.6% (282 of 283)
     - not run
   * - mutants, all modules
     - 29 of 30
     - not run
   * - mutants, control logic
     - 17 of 20
     - not run

The gate run takes 44,010 ``clk_core`` cycles and 1.5 s, and small with the held volumes 66,712
cycles and 2.5 s. The line not reached is the same as in release 1.0 (``saft_stream_fetch``, line
120, and the line after it). The four survivors are mutants 21, 91, 95 and 101 of the list
above, in the stream fetch and the line banks. No mutant of this draw falls in the new logic, so
the gate run was also checked against copies of the patched RTL with one fault each, kept in
``build/`` only. The gate run fails on each of them:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Fault
     - gate
     - regs
   * - The peak ignores END
     - fails
     - passes
   * - The peak ignores START
     - fails (volume 4 only)
     - passes
   * - START or END excluded from the gate
     - fails
     - fails for START
   * - The larger depth wins a tie
     - fails
     - passes
   * - The peak restarts at depth 0 instead of START
     - fails
     - passes
   * - An empty gate keeps a magnitude, or is not seen as empty
     - fails
     - passes
   * - END resets to 0, or START to 1
     - fails
     - fails
   * - The GATE clock gate opens only for writes, not in reset
     - fails
     - fails
   * - A write of GATE while busy takes effect
     - fails
     - fails
   * - A write of GATE while busy does not set DROPPED
     - fails
     - passes
   * - GATE reads back without the two zero bits between its fields
     - fails
     - fails
   * - Bit 5 of END taken from bit 14 of the write
     - fails
     - fails

Two other draws of the mutants check (``--seed 2`` and ``--seed 3``, same command) held no
mutant in the new logic either. They gave 26 of 30 and 17 of 20 (pass), and 25 of 30 and 19 of
20 (fail, one short of 26), with their survivors in the stream fetch, the clock gate of a crossbar
register, the read data gate of the register port and the CTRL write strobe. Those survivors have
not been worked through yet.

A peak that ignores START differs only when the gate is empty, because the peak restarts at
START in any case. The 1.1 testbench also fails on the 1.0 RTL in the runs that read GATE:
regs, reset_core, reset_reg, reset_both and gate (11 of 16 items of the bench check). The other
seven runs pass there, since a write of 0x0000_3F00 to 0x20E has no effect on release 1.0.

What is not covered
-------------------

- In releases 1.0 to 1.2 a STATUS flag set by the engine in the same cycle as a write of 1 clears
  it is tested on the register file alone, not through the ports of the engine. The signoff
  command's coverage and mutants checks do not run that testbench. Release 1.3 checks it for
  STALL through the ports (see Release 1.3 testbench).
- The allowance of one more edge when a synchronizer's first stage misses a reset pin change is
  not exercised, since the pins change away from the clock edges.
- Test mode and scan shift are not simulated by this testbench. ``test_mode`` and ``scan_en``
  stay at 0. The scan-shift simulation (``make scan-shift``) flushes every chain of the stitched
  netlist instead, and the four-state reset simulation (``make reset-sim``) checks that no control
  output or SRAM control pin is unknown after both resets, on the RTL and the synthesized netlist.
- Logic that only changes how fast words are fetched is checked only through the line times of
  workload and slope125 against 2,400 cycles, which they stay well below. Three of the four
  surviving mutants are of this kind, and the fourth adds a read that no output uses (see above).
- The rows of dy = -3 and dy = 3 hold one stream each, whose request is granted in the cycle
  after it is made, so the withdrawal of a request that turned stale never acts there.
- The head never waits for a record from the delay generator, so that branch of the stream fetch
  is not reached.

Mutants in the release 1.1 logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The default draw of the sign-off run puts no mutant in the logic that release 1.1 adds. A second
draw is therefore held to the register file and the output unit by
``signoff/saft_mutants_focus.toml``, which includes the release 1.1 configuration
``signoff/saft_1_1.toml`` and lists every other module under ``[[mutants.keep]]``. Modules
instantiated only inside a kept one (streams, arbiters, crossbar and SRAM wrappers) are kept with it
and need no entry. The top module is not kept, so mutants of its port connections are drawn too.
You run the draw with ``make mutants-focus``, which ``make test`` also runs, since it takes about
two minutes:

.. code-block:: sh

   signoff run signoff/saft_mutants_focus.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mutants_focus

The draw was first made in run ``eco_1_1``, on a scratch copy of the configuration, and then at the
commit that adds the configuration, with the waiting sink of r3_outstall in the testbench. Both
drew the same 51 mutants, 30 over all modules and 20 in control logic plus one that replaced a
mutant proved equivalent (``state[1]`` stuck at 0 in the acknowledge of the register file), and
only mutant 103 changed its verdict. Three lie in the new logic and are caught in both: ``offset ==
ADDR_GATE`` inverted in the GATE write strobe, drawn twice, and ``gate_empty`` stuck at 1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Draw
     - Required
     - ``eco_1_1``
     - ``make mutants-focus``
   * - all modules
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - control logic
     - 14 of 20
     - 19 of 20
     - 20 of 20
   * - mutants check
     - pass
     - failed on five ``[[mutants.keep]]`` entries for modules that have no instance outside a
       kept module
     - pass, 12 of 12 items

The four survivors of ``make mutants-focus`` all lie in 1.0 logic and are weaknesses of the
testbench:

- ``iv_valid`` stuck at 1 at the last interpolator, and ``scan_en`` stuck at 0 at the test pin of
  two clock gates, change nothing in function mode.
- ``!rst`` stuck at 1 in ``accept`` of the register file lets an access start in the cycle in
  which the core reset acts. The reset branches win over every register that it would load, so
  only holding flops without reset change, which no port reads during reset.

A fifth survived in run ``eco_1_1``: ``!out_valid`` stuck at 0 in the output buffer's pop makes
``vox_valid`` wait for ``vox_ready`` while the output register is empty. Words and their order stay
the same, so no run failed then, but a consumer that waits for ``vox_valid`` before raising
``vox_ready`` would hang. The interface document now states that ``vox_valid`` never waits for
``vox_ready``, and the waiting sink of r3_outstall catches this mutant in ``make mutants-focus``
(mutant 103), as it fails the same change in ``make test-vox-wait-bad``.

Rehearsal testbench
-------------------

The rehearsal of the metal-only ECO is not a release. Its RTL is the 1.1 RTL with
``eco/rehearsal/rtl.patch`` applied on top, which makes three changes:

- a peak tie keeps the largest depth instead of the smallest, so a column whose magnitudes in the
  gate are all equal (all zero, for example) gives depth END,
- GATE resets to 0x0000_3F01 (START 1, END 63), so the reset value leaves out depth 0,
- STATUS bit 4, STALL, is set in every ``clk_core`` cycle in which ``vox_valid`` is high and
  ``vox_ready`` low, cleared by writing 1 like the other flags, and cleared by the core reset.

Its testbench is written from these three statements and the interface document, not from the
patch. It is ``tb/saft_tb.sv`` with ``eco/tb.patch`` and then ``eco/rehearsal/tb.patch`` applied,
and ``eco/rehearsal/design.json`` describes it with the RTL in ``build/metal/src``, where the
metal-only ECO's make fragment lays the patched copy.

The model runs the rehearsal with ``run_volume(..., rehearsal=True)``, which passes
``larger_depth`` to ``peak``, and ``gate_reset(True)`` gives its reset value. Without the option
every result is as before, and the cases of releases 1.0 and 1.1 are written unchanged. Flag bit 6
marks a volume of the rehearsal, so ``python3 model/saft_model.py tests/cases/*/`` checks the
rehearsal's cases by its rule and every other case by the release's. ``model/make_cases.py``
writes two cases for it:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Contents
   * - ``rehearsal_gate``
     - The gate case from the same seed, with the expected words of the rehearsal. Volume 0 runs at
       the rehearsal's reset value, and the tie volume now gives END or the last of the tied depths
       in every column.
   * - ``rehearsal``
     - Volume 0 at the reset value, never written, with the largest magnitude of every column at
       depth 0 and ties behind it (constant columns, depths 1 and 63, three random depths), and
       eight columns whose peak lies at depth 1 alone. Volume 1 with GATE at 0 to 63 and depth 0
       tied to later depths. Volume 2, N = 4 with random data, for the stall trials.

The rehearsal's bench patch changes these parts of every run:

- A monitor records each ``clk_core`` edge at which ``vox_valid`` is high and ``vox_ready`` low,
  and forgets them when the core reset acts. Every STATUS read that expects an exact value then
  expects STALL exactly when such an edge came since the last write of 1 to bit 4. A volume with
  ``vox_ready`` high throughout must therefore end with STALL clear, and one with stalls with it set.
- The testbench clears STALL with the other flags after each volume.
- GATE reads 0x0000_3F01 after every reset, and a case volume without a gate of its own is run
  with GATE written to 0x0000_3F00.
- The expected words that the testbench computes for a delay set that was never loaded (r2_jump)
  keep the larger depth on a tie.
- The run gate plays ``rehearsal_gate``, and the new run rehearsal plays ``rehearsal``.

The signoff command takes twelve runs, so the rehearsal's list leaves out small and r1_position,
whose expected words hold ties that the rehearsal changes (102 and 129 of their peak words). The
stream fetch that they aim at is the same in the rehearsal.

The run rehearsal checks these in order:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - What it checks
   * - after reset
     - GATE reads 0x0000_3F01 and STATUS 0.
   * - idle stall
     - ``vox_ready`` held low for 400 cycles with no word offered. STATUS reads 0 during it.
   * - volumes 0 and 1
     - The peaks of the reset value and of the ties, with ``vox_ready`` high. STATUS reads DONE
       alone after each.
   * - one-cycle stall
     - In volume 2, after 300 words with STATUS at BUSY, ``vox_ready`` is lowered for one cycle
       every five until that cycle meets an offered word. STATUS then reads BUSY and STALL.
   * - writes
     - Writes of 0 and of every bit but bit 4 leave STALL set, and a write of bit 4 clears it.
   * - clear during a stall
     - With ``vox_ready`` low and a word offered in every cycle, a write of 1 to STALL leaves it
       set, since the flag is set in the cycle of the clear too.
   * - stall ends around a clear
     - 33 trials (offsets -4 to 28). Each holds ``vox_ready`` low for at least 40 cycles and writes 1 to STALL, with
       the stall's last edge moved one ``clk_core`` cycle further from the request each time. STALL
       must read 0 when the stall ended before the request rose and 1 when it lasted past the
       acknowledge, and change from 0 to 1 exactly once over the trials.
   * - end of volume 2
     - STALL cleared once more, and STATUS reads DONE alone after the last word.

At the ports the trials cannot tell which of set and clear wins when both fall in one cycle,
because the clear's cycle is not seen there, and either rule gives one change from 0 to 1, a
cycle apart. For DONE and HELD the register file testbench checks that rule, and for STALL it is
not checked.

You run the rehearsal's bench with a scratch configuration whose ``design`` key names
``eco/rehearsal/design.json``, once the patched copy is in ``build/metal/src`` (the metal-only
ECO's ``make metal-src``, or ``cp -r rtl tb build/metal/src`` followed by ``patch -p1`` with
``eco/*.patch`` and then ``eco/rehearsal/*.patch``):

.. code-block:: sh

   sed 's#^design = .*#design = "eco/rehearsal/design.json"#' signoff/saft_1_1.toml > build/saft_rehearsal.toml
   signoff run build/saft_rehearsal.toml --only lock,design,bench -j 4 --out build/signoff/rehearsal

At the commit that adds the rehearsal's bench, on ``eco/rehearsal/rtl.patch`` as merged, it gave:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check or run
     - Result
   * - design
     - 14 of 14
   * - bench
     - 16 of 16, twelve runs in 11.8 s of simulation
   * - rehearsal
     - pass, 26,154 cycles, 33 of 33 trials, STALL cleared for stalls ending up to offset 3 and
       set from offset 4
   * - gate on ``rehearsal_gate``
     - pass, 44,010 cycles

The same bench fails on the 1.1 RTL, run directly in the four-state simulator: rehearsal and
gate on GATE's reset value (0x0000_3F00 read, 0x0000_3F01 expected) and on the peak words of the
ties, and r3_outstall and backpressure on STATUS, which reads DONE without STALL after volumes
with stalls. Held passes there, since no tie, reset value or stall enters it. The coverage and
mutants checks were not run on the rehearsal.

Release 1.3 testbench
---------------------

Release 1.3 adds STATUS bit 4 (STALL), which records every ``clk_core`` edge at which a voxel
word was offered and not taken. A second change, the larger depth on a peak tie, was asked for
with it but is not built (the plan, section "Release 1.3"), and its bench is kept for the release
that builds it. The RTL of release 1.3 is the 1.1 RTL with ``eco/release_1_3/stall.patch``
applied, and its testbench is ``tb/saft_tb.sv`` with ``eco/tb.patch`` and then
``eco/release_1_3/tb.patch``. ``make metal-src`` writes both to ``build/metal/src``, and
``eco/release_1_3/design.json`` describes that copy for ``signoff/saft_1_3.toml``, and ``make
test-bench-1.3`` runs its design and bench checks. At release 1.3 the tie rule's sources added
``eco/peak_tie/rtl.patch`` and ``eco/peak_tie/tb.patch`` on top, in ``build/peak_tie/src``, and
``make test-tie`` ran its gate and peak_ties runs there. Both patches are now release 1.4's (see
Release 1.4 testbench). The testbench was written from the interface specification, not from the
patches.

``eco/release_1_3/design.json`` lists the twelve runs of release 1.2. The signoff command takes
twelve at most, so the STALL checks run at the end of regs. You can run them alone with
``+test=stall``. On the tie rule's sources gate also plays the tie cases, which
``+test=peak_ties`` runs alone.

Model and cases
~~~~~~~~~~~~~~~

Flag bit 7 of a case volume selects the larger-depth tie rule in the model
(``run_volume(..., larger_depth=True)``). Every release 1.2 and rehearsal case checks as before.
STALL depends on the timing of ``vox_ready``, so the model leaves it to the testbench, as it
leaves every STATUS flag but HELD. ``model/make_cases.py`` counts for every release 1.2 case the
peak words that the new rule changes. Only small (102 words), r1_position (129) and gate (28)
have such words, and the generator stops if another case gains one. The tie rule's bench plays
copies of these three with their own expected words and every other case as it is.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Contents
   * - ``peak_ties``
     - Class 0 alone with W0 = 16, so Q(z) = 256 S(z) and a sample of -128 gives -32768 exactly.
       Volume 0 (N = 2, gate 0 to 63) holds, in turn, three to five equal magnitudes of either
       sign, two to four depths of -32768 beside 32512, constant columns, silent columns, ties
       with depth 0, adjacent ties, ties at depths 62 and 63, and single peaks. Volume 1 has
       W0 = 255, where positive voxels tie at 0x7FFF, -32768 wins over them and ties with
       itself, and ±32640 tie below saturation. 56 of the 64 peaks of volume 0 move to a larger
       depth.
   * - ``peak_tie_edges``
     - Gates 10 to 40, 0 to 63, 0 to 1, 62 to 63 and 37 to 37, each with ties at START and END,
       at START alone and at END alone with equal magnitudes just outside, -32768 at both ends
       and just outside them, constant and silent columns, and larger magnitudes just outside.
       A last volume has an empty gate (41 to 40) over the same kinds of columns, and every peak
       word must be 0.
   * - ``stall``
     - Random data, N = 3, for the STALL checks, with the 1.2 tie rule.
   * - ``small_tie``, ``r1_position_tie``, ``gate_tie``
     - The release 1.2 cases from the same seeds, with the tie rule's expected words.

STALL in every run
~~~~~~~~~~~~~~~~~~

The testbench records each ``clk_core`` edge with ``vox_valid`` high and ``vox_ready`` low, and
every STATUS read expects STALL from them. The flag must read 1 after a stall edge that came
before the read's request, unless a write of 1 to bit 4 came between. It must read 0 when no
stall edge came since such a write, or since the core reset. The clear's own cycle is not seen at
the ports, so a stall edge while a write of 1 is in flight leaves the flag open until the next
read, which then settles it. A volume with ``vox_ready`` high throughout must therefore end with
STALL clear, and one with stalls with it set. The testbench clears STALL with the other flags
after each volume, and its reads drive ones on ``reg_wdata``, so a read taken as a write clears
flags and fails.

The stall checks
~~~~~~~~~~~~~~~~

The run regs, or stall alone, plays these steps after the register checks of release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - What it checks
   * - no word offered
     - ``vox_ready`` held low for 400 cycles while idle. STATUS reads 0 during it.
   * - ``vox_ready`` high
     - 300 words of the volume with no stall edge. STATUS reads BUSY alone.
   * - one stall edge
     - ``vox_ready`` lowered for one cycle every five until one edge meets an offered word.
       STATUS reads BUSY and STALL.
   * - writes that keep it
     - Writes of 0 and of every STATUS bit but bit 4 to STATUS, N written while busy (DROPPED
       set, N unchanged), DROPPED cleared, START while busy, and a register port reset.
       STALL stays set after each.
   * - write of 1
     - A write of 1 to bit 4 with ``vox_ready`` high clears it.
   * - clear in a stall
     - A write of 1 while every cycle is a stall leaves it set.
   * - placing the access
     - Reads of STATUS, each after a clear and at one phase of ``clk_reg`` against ``clk_core``,
       with a stall from a later edge after the request on. A read sees the stall only if its
       first edge comes before the edge at which the access is made, so the reads find that edge.
   * - clear at that edge
     - Writes of 1 at the same phase, with the stall ending two edges before to two edges after
       that edge. STALL must read 0 when the stall ended before it and 1 from that edge on, and an
       assertion checks that the stall is there at the edge itself.
   * - last word held
     - The last word of the volume is offered and not taken for 50 cycles. STATUS reads BUSY and
       STALL, then DONE and STALL once it is taken.
   * - START alone
     - The volume again with no register access from START until 200 cycles after its last word.
       The engine takes no A-scan word past the volume.
   * - core reset
     - A core reset taking effect during a stall. STATUS reads 0 afterwards, and every register
       its reset value.

The specification states that a read returns the flags as they stand at the start of its cycle,
and that register accesses raised at one clock phase are made equally many ``clk_core`` cycles
after the request, whatever their address and direction. The two steps that place the clear rest
on these two rules. The run waits up to 200 ``clk_reg`` cycles for a clock edge at the chosen
phase, and fails when it finds none, and also when two of its accesses take different numbers of
``clk_reg`` edges to their acknowledge. At 12.2 ns the phase repeats every 61 ``clk_reg``
cycles.

Results
~~~~~~~

These figures are from ``make test THREADS=4`` at commit 36bbaf1, with release 1.3 carrying
STALL alone, which ended with status 0 (run ``test_1_3``). The STALL figures are from the regs run
of its bench check. The release build of commit f837430 (run ``release_1_3``), whose bench patch
differs from 36bbaf1 only in the in-bench peak of a never-loaded delay set, gave the same bench,
coverage and mutant figures in its sign-off, and gatesim 24 of 24.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.3 (``make test-bench``)
     - Release 1.2 and 1.0 benches
   * - design
     - 14 of 14
     - 14 of 14 each
   * - bench
     - 16 of 16
     - 16 of 16 each
   * - coverage, lines
     - 99.7% (757 of 759)
     - not run
   * - coverage, branches
     - 99.6% (282 of 283)
     - not run
   * - mutants, all modules
     - 29 of 30
     - not run
   * - mutants, control logic
     - 17 of 20
     - not run

The lines not reached are those of release 1.0 (``saft_stream_fetch``, line 120 and the line
after it). The four survivors of the full draw are those of release 1.2 (mutants 21, 91, 95 and
101). The draw put one mutant into the STALL logic, ``!vox_ready`` stuck at 0 in the stall event
(mutant 16), which backpressure caught. The tie rule's runs (``make test-tie``) passed gate and
peak_ties on its own sources in the same make run.

A first run of these checks, at commit e422b3e with the tie rule still in release 1.3, gave
the same figures, caught ``magnitude >= peak_magnitude`` stuck at 0 (mutant 97), and took 29.5 s of
simulation for the twelve runs. Against the 1.2 bench regs grows from 30,440 to 54,711 cycles
with the STALL checks.

In the regs run the reads saw stalls from edges 3 and 5 after the request, and not one from edge
6, so a STATUS access requested 6.60 ns after a ``clk_core`` edge is made at edge 6, and its
acknowledge comes 5 ``clk_reg`` edges after the request. The writes of 1 then left STALL as
follows:

.. list-table::
   :header-rows: 1

   * - Last edge of the stall
     - 4
     - 5
     - 6 (the clear's edge)
     - 7
     - 8
   * - STALL after the write
     - 0
     - 0
     - 1
     - 1
     - 1

Faulty copies
~~~~~~~~~~~~~

``make test-tie-bad`` and ``make test-stall-clear-bad``, which ``make test`` runs, copy the tie
rule's RTL and the 1.3 RTL with one fault, run the bench on it in the four-state simulator of
``tools/tools.mk``, and pass only when it fails with the message of the check:

.. code-block:: text

   ERROR at 59176.1 ns, core cycle 4851: voxel word 32 (line 0, column 0, peak word): expected 003a7c00, seen 000d7c00
   the testbench failed the copy whose peak tie keeps the smaller depth, as it must
   ERROR at 98507.3 ns, core cycle 8074: a stall at edge 6, the edge of its clear, was lost: STALL reads 0
   the testbench failed the copy whose clear of STALL wins over a stall in its cycle, as it must

In the second copy the reads still place the access at edge 6, and only the write whose stall
ends at edge 6 differs. Copies with one other fault each were kept in ``build/`` only and run the
same way. The bench failed on every one:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Fault
     - Run
     - Result
   * - STALL set by ``vox_valid`` alone
     - stall
     - fails
   * - STALL set by ``vox_ready`` low alone
     - stall
     - fails
   * - STALL cleared by bit 3, or by any write of STATUS
     - stall
     - fails
   * - STALL without reset
     - stall
     - fails
   * - STALL not sticky
     - stall
     - fails
   * - STALL not read back, or read in bit 5
     - stall
     - fails
   * - a tie after END taken
     - peak_ties
     - fails
   * - a tie taken from depth 0 up to END, even before START
     - peak_ties
     - fails on the empty gate
   * - the peak compare back to ``>``
     - gate
     - fails
   * - the output idle while its register holds a word
     - stall
     - fails on the last word held
   * - a read of STATUS taken as a write
     - regs
     - fails
   * - CTRL decoded without an access
     - stall
     - fails on START alone

These copies were run at commit e422b3e, when release 1.3 still held the tie rule; the tie faults
now apply to the tie rule's sources. A tie taken before START changes nothing while the gate
holds a depth, because the peak restarts at START. It shows only in the empty gate of
``peak_tie_edges``. The bench with the tie rule also failed on the 1.1 RTL, run directly in the
four-state simulator: regs on STALL, gate and small on the peak words of the ties, and
backpressure on STATUS after a volume with stalls. Workload passed there, since it has neither.

Mutants in the release 1.3 logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/saft_mutants_1_3.toml`` includes ``signoff/saft.toml`` and keeps every module but the
register file, the output unit and the top, which hold the new logic, as
``signoff/saft_mutants_focus.toml`` does for release 1.1. That file still includes
``signoff/saft_1_1.toml`` and draws on the 1.1 sources. You run the new draw with ``make
mutants-focus-1.3``, which ``make test`` also runs.

In run ``test_1_3`` it caught 26 of 30 over all modules and 20 of 20 in control logic (pass). No
mutant of this draw falls in the STALL logic, which the full draw (mutant 16) and the faulty
copies above cover. The four survivors are those of ``make mutants-focus`` and have the reasons
given in Mutants in the release 1.1 logic: ``iv_valid`` stuck at 1 at the last interpolator and
``scan_en`` stuck at 0 at two clock gates change nothing in function mode, and ``!rst`` stuck at 1
in ``accept`` of the register file changes only flops that no port reads during reset. At commit
e422b3e, with the tie rule in release 1.3, the draw put two mutants into the new compare
(mutants 91 and 98), and both were caught.

Two more draws with ``--seed 2`` and ``--seed 3`` were run on the bench of commit c2e82a8. Seed 2
gave 29 of 30 and 20 of 20, with ``!sv_z[0]`` stuck at 1 in the enable of the output's low-half
clock gate left, which only loads that register at odd depths too, where its value is not used.
Seed 3 gave 23 of 30 and 19 of 20 (fail). Three of its survivors, a read of STATUS taken as a
write, the output idle while its register holds a word, and CTRL decoded without an access, are
caught by the reads with ones on ``reg_wdata`` and by the steps last word held and START alone,
which commit e422b3e adds. The same draw there gave 26 of 30 and 19 of 20 (pass). The other
survivors were worked against the specification without a test that could catch them:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Survivor of seed 3
     - Reason
   * - ``table_access`` inverted at the enable of the table request register's clock gate
     - The register then loads in every cycle but that of the table access, from address and data
       that the held request has kept stable for cycles before it, so it holds the same values.
   * - ``!access_write`` stuck at 1 in the read data load
     - Read data is also loaded on writes, and the port defines ``reg_rdata`` only after a read.
   * - ``!sum_busy`` stuck at 1 in the output idle
     - No run failed. The last column's peak word stays pending until its last voxel has left
       the class sum, so the output is not idle before. This was not proved.
   * - ``clear`` stuck at 0 at the interpolator of stream 24
     - No run failed. Its valid flag drains with the pipeline after an ABORT. This was not proved.
   * - the reset value of the table enable inverted
     - The table macro repeats its last access during reset, with the address and data that its
       request register holds, so no word changes.

What is not covered in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The exact cycle of a clear rests on the two timing rules above, at the one clock phase that
  the run picks and at 12.2 ns. A design that met the set-wins rule but made reads and writes at
  different cycles would fail the run, not pass it.
- In this section's runs the gate-level check and the layout checks were not run. The release run
  ``release_1_4`` (a clean build at commit d35336c) ran them: bench 16 of 16, gatesim 24 of 24
  on the synthesized and the final netlists, coverage 99.7% and 99.6%, and mutants 29 of 30 and
  17 of 20, the same figures as ``make test-bench``.
- r2_jump fails in the four-state simulator on the 1.1 and 1.3 RTL alike, because the delay set
  that is never loaded reads as unknown there. The signoff command runs it in Verilator, where it
  passes.

Release 1.4 testbench
---------------------

Release 1.4 keeps the largest depth on a peak tie, also when two voxels of -32768 tie at the
magnitude 0x8000 (the interface specification, section Output stream). Its RTL is the 1.3 RTL
with ``eco/release_1_4/rtl.patch``, which turns the peak compare of the output unit from ``>`` to
``>=``. Its testbench is the 1.3 testbench with ``eco/release_1_4/tb.patch``, the bench patch
kept for the tie rule at release 1.3 with the full-scale case added. ``make metal-1.4-src``
writes both to ``build/metal_1_4/src``, and ``eco/release_1_4/design.json`` describes that copy
for ``signoff/saft.toml``.

As at release 1.3, small, r1_position and gate play ``small_tie``, ``r1_position_tie`` and
``gate_tie``, and the expected words of the delay set that is never loaded (r2_jump) keep the
larger depth. Gate then plays ``peak_ties``, ``peak_tie_edges`` and ``peak_tie_full_scale``. The
signoff command takes twelve runs at most and the list of release 1.3 already has twelve, so the
tie cases run inside gate and not as runs of their own. The bench check plays them on the RTL,
and the gate-level check on both netlists. ``+test=peak_ties`` and ``+test=peak_tie_full_scale``
run them alone. The error line of a wrong peak word names the depth and magnitude seen and
expected, and says when a tie kept the smaller depth.

Model and cases
~~~~~~~~~~~~~~~

Flag bit 7 marks a volume of release 1.4. Volumes without it keep the smaller depth, so the 1.3
cases and the 1.3 bench stay as they were, and ``make test-bench-1.3`` still runs them on the 1.3
sources. ``model/make_cases.py`` adds one case, and every other case file is written again
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Contents
   * - ``peak_tie_full_scale``
     - Five volumes of one line, with class 0 alone and no extra delay. At W0 = 16 a sample of
       -128 gives -32768 exactly, and no other sample gives more than 32512. At W0 = 255 every
       sample of -9 or less saturates to -32768 and every sample of 9 or more to 32767. The
       gates are 10 to 40, 0 to 63 and 0 to 1 at W0 = 16, and 1 to 62 and 63 to 63 at W0 = 255.
       Each volume holds eight kinds of column, with -32768 at START, inside and at END, at
       START and inside, twice inside, at START alone, inside and at END, at END alone, at START
       and END, and at every depth. Equal voxels just outside the gate and 32512 or 32767 in it
       stand beside them. The column before a START tie ends with a peak of 0x8000. Every peak
       word reads 0x8000, and in the wider gates 20 of the 32 peaks lie at END, 8 inside and 4
       at START.

``tests/test_model.py`` adds three tests: ties of -32768 at START, inside and at END under
several gates, against the 1.3 rule, -32768 from saturation beside 32767 and 32640, and the case
``peak_tie_full_scale``, whose peaks must all read 0x8000 and fall at START, inside and at END.

Faulty copies
~~~~~~~~~~~~~

``make test-tie-bad`` and ``make test-tie-full-scale-bad`` copy the 1.4 output unit with one fault
and run the bench on it in the four-state simulator. They pass only when it fails with the message
of a tie that kept the smaller depth. The first copy has the 1.3 compare ``>``. The second loads
the peak on ``magnitude >= peak_magnitude`` except when both the magnitude and the peak are
0x8000, where it keeps the old peak, and runs ``+test=peak_tie_full_scale``:

.. code-block:: text

   ERROR at 59176.1 ns, core cycle 4851: voxel word 32 (line 0, column 0, peak word): expected 003a7c00, seen 000d7c00, depth 13 and magnitude 7c00 where depth 58 and magnitude 7c00 are expected: a tie kept the smaller depth
   the testbench failed the copy whose peak tie keeps the smaller depth, as it must
   ERROR at 52880.9 ns, core cycle 4335: voxel word 32 (line 0, column 0, peak word): expected 00288000, seen 000a8000, depth 10 and magnitude 8000 where depth 40 and magnitude 8000 are expected: a tie kept the smaller depth
   the testbench failed the copy whose tie of two magnitudes of 0x8000 keeps the old peak, as it must

On the second copy the run fails in each of the first twelve columns in which a voxel of -32768
follows another in the gate, and stops there. It passes the columns with one voxel of -32768 in
the gate, at START or at END. At START the peak loads whatever the compare gives, so the column
before, which ends with a peak of 0x8000, does not matter there.

Mutants in the release 1.4 logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/saft_mutants_1_4.toml`` includes ``signoff/saft_1_4.toml`` and holds the draw to the
register file, the output unit and the top, as for release 1.3. You run it with ``make
mutants-focus-1.4``. It caught 26 of 30 over all modules, with one more proved equivalent and
replaced, and 20 of 20 in control logic (pass). Two mutants fall in the changed update of the
peak, ``magnitude >= peak_magnitude`` stuck at 0 and ``in_gate`` stuck at 0, and both are caught.
No drawn mutant turns ``>=`` back into ``>``, which ``make test-tie-bad`` covers. The four
survivors change nothing that the specification states:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Survivor
     - Reason
   * - ``iv_valid`` stuck at 1 at interpolator 27
     - The interpolator then loads in every cycle, and its result is right in every cycle whose
       sum is used, since the class sum takes the valid flag of the stream fetch.
   * - ``scan_en`` stuck at 0 at the clock gates of STEP and of output buffer entry 2
     - ``scan_en`` is 0 in function. The scan-shift simulation covers the clock gates in shift.
   * - ``!rst`` stuck at 1 in ``accept`` of the register file
     - As at release 1.1, only holding flops without reset change, and no port reads them
       during reset.

A tighter draw, of the output unit and the top alone, was tried first. It caught 25 of 30 and 20
of 20 (fail, one short of 26), with one mutant in the compare, caught. Besides ``iv_valid`` and
two ``scan_en`` mutants it left the clock of output buffer entry 12 inverted, which loads the entry
half a cycle early, and ``rst`` stuck at 0 at interpolator 9. The credit check never lets a word
be pushed into the entry that is read in the same cycle, and the valid flag of the interpolator
reloads from its input, which is low in reset, in every cycle. Neither was proved. No test from
the specification could catch these five, so the configuration keeps the scope of release 1.3.

Results
~~~~~~~

These figures are from ``make test THREADS=4`` and from each target run alone, on the sources
of this section, which agreed. The times are wall-clock times of the runs alone at 4 threads,
while layout jobs ran beside them, and vary with that load.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Target
     - Result
     - Time
   * - ``make test-model``
     - 31 passed, every case agrees with the model
     - 6 s
   * - ``make test-bench``
     - design 14 of 14, bench 16 of 16, coverage 99.7% of lines (757 of 759) and 99.6% of
       branches (282 of 283), mutants 29 of 30 and 17 of 20 (pass)
     - 7.2 min
   * - ``make test-bench-1.3``
     - design 14 of 14, bench 16 of 16 (pass)
     - 1.2 min
   * - ``make mutants-focus-1.4``
     - 26 of 30 and 20 of 20 (pass)
     - 3.2 min
   * - ``make mutants-focus-1.3``
     - 26 of 30 and 20 of 20 on the 1.3 sources (pass), the same survivors
     - 5.4 min, in ``make test``
   * - ``make test-tie``
     - gate passes in the four-state simulator, 22 volumes in 95,305 cycles
     - 3 s
   * - ``make test-tie-bad``
     - the bench fails the copy, as it must
     - 1 s
   * - ``make test-tie-full-scale-bad``
     - the bench fails the copy, as it must
     - 1 s
   * - ``make test``
     - every target passes, and each faulty copy fails as it must (status 0)
     - 19.8 min

The lines and branches not reached and the four survivors of the full draw are those of release
1.3 (the survivors are numbered 21, 91, 95 and 102 in this draw, where 102 is mutant 101 of the
list above). The full draw put one mutant into the new compare, ``magnitude >= peak_magnitude``
stuck at 0 (mutant 97), which was caught. The gate run grows from 44,010 to 95,305 cycles with the
tie cases, and the twelve runs from 451,537 to 502,832 cycles together. They took 29 to 35 s of
simulation in the runs above, within the 40 s that keeps the gate-level and mutant checks short.

What is not covered in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- In this section's runs the gate-level check and the layout checks were not run. The release run
  ``release_1_4`` (a clean build at commit d35336c) ran them: bench 16 of 16, gatesim 24 of 24
  on the synthesized and the final netlists, coverage 99.7% and 99.6%, and mutants 29 of 30 and
  17 of 20, the same figures as ``make test-bench``.
- The tie cases run inside gate, so the bench check gives them no item of their own.

Release 1.5 testbench
---------------------

Release 1.5 sets DONE at the ``clk_core`` edge at which BUSY falls (the interface specification,
sections Engine states and Registers). Its RTL is the 1.4 RTL with ``eco/release_1_5/rtl.patch``
and its testbench the 1.4 testbench with ``eco/release_1_5/tb.patch``. ``make metal-1.5-src``
writes both to ``build/metal_1_5/src``, and ``eco/release_1_5/design.json`` describes that copy
for ``signoff/saft.toml``. The same patch reaches ``saft_r2`` through ``make r2-src``.

The patch adds the run status_end, which ends the run small, since the signoff command takes
twelve runs at most. It plays volume 1 of case ``held`` (N = 1) 17 times. Each time DONE is
cleared before START and the last voxel word is held with ``vox_ready`` low, which sets STALL.
The testbench then raises a STATUS read at one phase of ``clk_reg`` against ``clk_core`` and
releases the word so that it is taken k ``clk_core`` edges after the request, for k = 2 to 18, one
edge later in each volume. The first read at that phase measures the acknowledge (five ``clk_reg``
edges), and k runs one edge past it, so the cycle in which the read is made lies inside the sweep.

- Every read must show BUSY alone or DONE alone, with STALL and HELD as expected. BUSY 0 with
  DONE 0 fails the run with an error that says so.
- Both kinds must be seen, every DONE read at an earlier k than every BUSY read, on adjacent k, so
  that the sweep cannot pass without reading on both sides of the end of the volume.
- Each read must take as many ``clk_reg`` edges to its acknowledge as the first, and the word must
  be taken at the planned edge.
- Every voxel word and DONE after the volume are checked as in the other runs.

``+test=status_end`` runs it alone. On the 1.5 RTL the reads show DONE up to k = 4 and BUSY from
k = 5, at both radii. ``make test-status-end-bad`` runs the 1.5 bench on the 1.5 sources and on
the ``saft_r2`` sources, each with the 1.4 sequencer, and passes only when small fails with
"BUSY 0 with DONE 0". It does at both radii, at k = 4.

Results
~~~~~~~

The release run ``release_1_5`` (``make signoff`` with ``--release``) gave bench 16 of 16,
gatesim 24 of 24 on the synthesized and the final netlists, coverage 99.7% of lines (752 of 754)
and 99.6% of branches (282 of 283), and mutants 29 of 30 and 17 of 20. The survivors are those of
release 1.4 (21, 91, 95 and 102 in this draw). At radius 2 the release run ``r2_release_1_1`` of
``saft_r2`` gave bench 16 of 16, gatesim 24 of 24, coverage 99.7% and 99.6%, and mutants 28 of 30
and 15 of 20, the figures of its release 1.0. The status_end sweep adds 17 volumes of one line to
small, which the four-state simulator runs in about 2 s and Verilator in under 4 s alone. The
twelve runs took 37.8 s of simulation together in that run, within the 40 s that keeps the
gate-level and mutant checks short.

What is not covered in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- START with N = 0 also sets DONE one edge earlier than in release 1.4. No read can fall in that
  cycle, because the next access after the START write comes at least five ``clk_reg`` cycles
  later, so the testbench does not measure it.
- No mutant draw is held to the sequencer. The full draw of the release run put one mutant into
  the end of a volume, the DRAIN branch of ``busy`` stuck at 0 (mutant 94), which was caught, and
  none into the new ``volume_done``.

Derivative saft_r2
------------------

``saft_r2`` is verified by the same testbench as ``saft``, run at aperture radius 2 on the
derivative's sources. ``saft_r2/tb.patch`` makes the testbench follow the define
``SAFT_RADIUS``, which ``saft_r2/design.json`` gives to both the RTL and the testbench. At radius
2 the testbench drives 13 streams in four classes and one delay table, reads its cases from
``tests/cases/saft_r2`` (the committed generator with ``--radius 2``), and refuses a case of the
other radius. Its in-bench reference for an unloaded delay set sums classes 0 to 3 alone. Without
the define it runs at radius 3 on the cases of ``saft``. ``make r2-src`` applies the patch to the
copy in ``build/saft_r2/src``, after the patches of releases 1.1 to 1.5.

Expected register values follow the interface specification, section Derivative saft_r2: W4 to
W6 and the TABLE1 window read 0 whatever was written, and a write to them sets no flag, idle or
busy. The cases still give W4 to W6 values, which the testbench writes and the engine must
ignore, and the testbench fills the TABLE1 window with words unlike those of TABLE0, so that a
write that lands anywhere shows.

Runs at radius 2
~~~~~~~~~~~~~~~~

The signoff command takes twelve runs at most. The list of release 1.4 is kept where the radius
does not matter. r1_position and r2_jump share the run stale_words, backpressure and r3_outstall
share the run stalls, and the runs empty and long_volume take the two places that this frees. HELD
and status_end run inside small and the STALL trials inside regs, as in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it checks
     - Covers
   * - workload
     - STEP = 1.0 with water-path tables, N = 16, both streams never stalled. Every word, and the
       largest line time printed as ``FIGURE line_cycles``, at most 2,400. The fill passes from
       bank 5 to bank 0 twice (lines 6 and 12), which takes 13 lines at least.
     - throughput guarantee, bank rotation (F8)
   * - slope125
     - Every class time rises 1.25 samples per depth, N = 7, with its ``FIGURE line_cycles`` at
       most 2,400. Then the volume again with ``vox_ready`` low from START: the engine must take
       exactly lines 0 to 5 (3,072 words) and hold ``ain_ready`` low for two line times, and the
       whole volume is checked once ``vox_ready`` rises.
     - throughput guarantee, line order at radius 2
   * - long_volume
     - N = 70 with random A-scans and delay tables, every word checked. Output lines 64 to 69, the
       last line and the rows past it carry bit 6 of the line number. ``vox_ready`` is held low
       from the first word of output line 62, and the engine must then take whole lines, at
       least lines 0 to 65 and at most lines 0 to 67, before the rest of the volume is checked.
     - line counters, last line, row window and fill order past line 63
   * - stalls
     - Random ``ain_valid`` and ``vox_ready`` stalls in changing proportions, N = 3. Then the
       r3_outstall volumes: ``vox_ready`` low at every word of a column, and a sink that waits for
       ``vox_valid``.
     - order under back-pressure, R3, ``vox_valid`` never waits
   * - small
     - Volumes of N = 1 to 5 back to back, so that rows outside the volume read zero at both
       ends, then decreasing class times with HELD set again after a clear.
     - line and volume edges, HELD
   * - regs
     - Reset values and field masks (W4 to W6 read 0), unlisted addresses, TABLE0 read-back with
       the TABLE1 window reading 0, START and ABORT while idle, N = 0, the flags, busy writes
       dropped with DROPPED, ABORT with a full output buffer and at four points with both streams
       flowing, each followed by a clean volume, and the STALL trials of release 1.3.
     - register map, busy writes, ABORT, STALL
   * - stale_words
     - The r2_jump volumes (forward jumps in each class, STEP = 255.996 and 20.0, a delay set that
       was never loaded, every row in use), then the r1_position volumes (T0 = 0, a record that
       ends exactly at depth 63, STEP = 0, waiting requests passed by the head).
     - R1, R2 at radius 2
   * - reset_core
     - The core reset alone in mid-traffic at six phases, in each cycle around a TABLE0 write,
       and around writes of W2.
     - resets at radius 2
   * - reset_reg
     - The port reset alone in each cycle of a transfer while the engine runs, then across writes
       to TABLE0 and to the TABLE1 window, which must read 0 afterwards.
     - resets at radius 2
   * - reset_both
     - Both resets from a random start state and together in mid-volume.
     - resets at radius 2
   * - gate
     - The peak over the depth gate, a busy GATE write dropped, the reset value after a core
       reset, then ``peak_ties``, ``peak_tie_edges`` and ``peak_tie_full_scale``: ties at START,
       inside the gate and at END, of either sign and of -32768, each won by the larger depth.
     - GATE, peak tie rule of release 1.4
   * - empty
     - The TABLE1 window and W4 to W6 written while idle and while busy, with STATUS, TABLE0 and
       those addresses read after each, and a busy write to W3 that must set DROPPED. Then the W4
       probe (the run probe).
     - D3, D1

D1 and D3 tests
~~~~~~~~~~~~~~~

The run empty writes all 256 words of the TABLE1 window and W4 to W6 while idle, and every fifth
word of the window and W4 to W6 while busy. STATUS must then read 0 idle and BUSY alone while
busy, the window and W4 to W6 must read 0, and TABLE0 and the configuration must be unchanged.
A busy write to W3 right after must set DROPPED, so that a run in which no busy write reaches
the register file cannot pass.

The run probe follows the interface specification, section Telling the parts apart. After a core
reset it writes 0 to W4 and reads 0 back, then writes 0x5A and reads W4 with STATUS.BUSY at 0. It
then writes the weights in use, starts a volume, and writes 0x5A to W4 while busy. At radius 2
both reads give 0 and no flag is set. At radius 3 the idle probe reads 0x5A, and the busy probe
reads the weight in use and sets DROPPED. ``make test-probe-r3`` runs it on the derivative's
sources without the define (release 1.4 at radius 3) in the four-state simulator:

.. code-block:: text

   [72787.3 ns] probe: at radius 3 W4 reads 5a after the idle probe and 02 after the busy one, so the idle probe finds saft
   test-probe-r3: the probe passed at radius 3

Two faulty copies must fail in the four-state simulator. ``make test-probe-r3-bad`` runs the
probe at radius 3 on a register file whose W4 to W6 read 0, as a ``saft`` that looks like
``saft_r2``. ``make test-empty-r2-bad`` runs empty at radius 2 on a register file in which a busy
write to the TABLE1 window sets DROPPED, the fault of D3:

.. code-block:: text

   ERROR at 3027.3 ns, core cycle 248: W4 probed with 5a while idle reads 00000000 at radius 3
   the testbench failed the copy whose W4 reads 0 at radius 3, as it must
   ERROR at 319347.3 ns, core cycle 26176: after writes to the TABLE1 window while busy: STATUS reads 00000005, expected 00000001
   the testbench failed the copy whose busy writes to the TABLE1 window set DROPPED, as it must

Long volumes
~~~~~~~~~~~~

Register N holds 10 bits, so a volume can have up to 1,023 lines. The other runs at either radius
have 16 lines at most, which leaves bit 6 and up of the line counters, of the last-line compare, of
the row window and of the fill order against the output line untried. The run long_volume and the
make target ``test-volume-max`` cover them.

long_volume plays the case ``tests/cases/saft_r2/long_volume``: N = 70, random A-scan words, STEP =
1.0 and a delay set of random tables. The number of lines follows from section Line order at
radius 2:

- input line 64 is first read by output line 62, so output lines 62 to 69 read rows at line 64 or
  past it,
- the last line, 69, and the rows past it that output lines 68 and 69 read as zero have bit 6 set,
- lines 68 and 69 fill only once output lines 64 and 65 have been computed, so the fill order
  compares two line numbers that both have bit 6 set.

The run also holds ``vox_ready`` low from the first word of output line 62 until no A-scan word has
been taken for two line times. Output line 61 has then been computed, so lines 0 to 65 may fill and
must be taken. With ``vox_ready`` low from START the engine takes lines 0 to 5 alone, so it computes
fewer than three output lines while no word leaves, and no line past 67 may fill. The engine must
stop at the end of a line within these bounds, with ``ain_ready`` low and a voxel word offered. The
RTL takes lines 0 to 65 (33,792 words). The rest of the volume is then checked, and STATUS must show
STALL after it.

The run takes 153,066 ``clk_core`` cycles. These figures come from ``signoff run
signoff/saft_r2.toml --only lock,design,bench -j 4`` and from ``make test-bench-r2``, both on
commit efbfd2f, with other jobs loading the machine:

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Figure
     - Measured
     - Limit
   * - long_volume at RTL (Verilator CPU time)
     - 5.9 s in the bench check, 5.3 to 6.7 s run alone three times
     - 20 s a run (``seconds`` in ``saft_r2/design.json``)
   * - the twelve runs at RTL
     - 23.2 s in ``make test-bench-r2``, 29.0 s in the bench check and 32.8 s inside ``make test``,
       against 18.7 s for the list of commit 55d6ef9 in a run beside the bench check
     - 40 s together, as the signoff command asks
   * - long_volume on the synthesized netlist, four-state simulator
     - passes, 7.7 s (30 s of CPU at 4 threads)
     - 
   * - focused mutant draw
     - survivor 22 caught by long_volume, 28 of 30 and 18 of 20 (pass), 5.3 min
     - 26 of 30, 14 of 20

The netlist of this gate-level run was synthesized from the sources of commit efbfd2f at 4
threads, in a folder of its own (``make r2-synth FLOW_THREADS=4
R2_SYNTH=build/saft_r2/synth_4threads``), with the frozen netlist's 19,789 cells. The whole sign-off
repeats every run on the synthesized and the final netlist from four starts each, so long_volume
adds eight runs there. A run on the final netlist of ``saft`` took seven to nine times its RTL time
(section Coverage, mutants and gate-level runs), which gives about 40 to 60 s for long_volume. The
gate-level check has not run with long_volume yet. A Verilator build of the synthesized netlist
with the kit's Verilog cell models, tried in its place, gave voxel words of zero in each of the three
runs tried, so the Verilator time is estimated and not measured.

``make test-volume-max`` runs the largest volume, N = 1,023, at radius 2 on the derivative's
sources with ``SAFT_RADIUS=2``, and at radius 3 on the same sources without the define (release
1.4, as ``make test-probe-r3`` runs them). Its cases hold 14 MB of hex each, so they are not
committed. The target writes them into ``build/saft_r2/volume_max/radius_2`` and ``radius_3`` with
the committed generator (``python3 model/make_cases.py --radius 2 --volume-max FOLDER``), random
A-scan words and tables as in the other cases, and the first line of each file says that it was
generated. The bench's run volume_max reads the case from the folder given by ``+cases=``. It checks
all 1056 x 1023 = 1,080,288 voxel words against the model's and the 523,776 A-scan words taken, and
the target passes only on ``BENCH PASS`` together with the line ``volume 0 done: N = 1023, 1080288
words checked, 0 mismatches``.

The volumes run in the four-state simulator of ``tools/tools.mk``, which runs them in seconds,
five to eight times faster than the Verilator build of the same bench. The figures below are from
the commit that adds the target, 46f25a2, in two runs with other jobs loading the machine, the
first quieter than the second:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Radius 2
     - Radius 3
   * - case written by the model
     - 23 s
     - 46 s
   * - run in the four-state simulator
     - 8 s and 13 s, 2,108,997 cycles
     - 17 s and 27 s, 2,169,502 cycles
   * - run in Verilator (the bench built by ``make test-bench-r2``)
     - 66 s
     - not run
   * - largest line time
     - 2,058 cycles
     - 2,115 cycles

With its cases written afresh, the target took 1.7 min in the first run, and together with ``make
test-volume-max-bad`` 2.4 min in the second.

``make test-volume-max-bad`` runs the same volume at radius 2 on a copy of the sequencer whose row
window drops bit 9 of the output line, so that from output line 512 on the rows above the center
read zero as at the top of the volume. It passes only when the bench fails on that line, which it
does halfway through the volume, in 6 to 8 s:

.. code-block:: text

   ERROR at 12899017.3 ns, core cycle 1057297: voxel word 540672 (line 512, column 0, depths 0 and 1): expected 01970046, seen 03970134
   the testbench failed the copy whose row window drops bit 9 of the output line, as it must

Both targets run in ``make test``, where they add about 2.5 minutes to the 54 minutes of the
continuous integration, and among the own checks of ``make r2-signoff``. They cost little beside
the rest, and they keep the whole range of N tried on every landing. The largest volume does
not run at gate level. At seven to nine times Verilator's 66 s it would take about 8 to 10 minutes
a start, and the gate-level check runs each run from four starts on two netlists.

``saft`` gets no long run. The full draw of release 1.4 left survivors 21, 91, 95 and 102, in the
stream fetch and the line banks, and none of them acts on a high bit of a line number. The largest
volume at radius 3 runs on the derivative's sources without the define, which ``make
r2-same-at-radius-3`` proves equal to the release 1.4 netlist.

Results at radius 2
~~~~~~~~~~~~~~~~~~~

These figures come from ``signoff run signoff/saft_r2.toml --only lock,design,bench,coverage -j 4
--out build/signoff/lines13_r2`` on the sources of commit f558708, whose workload takes 16 lines
(2.3 min). The full mutant draw comes from the same command with ``mutants`` added, run on the
sources of commit 77880b5, whose workload took 12 lines, with layout jobs running beside it
(11 min). It was not run again on the 16-line workload.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - design, bench
     - 14 of 14 and 16 of 16, every run passes. 16.4 s of simulation for the twelve runs, of
       which the workload takes 1.3 s (18.8 s with the 12-line workload on 77880b5).
   * - ``FIGURE line_cycles``
     - 2,059 cycles in workload (the recorded ``bench_line_cycles``) and 2,058 in slope125,
       against 2,400
   * - line order
     - 3,072 A-scan words taken with ``vox_ready`` low from START (lines 0 to 5)
   * - coverage
     - 99.7% of lines (756 of 758) and 99.6% of branches (281 of 282), against 90%
   * - mutants (77880b5)
     - 28 of 30 over all modules (one more proved equivalent and replaced) and 15 of 20 in control
       logic (pass, bars 26 and 14)

The line and branch not reached are the ``else if (advance)`` of the record buffer in the stream
fetch, as at radius 3. Every survivor lies in the stream fetch or the sequencer and changes only
when a word is fetched, not which word leaves the voxel port:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Survivor
     - Reason
   * - 19, bit 2 of the need word stuck at 0 in the staleness of slot 3 of stream 4
     - The slot is freed a position later, when its tag falls behind, so the stream waits with
       three slots.
   * - 26 and 99, the withdrawal of a waiting request in streams 4 and 2
     - A stale request that is not withdrawn is granted and its word dropped on arrival. Slot 2
       of stream 2 would be freed wrongly on a withdrawal in that stream, which no run brought
       about.
   * - 92, ``target_allowed`` stuck at 0 in stream 9
     - The catch-up request waits one cycle.
   * - 97, the end-of-line check of the head copy of row 3
     - The copy runs on past position 31 until the next line start resets it, with requests that
       are never used.
   * - 103, ``state == LINE_WAIT`` stuck at 1 in the map load
     - The maps also load outside the line wait, but only while no line runs, and each line
       still starts with the maps loaded in its own line wait.
   * - 107, the clear of the request flop in a row 2 arbiter
     - After a clear the head is inactive, so the request turns stale and is withdrawn a cycle
       later.

The four aborts with both streams flowing were added to regs as a test for 107, which still
survives. To catch these survivors a run would have to check when each word is fetched, which the
specification does not state.

The full draw takes about eleven minutes, so ``make test`` draws from the logic that the radius
changes most instead. ``signoff/saft_r2_mutants.toml`` includes ``signoff/saft_r2.toml`` and keeps
every module but the register file, the sequencer, the line banks, the output unit and the top
as written, in the way of the focused draws of ``saft``. You run it with ``make test-bench-r2``,
and the full draw with ``make test-bench-r2-full``. The focused draw caught 27 of 30 over all
modules and 18 of 20 in control logic (pass), with one more of each proved equivalent. It gave the
same figures and survivors on the 16-line workload (``signoff run signoff/saft_r2_mutants.toml
--only lock,design,bench,coverage,mutants -j 4 --out build/signoff/lines13_r2_mutants`` on the
sources of commit f558708, 4.7 min). With long_volume (``make test-bench-r2`` on commit efbfd2f,
5.3 min) it catches survivor 22, bit 6 of ``out_line + r`` stuck at 0 where a row turns valid,
which differs only from output line 60 on, and gives 28 of 30 and 18 of 20 (pass). The draw is the
same, since it comes from the RTL alone. The full draw on the same commit (``make
test-bench-r2-full``, 8.7 min) gave 28 of 30 and 15 of 20 (pass) with its survivors unchanged. The
four survivors left in the focused draw change nothing that the specification states:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Survivor
     - Reason
   * - 12 and 28, ``!fill_write[bank]`` stuck at 1 where banks 0 and 1 note a read
     - The filling bank never serves a row (section Accesses that meet), and an assertion in the
       line banks holds that.
   * - 97, ``state == LINE_WAIT`` stuck at 1 in the map load
     - Survivor 103 of the full draw.
   * - 100, ``state != IDLE`` stuck at 1 in the ABORT of the sequencer
     - ABORT while idle then clears a sequencer that holds nothing, which shows at no port.

The make targets of this section are part of ``make test``:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Target
     - Result
     - Time
   * - ``make test-bench-r2``
     - design 14 of 14, bench 16 of 16, coverage 99.7% (756 of 758 lines) and 99.6% (281 of 282
       branches), mutants 28 of 30 and 18 of 20 (pass), at commit efbfd2f
     - 5.3 min
   * - ``make test-probe-r3``
     - the probe passes at radius 3
     - 2 s
   * - ``make test-probe-r3-bad``
     - the bench fails the copy, as it must
     - 2 s
   * - ``make test-empty-r2-bad``
     - the bench fails the copy, as it must
     - 2 s
   * - ``make test-volume-max``
     - N = 1,023 passes at radius 2 and at radius 3, 1,080,288 words checked in each, at commit
       46f25a2
     - 1.7 to 2.3 min with its cases
   * - ``make test-volume-max-bad``
     - the bench fails the copy at output line 512, as it must
     - 6 to 8 s

What is not covered at radius 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The gate-level check was not run with long_volume. The whole sign-off of run ``clean_r2``
  (commit 0c04e51) passed it with the list before. The largest volume runs at RTL alone.
- The line order is checked with ``vox_ready`` low from START and from output line 62. From START
  the lines taken are exact, and from line 62 they are held within two lines, since the
  specification bounds how many output lines the engine computes while no word leaves only
  through the case from START. The cycle at which line L starts to fill against output line L - 4
  is not measured.
- The throughput guarantee is measured at slopes of 1.0 and 1.25 alone.
- At radius 3 the derivative's sources run only the probe. The rest of the release 1.4 bench runs
  on the release 1.4 sources (``make test-bench``), and ``make r2-same-at-radius-3`` checks the
  derivative's sources at radius 3 against the release 1.4 netlist.
- The four-state simulator runs the probe, the largest volume and the faulty copies. Of the
  twelve runs only long_volume was run in it, on the RTL and on a synthesized netlist.
- ``make test`` passed whole at commit 46f25a2, in 40 min at 4 threads with other jobs loading
  the machine (its release 1.4 bench check alone took 17 min there, against 7.2 min in section
  Release 1.4 testbench). The largest volume's cases were already written, and its runs took 9 s
  and 19 s.
