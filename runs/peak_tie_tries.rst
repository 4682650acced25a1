Peak tie rule on the release 1.2 spares
=======================================

Release 1.3 was to keep the larger depth on a tie of the column peak, from spares alone. The
plan's section on release 1.3 gives the structure and its budget. Four tries were built with
``make metal-layout metal-timing`` on the 1.2 final database, on top of the STALL change, and
judged on extracted parasitics at ss with the aging derate. All four miss, so release 1.3 carries
STALL alone and the tie rule stands in ``signoff/pending`` (row ``peak_tie``). The rehearsal's
rebuild of the whole ``>=`` compare (run ``metal_eco_rehearsal``, -6.82 ns) is a fifth form.

Each try kept the layout's ``magnitude > peak_magnitude`` compare. Every output of each patch and
every register that a rewired pin reaches were proved equal to the 1.3 netlist by SAT before
layout (24 outputs), so the misses are of timing and transition only.

.. list-table::
   :header-rows: 1

   * - Try
     - Structure
     - Spare gates
     - Setup at ss
     - Pins over 1.0 ns transition
   * - 1
     - Tie gate after the compare: a spare ``a21oi_2`` in place of the enable gate ``eco_151``;
       equality from the voxel and peak registers without the negation; carry chain as spare
       logic mapped for least area
     - 125
     - -0.533 ns
     - 163
   * - 2
     - Tie on the enable gate's early input A2, so the compare meets no new gate; the same
       equality; carry chain as balanced trees given gate by gate
     - 176
     - -0.112 ns
     - 209
   * - 3
     - As 2, with the equality from the layout's magnitude nets (one XOR a bit)
     - 83
     - -0.376 ns
     - 116
   * - 4
     - As 3, with a repeater at each weak magnitude and peak net
     - 113
     - -2.665 ns
     - 97

The structure of try 4 is ``eco/peak_tie/peak_structure.v``. Tries 1 to 3 were earlier,
uncommitted forms of the same file and are described here only.

Cause
-----

The tie needs the equality of the 16-bit magnitude and peak: 16 XOR-type gates and an AND tree of
15. The two spare clusters within 100 um of the peak registers, ``c09_02`` and ``c09_03``, hold 60
spares (44 logic gates), with 4 ``xor2_2``, 4 ``xnor2_2`` and 4 ``mux2_2``. The next clusters
stand 162 to 236 um from the nearest peak register. The XOR gates therefore land 210 to 420 um from their inputs, which the layout drives with
X1 cells of the 1.1 ECO (reach 59 to 116 um) and with the peak flops (``sdfxtp_1``, 270 um). Try 1
also put a spare gate on the late path and found the least-area mapping of the carry chain a
ripple of nine levels. Try 2 removed both, but its peak taps took 2.37 ns at the flop. Try 3 cut
the equality to 16 XOR gates, whose weak inputs then took 3.04 ns. Try 4 gave every weak net a
repeater at the net, which used up the two near clusters and pushed the carry trees 219 um out,
onto the compare's path. Its repeaters are multi-input spares with every input on the weak net
(nor2_4 17.5 fF, a21oi_2 and o21ai_2 13.7 fF), which load the net more than the XOR input that
they shield (9.1 fF). A repeater with one input on the net and the others on the cluster tie's
free HI output would load it about half as much. That form was not tried, and the spare count
above would still decide the outcome.

Paths
-----

The reports of each try were written to ``build/metal/reports/timing.txt`` and overwritten by the
next build, so the paths are kept here as they were read. Try 1, worst path:

.. code-block:: text

   3.89 v u_class_sum.sv_voxel[3]$_DFF_P_/Q (sdfxtp_1)
   4.48 v load_slew12880/X (buf_4)
   5.61 ^ spare_c10_03_nor2_4/Y (nor2_4)        carry chain, least-area mapping
   6.20 v spare_c09_02_nand2_3/Y (nand2_2)
   6.58 ^ spare_c09_02_inv_3/Y (inv_2)
   7.03 v spare_c09_03_nand2_1/Y (nand2_2)
   7.25 ^ spare_c09_03_inv_3/Y (inv_2)
   7.63 v spare_c09_03_nand2_4/Y (nand2_2)
   8.05 ^ spare_c09_03_inv_1/Y (inv_2)
   8.35 v spare_c09_02_nand2_2/Y (nand2_2)
   8.85 ^ spare_c09_02_nor2_2/Y (nor2_4)
   9.23 v spare_c09_03_inv_4/Y (inv_2)
   9.60 ^ eco_85/Y (o21ai_0)                     the layout's magnitude and compare
  10.02 ^ load_slew12933/X (buf_1)
  10.68 ^ eco_86/X (xor2_1)
  11.01 v eco_119/Y (a22oi_1)
  11.26 ^ eco_120/Y (o21ai_0)
  11.66 v eco_121/Y (o221ai_1)
  12.08 ^ eco_122/Y (a2bb2oi_1)
  12.24 v eco_123/Y (a211oi_1)
  13.55 ^ eco_139/Y (o21ai_0)                    1.31 ns into 80 um of new wire
  14.30 v spare_c09_02_a21oi_2/Y (a21oi_2)       new tie gate
  required 13.76 ns at u_output.u_gate_peak.u_cell_copy2/GATE, slack -0.53 ns

Try 2, worst path:

.. code-block:: text

   5.62 ^ u_output.peak_magnitude[6]$_DFF_P_/Q (sdfxtp_1)   2.37 ns into 170 fF
   6.82 v spare_c09_05_inv_3/Y (inv_2)
   8.71 ^ spare_c09_04_xor2_1/X (xor2_2)
   9.74 v spare_c08_05_inv_4/Y (inv_2)
  10.87 v spare_c08_04_mux2_2/X (mux2_2)
  11.63 ^ spare_c09_04_nand2_1/Y (nand2_2)       AND tree
  11.86 v spare_c10_03_nor2_3/Y (nor2_4)
  12.53 ^ spare_c10_03_nand2_1/Y (nand2_2)
  12.80 v spare_c10_05_nor2_4/Y (nor2_4)
  13.19 v spare_c10_05_buf_2/X (buf_8)
  13.68 ^ spare_c09_02_a21oi_2/Y (a21oi_2)
  14.18 v eco_151/Y (a21oi_1)
  required 14.07 ns, slack -0.11 ns

Try 3, worst path:

.. code-block:: text

   4.35 v load_slew12879/X (buf_4)
   4.73 ^ spare_c09_02_nor2_4/Y (nor2_4)        carry trees
   5.37 v spare_c09_02_nand2_1/Y (nand2_2)
   5.86 ^ spare_c10_02_nor2_1/Y (nor2_4)
   6.16 v spare_c10_02_inv_4/Y (inv_2)
   6.85 ^ eco_92/Y (o21ai_0)
   9.89 ^ eco_93/X (xor2_1)                      3.04 ns into 390 um of new wire
  10.84 ^ spare_c11_03_xor2_2/X (xor2_2)
  11.41 v spare_c11_03_nand2_2/Y (nand2_2)       AND tree
  12.00 ^ spare_c10_02_nor2_3/Y (nor2_4)
  12.27 v spare_c10_03_nand2_1/Y (nand2_2)
  12.93 ^ spare_c10_03_nor2_3/Y (nor2_4)
  13.38 v spare_c09_02_a21oi_2/Y (a21oi_2)
  14.22 ^ eco_151/Y (a21oi_1)
  required 13.85 ns, slack -0.38 ns

Try 4, worst path:

.. code-block:: text

   4.36 v load_slew12879/X (buf_4)
   5.13 ^ spare_c09_02_nor2_2/Y (nor2_4)        carry trees, now 219 um out
   5.93 v spare_c10_02_nand2_4/Y (nand2_2)
   6.35 ^ spare_c10_02_nor2_4/Y (nor2_4)
   6.69 v spare_c10_02_inv_3/Y (inv_2)
   7.65 ^ spare_c10_02_nor2_3/Y (nor2_4)
   8.37 v spare_c10_02_nand2_2/Y (nand2_2)
   8.86 ^ eco_85/Y (o21ai_0)
   9.28 ^ load_slew12933/X (buf_1)
  10.68 ^ eco_86/X (xor2_1)
  11.84 v spare_c09_02_o21ai_1/Y (o21ai_2)      repeater
  12.39 ^ spare_c10_02_xor2_2/X (xor2_2)
  12.77 ^ spare_c10_02_buf_2/X (buf_8)
  13.38 v spare_c09_03_nand2_2/Y (nand2_2)       AND tree
  13.86 ^ spare_c08_02_nor2_2/Y (nor2_4)
  14.29 ^ spare_c08_02_buf_1/X (buf_8)
  14.58 v spare_c10_03_nand2_4/Y (nand2_2)
  15.14 ^ spare_c10_03_nor2_1/Y (nor2_4)
  15.61 v spare_c09_03_a21oi_1/Y (a21oi_2)
  16.52 ^ eco_151/Y (a21oi_1)
  slack -2.67 ns

Not built
---------

The two other structures of the plan were not built, since each needs the same equality next to
the peak registers: loading only the depth registers on a tie, behind their own clock gate, and a
decision one cycle later, which also needs the magnitude held in 16 spare flops on new clock
leaves. The plan's section gives the reasons. The tie rule needs a base-layer change.

Later
-----

The conclusion above was wrong. Release 1.4 built the tie rule in metal alone by changing two
terms of the layout's own compare, which needs no word equality (run ``release_1_4``). The RTL
and bench patches of the rule moved from ``eco/peak_tie/`` to ``eco/release_1_4/``, and
``eco/peak_tie/peak_structure.v`` stays as try 4 built it.
