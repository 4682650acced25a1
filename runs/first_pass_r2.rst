First full pass of saft_r2
==========================

The first full pass takes the derivative ``saft_r2`` from its netlist to a routed layout with its
scan chains, its clock tree and spare clusters in the base layers, and judges it with a whole run of
``signoff run signoff/saft_r2.toml``. Two whole runs were made on the working build (10 threads,
the router at its fixed 8), and the project's own checks ran on each layout with ``make r2-checks``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Layout
     - Verdict
   * - ``r2_first_pass``
     - 8e36bc4
     - spare plan of 99 clusters, ``final.def`` f8844103...
     - SIGNOFF FAIL, 28 passed, failed: gatesim, record (19 minutes)
   * - ``r2_second_pass``
     - 7ab775b
     - spare plan of 112 clusters, outline frozen, ``final.def`` cb1a61fb...
     - SIGNOFF PASS, 29 passed (19 minutes)

Build
-----

Synthesis at radius 2 (``make r2-synth``) gave 19,789 standard cells and the seven SRAMs, 5,951
registers and 224,031 um² of cell area, the netlist of the trial synthesis. The layout ran the
stages of ``saft`` with the settings of ``flow/level_saft_r2.tcl``, from floorplan to finish in
about 1.5 minutes at 8 threads (``make r2-finish``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (taps, fill and diodes aside)
   * - Synthesis
     - 19,789 and 7 SRAMs
   * - Placement
     - 24,284
   * - Scan stitching
     - 24,351
   * - Spare stage (99 clusters)
     - 25,958
   * - Final
     - 27,286, and 238 antenna diodes

The core is 2,716.76 x 1,697.28 um at 46.02% start utilization, the die 2,751.72 x 1,719.04 um
(4,730,317 um²).

Placed and routed timing
------------------------

Placed timing at ss, with the scan flops and clock gates in the netlist, ideal clocks, 5% OCV, the
1.092 aging derate and the uncertainty of the sign-off constraints, met the period with +0.26 ns
(``place_timing.txt`` of the place stage), so no path had to be fixed in the RTL before the freeze.
The worst placed path runs from an interpolator's product register through the full-adder chain of
the class sum (``g_interp[10].u_interp.p[0]`` to ``u_class_sum.group_sum[26]``, 11.05 ns).

Global routing left 1,032 tracks of overflow over the adjusted capacity on 696 gcell edges, with no
edge short of tracks, and detailed routing ended with no violation. The routed figures of run
``r2_first_pass``, extracted at each corner, were as follows.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, ss
     - +0.555 ns (``vox_ready`` to ``u_output.count[3]``)
     - +0.304 ns
   * - func, tt
     - +3.575 ns
     - +0.157 ns
   * - func, ff
     - +4.596 ns
     - +0.091 ns
   * - shift, ss
     - +3.491 ns
     - +0.304 ns

Verdicts of the first pass
--------------------------

::

  SIGNOFF FAIL saft_r2 (not signed off): 28 passed; failed: gatesim, record;
    not applicable: frozen, rebuilt, levels, faults
  FAIL  gatesim      22 of 24 items passed
        fail synth/test=empty: fails from seed1, seed2, seed3
        fail final/test=empty: fails from seed1, seed2, seed3
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for saft_r2
  figures: bench_line_cycles=2059 synth_cells=19789 die_area_um2=4.7303e+06
    cell_area_um2=3.2978e+05 power_mw=103.67 setup_slack_ns=0.55456 hold_slack_ns=0.091059

.. list-table::
   :header-rows: 1

   * - Class
     - Count
     - Worst figure
     - Cause
     - Fix
   * - Function at gate level (gatesim)
     - 2 of 24 items, the run ``empty`` on both netlists at each random start
     - 12 of 256 words of TABLE0 read back wrong
     - The run compared TABLE0 with the bench's copy of it, but only the words of one delay set
       had been written. With a random power-up state the other words of the SRAM model and of the
       bench's copy differ. The RTL fails the same way when started from a random state
       (``+verilator+rand+reset+2``), and passes from zero, which is how the bench check runs it.
     - The run loads all of TABLE0 first (commit 9ebb2eb). ``gatesim`` then passed 24 of 24 and
       the bench 16 of 16 (``signoff run --only lock,design,bench,gatesim``).
   * - Record
     - 1
     - no row for ``saft_r2``
     - First whole run of the level
     - The second pass records its figures with ``--record``.

Every other check passed, among them equivalence of the routed netlist with the synthesized one
(5,951 of 5,951 registers, 411 of 411 macro inputs), LVS, DRC (0 violations), antennas, slack,
clocks, the electrical limits (worst slew 0.78 ns at an SRAM address pin at ss), the static drop
(1.23%, 22.1 mV on VDD at bank 4) and the power of 103.7 mW in the workload at tt, of which
72.5 mW is in the SRAMs. Coverage was 99.7% of lines and 99.6% of branches, and the mutant draw
caught 28 of 30 and 15 of 20.

Own checks of the first pass
----------------------------

The project's checks on the first layout passed, but for the spare report on the final layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan (placed, stitched, final)
     - pass: pins by edge, macro rows and orientations, 16 chains over 5,951 scan flops
   * - Clock report, ss with aging
     - ``clk_core`` 3.014 ns insertion, 0.432 ns skew over 5,878 sinks with the 14 SRAM clock pins,
       earliest bank 2's ``clk1``; ``clk_reg`` 1.586 ns and 0.045 ns
   * - Clock report, tt and ff
     - ``clk_core`` 1.633 ns and 0.222 ns at tt, 1.105 ns and 0.150 ns at ff
   * - Hold at the SRAM inputs
     - +0.338 ns at ss and +0.126 ns at ff, both at the table's ``din0[11]``
   * - Trunk report
     - 125 trunk nets, none off the rule, pin access at most 2.08 um out of its pin
   * - Scan shift
     - 16 chains pass (390 or 391 flops, 87 on ``clk_reg``)
   * - Four-state reset
     - no unknown control output, RTL at radius 2 and netlist
   * - Spare report on the final layout
     - fail: one ``buf_1`` (``antload46``) that repair added after the spare stage, in the center
       band at (2,114.8, 980.6) um, lies 159.9 um from every cluster
   * - SRAM ratios, view read-back
     - pass

The spare plan covered the logic as placed, the clock pins and the channels beside the banks, but
not the empty east half of the center band, where repair puts buffers on the long wires from the
logic to the banks. The plan now also covers the band between the bank rows (commit 3fc2c21),
which took 13 more clusters.

Second pass
-----------

The second pass rebuilt the layout with both fixes and with the outline of the RTL freeze in
``flow/level_saft_r2.tcl``. The frozen core is the one that the netlist gave, so the floorplan did
not change, and the layout came out identical to a trial with the new spare plan alone
(``final.def`` cb1a61fb...). The whole run was made with ``--record``, which wrote the level's 14
figures to ``runs/signoff.csv``.

::

  signoff run signoff/saft_r2.toml -j 10 --record (19 minutes):
  SIGNOFF PASS saft_r2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  figures: bench_line_cycles=2059 synth_cells=19789 die_area_um2=4.7303e+06
    cell_area_um2=3.319e+05 power_mw=103.64 setup_slack_ns=0.57725 hold_slack_ns=0.076924

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Setup, func at ss
     - +0.555 ns
     - +0.577 ns (``vox_ready`` to ``u_output.count[3]``)
   * - Setup, shift at ss
     - +3.491 ns
     - +3.385 ns
   * - Hold, worst (func at ff)
     - +0.091 ns
     - +0.077 ns
   * - Hold at ss
     - +0.304 ns
     - +0.318 ns
   * - Power, workload at tt
     - 103.7 mW
     - 103.6 mW, 72.5 mW of it in the SRAMs
   * - Static drop
     - 1.23%, 22.1 mV
     - 1.23%, 22.1 mV on VDD at bank 4, 19.0 mV on VSS
   * - Wire length
     - 2,148,518 um
     - 2,146,951 um
   * - Cell area as placed
     - 329,781 um²
     - 331,897 um², 27,682 placed cells
   * - ``clk_core`` at ss with aging (clock report)
     - 3.014 ns, skew 0.432 ns
     - 3.040 ns, skew 0.470 ns, earliest bank 2's ``clk1`` at 2.570 ns
   * - ``clk_core`` at tt and ff
     - 1.633 and 1.105 ns
     - 1.644 ns (skew 0.242 ns) and 1.113 ns (skew 0.161 ns)
   * - Hold at the SRAM inputs, ss and ff
     - +0.338 and +0.126 ns
     - +0.363 and +0.133 ns, at the table's ``din0[13]``
   * - Spares on the final layout
     - 99 clusters, one cell at 159.9 um
     - 112 clusters (14 rich), 1,806 cells with the ties, 19,339 um², 6.20% of the logic area,
       every logic cell within 141.6 um (outer bands 128.5 um)

Every own check passed on the second layout (``make r2-checks``, with each run on a bad input
failing as it must, and ``make r2-spare-report-check R2_SPARE_DEF=build/saft_r2/flow/final.def``).
Within 150 um of the output unit the spares hold 30 two-input NANDs, 30 NORs, 24 inverters, 12
``buf_8``, 12 scan flops and 6 clock gates against 6, 11, 3, 0, 0 and 0 that release 1.4 drew
there, and near the register file 38, 38, 32, 16, 16 and 8 against release 1.3's 15, 7, 4, 6, 1
and 0. The spare report gives these as the spares of clusters within 150 um of at least 20 cells of
the unit.

Figures through the SRAMs rest on their typical-only timing view and are estimates. Not run on
this layout: ``--release`` (the level has no release yet, and its outline is not yet a locked
goal).
