Mutant closure
==============

The mutants check left four survivors, the same four as at commit 6f1c3d7. Three only change how
fast a stream fetches its words, and one adds a bank read that nothing takes. Each was run through
every bench run and through extra cases, to find a behaviour of the interface specification that
tells it from the RTL. None was found, so all four stay, with their reasons in the verification
document (Coverage, mutants and gate-level runs). The run also added a unit testbench of the
register file for the one rule of the register map that the ports cannot reach.

The check, from ``signoff run signoff/saft.toml --only mutants -j 4 --out build/signoff_mutants``
and again in ``signoff_closure``, reported::

  note: survivor 21 (all): rtl/saft_stream.sv:120: u_stream_fetch.g_stream[10].u_stream.need_word[2] stuck at 0 in '{1'b0, word} < need_word', in the logic of u_stream_fetch.g_stream[4].u_stream.g_slot[3].word_behind
  note: survivor 91 (control): rtl/saft_line_banks.sv:123: u_line_banks.row_select[41] stuck at 1 in 'port_req[row][port] & row_select[bank][row]', in the logic of u_line_banks.g_bank[5].read_valid
  note: survivor 95 (control): rtl/saft_stream.sv:295: u_stream_fetch.g_stream[9].u_stream.target_allowed stuck at 0 in 'allowed_next = target_allowed;'
  note: survivor 101 (control): rtl/saft_stream.sv:237: '{pointer_position, 1'b0, pointer_word} < {1'b0, head_x, need_word}' stuck at 0, in the logic of u_stream_fetch.g_stream[25].u_stream.pointer_behind

Effect of each survivor
-----------------------

The bench binary that the check builds selects a mutant with ``+signoff_mutant=N``. A copy of it
ran all eleven case runs (reset_both aside) with no mutant and with each survivor. Every run passed
with every survivor. Only these line times changed (largest cycles between first words of two
output lines in each volume):

.. list-table::
   :header-rows: 1

   * - Run and volume
     - No mutant
     - 21
     - 95
     - 101
   * - slope125
     - 2,139
     - 2,144
     - 2,139
     - 2,139
   * - small, N = 4 (class times rise at most 1.25 a depth)
     - 2,089
     - 2,237
     - 2,089
     - 2,089
   * - small, N = 5
     - 2,059
     - 2,090
     - 2,059
     - 2,059
   * - r2_jump, N = 4, STEP = 20.0
     - 3,055
     - 3,055
     - 3,092
     - 3,055
   * - r2_jump, N = 4, steps of 8 to 33 samples
     - 3,383
     - 3,383
     - 3,383
     - 3,389

Mutant 91 changed no cycle of any run. Its read takes the address of the row that reads bank 5,
or 0, and its word reaches the bank's read register no earlier than the edge at which the crossbar
takes the word of the read before it.

The specification bounds a line by 2,400 cycles while every held class time rises by at most 1.25
samples a depth, and states nothing on steeper volumes but their output. To see whether mutant 21
can cross that bound, cases of N = 7 were written into a scratch folder in ``build/`` with the
functions of ``model/make_cases.py``, and run under the name slope125 with and without the mutant.
They held every class time at a rise of at most 1.25 a depth: all classes equal at STEP = 1.25 with
T0 from 0 to 12.0, STEP of 0 to 0.5 with the extra delays rising to totals of 0.5 to 1.25 a depth,
and 65 random tables with STEP of 0.25 to 1.25. The largest line times were 2,195 cycles without the mutant and
2,271 with it, and the largest slowdown was 149 cycles (2,059 to 2,208, STEP = 0.5 with every
extra delay rising 0.75 a depth). Mutants 95 and 101 changed no line of 24 such random tables each. The
scratch cases were not kept.

Assertions on internal signals were not added. The bench may not reach inside the design, and the
mutants check runs it on a flattened netlist without the RTL's own assertions, so such an
assertion could not catch a mutant. None of the four changes how long a granted word takes to
reach its stream.

A configuration copy in ``build/`` with ``patience = 4`` left the proof that would set mutant 91
aside (a read that no output uses) at the same limit of 20 s of CPU, still unfinished, so that
setting was not kept.

Register file testbench
-----------------------

``tb/saft_regs_tb.sv`` drives ``saft_regs`` alone and raises the DONE and HELD events at each of the
first seven edges after a write of 1 to the flag. ``make test`` runs it (``test-regs``) and also
``test-regs-bad``, which runs it on a copy in ``build/unit`` whose clear wins over an event in its
cycle. The copy failed on exactly the four trials with the event on the edge of the clear::

  ERROR at 1471.1 ns: DONE clear before, event at edge 112, clear taken at edge 112: STATUS reads 00000000, expected 00000002
  ERROR: tb/saft_regs_tb.sv:248: REGS UNIT FAIL: 4 errors
  the register file testbench failed the copy whose clear wins, as it must

Figures
-------

``signoff run signoff/saft.toml --only bench,coverage,mutants -j 4 --out build/signoff_closure`` at
commit 1c75b06, whose RTL and top-level bench are those of 0d51c8e:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 6f1c3d7)
     - After (signoff_closure)
   * - Bench items
     - 16 of 16
     - 16 of 16
   * - bench_line_cycles (workload), largest over runs
     - 2,060, 2,139
     - 2,060, 2,139
   * - Coverage, lines
     - 99.7% (747 of 749)
     - 99.7% (747 of 749)
   * - Coverage, branches
     - 99.6% (277 of 278)
     - 99.6% (277 of 278)
   * - Mutants, all modules
     - 29 of 30
     - 29 of 30
   * - Mutants, control logic
     - 17 of 20
     - 17 of 20
   * - Register file testbench
     - none
     - passes, and fails on the faulty copy

Not run here: the design, lock and gate-level checks and the rest of the sign-off. The register
file testbench counts in neither the coverage nor the mutants figures, because the signoff
command runs only benches of the top level.
