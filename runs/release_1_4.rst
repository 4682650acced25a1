Release 1.4
===========

Release 1.4 is commit d35336c. It makes the column peak keep the larger depth on a tie, a voxel
of -32768 against a peak of 0x8000 included, in the release 1.3 layout as a metal-only ECO: no
cell is added, removed, moved or resized, fill included, and only the signal metals and their
vias change. The rule was asked for in release 1.3 and left open there (run ``peak_tie_tries``).
The release was built from a clean clone with an empty ``build/`` in a sibling folder of the
working checkout, in four runs on the same build (8 threads):

1. ``make signoff``, which rebuilt the 1.0 synthesis and layout, the 1.1 ECO, the 1.2 spare stage,
   the 1.3 and 1.4 metal-only stages, the hand-off views of the 1.4 layout in
   ``build/metal_1_4/views`` and the pictures, ran the whole sign-off with ``signoff/saft.toml``
   and then the project's own checks, ``metal-check`` included.
2. ``signoff run signoff/saft.toml --release -j 8``, the release bars, with nothing allowed open.
3. ``make signoff RELEASE=1.3`` and ``RELEASE=1.0`` on the same build.

The build made the same ``final.def`` for release 1.4 as the working build (SHA-256
a08b3cd96309d29b...), and the same as their releases for 1.0 (6aaf68a8f83ae149...), 1.1
(573c852b3d580317...), 1.2 (81c4f29c6648945f...) and 1.3 (9258f42d6e2e09c8...). The 1.4 figures
under ``saft`` in ``runs/signoff.csv`` were recorded before, on the working build with
``signoff run --only ... --record``, and 1.3's moved to ``saft_1_3``.

Verdicts
--------

::

  make signoff (42 minutes from the empty build, 31 of them in sign-off):
  SIGNOFF PASS saft: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       8 of 8 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       16 of 16 items passed
  figures: setup_slack_ns=0.25175 hold_slack_ns=0.085683 synth_cells=39077 power_mw=158.61
  signoff: check-floorplan passed
  signoff: clock-report passed
  signoff: trunk-report passed
  signoff: scan-shift passed
  signoff: reset-sim passed
  signoff: check-views passed
  signoff: check-derate passed
  signoff: metal-check passed

  signoff run signoff/saft.toml --release (30 minutes):
  SIGNOFF PASS saft: 31 passed; not applicable: rebuilt, levels, faults

  make signoff RELEASE=1.3 (31 minutes):
  SIGNOFF PASS saft_1_3: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       9 of 9 items passed (against the 1.2 layout, as in release 1.3)
  PASS  record       16 of 16 items passed
  figures: setup_slack_ns=0.25097 hold_slack_ns=0.08562 synth_cells=39042 power_mw=158.57
  every own check passed, metal-check included

  make signoff RELEASE=1.0 (27 minutes):
  SIGNOFF PASS saft_1_0: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       16 of 16 items passed
  figures: setup_slack_ns=0.29815 hold_slack_ns=0.076487 synth_cells=38981 power_mw=158.37
  every own check passed

The frozen comparison started from the 1.3 final DEF and kept base layers, ports, pins, pin order,
outline and clock tree, with met5 and via4 held as they were, and with no exception. ``goals``
held cells added, removed, moved and resized to 0, and ``equiv`` proved the layout equal to the
1.4 synthesized netlist. The bench ran its twelve runs on the RTL and gatesim on both netlists,
with the tie cases, ``peak_tie_full_scale`` among them, inside the run ``gate``.

The patch
---------

``make metal-1.4-patch`` compared the 1.3 and 1.4 synthesized netlists: of 12,312 shared
endpoints, 4,753 are alike in structure, 7,558 were proved equal by SAT, and one differs, the
enable of the peak's clock gate, which the structure ``eco/release_1_4/peak_structure.v`` covers.
The search proved by SAT before layout that the patched layout netlist gives the 1.4 enable at
each of the three copies of the clock gate and the 1.4 D input of ``peak_magnitude[15]``, and that
the tree's output equals ``eco_net_262``, whose loads it takes over (5 outputs). ``equiv`` then
proved the layout equal to the 1.4 synthesized netlist.

The patch rewires four pins (``eco_108`` C, ``eco_123`` C1, ``eco_75`` B2, ``eco_286`` B) and
uses 20 spares in four clusters:

.. list-table::
   :header-rows: 1

   * - Type
     - Used
     - Clusters
     - From target, mean and largest (um)
   * - nor2_4
     - 11
     - c09_02 4, c09_03 4, c10_02 2, c10_03 1
     - 135, 226
   * - nand2_2
     - 6
     - c09_02 4, c09_03 2
     - 59, 95
   * - inv_2
     - 3
     - c09_02 2, c10_03 1
     - 79, 122

No net lay beyond its driver's reach, so no ``buf_8`` was taken, and the slew repair found nothing
to repair. The layout stage routed 44 nets again (the 20 patch nets, the nets of the rewired pins
and the tie nets that lost pins) and mended no antenna. The 165 trunk nets are as they were.
``eco_107`` and ``eco_74`` are left with no load, in place and with their inputs connected. Their
output nets keep no wire. The patch report now lists such cells when a pin rewire leaves them, so
for release 1.3 it names ``eco_225``, the old driver of ``access_rdata[4]``'s D input, which the 1.3
record did not.

Paths of the changed terms
--------------------------

The timing stage reports the worst path through each rewired pin and to the enable, at ss with
the aging derate, on the 1.4 layout and with the same script on the 1.3 layout:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.3 arrival, slack (ns)
     - 1.4 arrival, slack (ns)
   * - Through ``eco_108`` C (first term) to the enable
     - 10.50, 3.34
     - 10.85, 3.00
   * - Through ``eco_123`` C1 (top term) to the enable
     - 5.52, 8.59 (from ``peak_magnitude[15]``)
     - 8.51, 5.33
   * - Through ``eco_75`` B2 to the enable
     - 13.65, 0.19 (carry chain)
     - 8.25, 5.60
   * - Through ``eco_286`` B to ``peak_magnitude[15]`` D
     - 12.65, 1.74 (carry chain)
     - 7.24, 7.15
   * - Worst path to the enable
     - 13.65, 0.19 (carry chain, ``eco_74``, ``eco_75``)
     - 13.53, 0.25 (carry chain, ``eco_77``, ``eco_122``)

The top term through the tree, stage by stage on the 1.4 layout::

   3.86 ^ u_class_sum.sv_voxel[15]$_DFF_P_/Q (sdfxtp_1)
   4.65 ^ load_slew12877/X (buf_4)
   5.00 v spare_c10_03_inv_1/Y (inv_2)          sign inverted
   5.54 ^ spare_c10_03_nor2_4/Y (nor2_4)        bit 14 clear and sign set
   5.89 v spare_c09_03_nand2_3/Y (nand2_2)      quad
   6.35 ^ spare_c09_03_nor2_3/Y (nor2_4)        half
   6.76 v spare_c09_02_nand2_3/Y (nand2_2)      !m15, in place of eco_net_262
   6.99 ^ spare_c09_02_nand2_1/Y (nand2_2)
   7.13 v spare_c09_02_inv_1/Y (inv_2)          p15 & !m15
   7.43 ^ eco_123/Y (a211oi_1)
   7.73 v eco_139/Y (o21ai_0)
   8.51 ^ eco_151/Y (a21oi_1)
   required 13.85 ns, slack 5.33 ns

The first term, stage by stage on the 1.4 layout::

   3.89 ^ u_class_sum.sv_voxel[0]$_DFF_P_/Q (sdfxtp_1)
   4.68 ^ load_slew12871/X (buf_4)
   5.27 v spare_c10_02_nor2_2/Y (nor2_4)        p0 & !m0, in place of eco_107
   6.27 v eco_108/X (maj3_1)
   6.52 ^ eco_109/Y (a21oi_1)
   ...                                          ripple of bits 2 to 14 as in 1.3
   9.76 ^ eco_123/Y (a211oi_1)
  10.07 v eco_139/Y (o21ai_0)
  10.85 ^ eco_151/Y (a21oi_1)
   required 13.85 ns, slack 3.00 ns

Tries
-----

Three structures were planned. Two were built with ``make metal-1.4-timing`` on the 1.3 final
database in folders of their own and judged on extracted parasitics, and the third was not
needed.

.. list-table::
   :header-rows: 1

   * - Try
     - Structure
     - Spares
     - Setup at ss
     - Transition
   * - 1
     - The two changes, with the top term as an AND of ``peak_magnitude[15]`` and
       ``eco_net_262`` (``eco/release_1_4/tries/top_and_structure.v``)
     - 4
     - -0.218 ns on the enable
     - met
   * - 2, first build
     - The two changes, with ``!m15`` from a tree of the voxel bits that takes over
       ``eco_net_262``
     - 20
     - +0.20 ns on the enable
     - 5 pins at 1.03 ns on ``peak_magnitude[0]``, whose inverter stood 95 um out
   * - 2
     - As the first build, the inverter named as a repeater
     - 20
     - +0.25 ns on the enable
     - met, ``make metal-check`` passes

Try 1's worst path, as its report gave it::

   3.86 v u_class_sum.sv_voxel[2]$_DFF_P_/Q (sdfxtp_1)
   4.33 v load_slew12879/X (buf_4)
   6.05 v eco_63/X (or4_1)                      carry chain of the 1.1 ECO
   7.01 v eco_64/X (or3_1)
   8.08 v eco_65/X (or3_1)
   8.72 ^ eco_66/Y (nor3_1)
   9.13 v eco_68/Y (nand2_1)
  10.25 v eco_69/X (or3_1)
  12.27 v eco_74/X (or4b_2)                     eco_net_262, 0.13 ns later with the new load
  12.55 ^ spare_c09_02_nand2_3/Y (nand2_2)      p15 & !m15
  12.68 v spare_c09_02_inv_1/Y (inv_2)
  12.98 ^ eco_123/Y (a211oi_1)
  13.28 v eco_139/Y (o21ai_0)
  14.06 ^ eco_151/Y (a21oi_1)
   required 13.84 ns, slack -0.22 ns

Budgets
-------

The plan's budget of the top term is in its section on release 1.4. The budget of the first term,
from the slow Liberty with the 1.092 late derate at 0.22 fF per um, with the routed lengths of the
built patch and 10 um for each net of the 1.3 ripple, takes the worse of rise and fall at every
stage and so lands 2.3 ns above the extracted arrival::

   stage                                   load fF  delay ns  arrival ns  transition ns
   start                                                           3.890          0.300
   buf_4 A to X, 882 um                      280.9     1.230       5.120          1.203
   nor2_4 B to Y, 234 um                      54.4     1.028       6.148          0.672
   maj3_1 C to X, 10 um                        4.5     1.122       7.270          0.142
   a21oi_1 B1 to Y, 10 um                      3.9     0.259       7.529          0.205
   o21ai_0 A2 to Y, 10 um                      4.5     0.413       7.942          0.335
   o221ai_1 C1 to Y, 10 um                     4.6     0.399       8.342          0.245
   a21oi_1 A1 to Y, 10 um                      4.5     0.343       8.685          0.204
   a221oi_1 C1 to Y, 10 um                     4.6     0.498       9.183          0.456
   nor2_1 B to Y, 10 um                        4.5     0.351       9.533          0.229
   a221oi_1 C1 to Y, 10 um                     3.9     0.481      10.014          0.423
   o21ai_0 A2 to Y, 10 um                      4.5     0.517      10.532          0.350
   o221ai_1 C1 to Y, 10 um                     4.6     0.407      10.939          0.248
   a2bb2oi_1 B2 to Y, 10 um                    4.6     0.357      11.296          0.219
   a211oi_1 B1 to Y, 10 um                     3.9     0.493      11.789          0.361
   o21ai_0 A2 to Y, 15 um                      5.7     0.538      12.328          0.404
   a21oi_1 A1 to Y, 0 um                      21.0     0.838      13.166          0.720
   required 13.840 ns, slack 0.674 ns

Try 1's budget, from ``eco_net_262`` at its 1.3 arrival::

   stage                                   load fF  delay ns  arrival ns  transition ns
   start                                                          12.140          0.800
   nand2_2 B to Y, 70 um                      19.9     0.551      12.691          0.291
   inv_2 A to Y, 60 um                        15.6     0.249      12.940          0.150
   a211oi_1 C1 to Y, 5 um                      2.8     0.342      13.282          0.307
   o21ai_0 A2 to Y, 15 um                      5.7     0.512      13.794          0.401
   a21oi_1 A1 to Y, 0 um                      21.0     0.837      14.631          0.720
   required 13.840 ns, slack -0.791 ns

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.3
     - Release 1.4
   * - Setup, func at ss with the aging derate
     - ≥ 0
     - +0.251 ns
     - +0.252 ns
   * - Setup, shift at ss
     - ≥ 0
     - +1.82 ns
     - +1.82 ns
   * - Hold, worst of both modes and corners
     - ≥ 0
     - +0.086 ns
     - +0.086 ns
   * - Peak enable, worst path (the flow's timing)
     - ≥ 0
     - +0.19 ns
     - +0.25 ns
   * - Max transition and capacitance
     - 1.0 ns data, 0.5 ns clock
     - met (electrical 19 of 19)
     - met (electrical 19 of 19)
   * - ``clk_core`` insertion and skew, ss with the aging derate
     - 3.5 ns, 0.6 ns
     - 3.366 / 0.516 ns
     - 3.367 / 0.518 ns
   * - ``clk_core`` typical and fast
     -
     - 1.827 / 0.283, 1.231 / 0.198 ns
     - 1.827 / 0.284, 1.231 / 0.198 ns
   * - ``clk_reg`` insertion and skew, ss with the aging derate
     - 3.5 ns, 0.6 ns
     - 2.232 / 0.143 ns
     - 2.232 / 0.143 ns
   * - Clock-trunk report
     - none off the rule
     - 165 nets, none off; 3,722 pin-access pieces, at most 2.35 um out
     - 165 nets, none off; 3,722 pin-access pieces, at most 2.35 um out
   * - Power of the workload run
     -
     - 158.6 mW (leakage 0.161 mW)
     - 158.6 mW (leakage 0.161 mW)
   * - Static IR drop
     - 3%
     - 1.53% (27.6 mV)
     - 1.53% (27.6 mV)
   * - Cell area, wire length
     -
     - 616,205 um², 4,038,249 um
     - 616,205 um², 4,041,920 um
   * - Synthesized standard cells (sign-off count, SRAMs aside)
     -
     - 39,042
     - 39,077
   * - Cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     -
     - 165
     - 152
   * - DRC, LVS, antennas
     - clean
     - 0, clean, 0
     - 0, clean, 0
   * - Coverage, lines and branches
     - 90%
     - 99.7%, 99.6%
     - 99.7%, 99.6%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Gate-level simulation
     - every run
     - 24 of 24
     - 24 of 24
   * - Scan shift
     - every chain
     - 16 chains, chain 0 723 flops
     - 16 chains, chain 0 723 flops

The synthesized netlist grows by 35 cells, since synthesis maps ``>=`` differently; the layout
keeps its cells and equivalence proves it against that netlist. Setup and hold move by a
picosecond, on paths beside the rerouted nets. The figures through the SRAMs rest on their
typical-only view and are estimates.

Not run or not judged
---------------------

The third structure of the plan (the 0x8000 tie on the enable gate's early input) was not built.
Metal density is not checked beyond the kit's DRC deck. ``make signoff RELEASE=1.1`` and
``RELEASE=1.2`` were not run on this build; their final DEFs equal their releases by hash.
