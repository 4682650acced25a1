Clean rebuild after the RTL freeze of saft_r2
=============================================

After the RTL freeze of ``saft_r2`` (commit f5b8d0b) and the last fix to its make targets (commit
0c04e51), both levels were rebuilt from a clean clone of 0c04e51 with an empty ``build/`` on a
machine that held no earlier results, and the continuous integration ran on a second clean clone
with an empty home folder. The sign-off runs went one after the other at 4 threads; the
integration run went beside the first of them, also at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
     - Time
   * - ``clean_1_4``
     - ``make signoff THREADS=4``
     - SIGNOFF PASS, ``saft``, 31 passed (not applicable: rebuilt, levels, faults); own checks
       check-floorplan, clock-report, trunk-report, scan-shift, reset-sim, check-views,
       check-derate and metal-check all passed
     - 68 minutes, with the integration run beside it
   * - ``clean_r2``
     - ``make r2-signoff THREADS=4``
     - SIGNOFF PASS, ``saft_r2``, 30 passed (not applicable: frozen, rebuilt, levels, faults); ``make r2-checks`` and the spare report on the final layout with its bad copy passed
     - 39 minutes alone
   * - ``ci_0c04e51``
     - ``env HOME=$(mktemp -d) THREADS=4 .ci/run``
     - passed (exit 0): ``make test``, ``make ci-flow``, ``make r2-ci-flow``, the proof of the
       derivative's sources at radius 3 against release 1.4 (EQUIVALENT, and its bad copy
       NOT-EQUIVALENT) and the spare report with its bad copy
     - 54 minutes, with ``clean_1_4`` beside it (38 minutes alone at f5b8d0b)

Release 1.4 of saft
-------------------

Each release's final DEF was rebuilt equal, by hash, to its release:

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF
     - sha256 begins
   * - 1.0
     - ``build/flow/final.def``
     - 6aaf68a8
   * - 1.1
     - ``build/eco/flow/final.def``
     - 573c852b
   * - 1.2
     - ``build/spares/flow/final.def``
     - 81c4f29c
   * - 1.3
     - ``build/metal/flow/final.def``
     - 9258f42d
   * - 1.4
     - ``build/metal_1_4/flow/final.def``
     - a08b3cd9

The sign-off figures equal the release run's: the record check passed 16 of 16. Setup +0.252 ns
(func, ss), +1.816 ns (shift, ss); hold +0.086 ns (ff); 158.6 mW; static drop 1.53% (27.6 mV);
0 DRC violations, LVS clean; coverage 99.7% of lines and 99.6% of branches. The clock report gives
``clk_core`` at ss with aging 3.367 ns of insertion and 0.518 ns of skew over 10,780 sinks, as in
release 1.4.

The trunk report now follows clock nets into the tree's delay buffers (commit a49698d) and counts
167 trunk nets on the 1.4 layout, against 165 in the release run, none off the rule, with 3,730
pieces of pin access reaching at most 2.35 um out of a pin of their net (allowance 2.5 um). The
layout is the same; the two more nets are those into a balancing delay buffer, which the report
skipped before.

saft_r2
-------

The derivative rebuilt to the same layout as run ``r2_second_pass``: ``final.def`` begins
cb1a61fb, as there. The whole run compared the figures recorded from that run and passed its record
check, 16 of 16, and the die area check against the lock (goals, 1 of 1). Its figures: setup
+0.577 ns (func, ss) and +3.385 ns (shift, ss), hold +0.077 ns (ff), 103.6 mW, static drop 1.23%
(22.1 mV), 0 DRC violations, LVS clean, 19,789 synthesized cells, die 4,730,316.75 um²,
``FIGURE line_cycles`` 2,059, coverage 99.7% of lines and 99.6% of branches, mutants 28 of 30 and
15 of 20.

The own checks that followed in ``make r2-signoff`` gave the figures of the second pass:
``clk_core`` at ss with aging 3.040 ns of insertion and 0.470 ns of skew over 5,878 sinks with the
SRAM clock pins; hold at the SRAM inputs +0.363 ns at ss and +0.133 ns at ff, both at the table's
``din0[13]``, while the run with the SRAM clock pins 1.1 ns late failed as it must; 125 trunk nets,
none off the rule; and 112 spare clusters of 1,806 cells with every one of the 25,640 logic cells of
the final layout within 141.6 um of a cluster (outer bands 128.5 um), while the copy without the
one cluster that alone reaches 366 cells failed as it must.

Figures through the SRAMs rest on their typical-only timing view and are estimates. Not run:
``--release`` for ``saft_r2``, which has no release yet.
