Release 1.2
===========

Release 1.2 is commit 1a3add4. It puts 2,670 spare cells into the base layers of the
release 1.1 layout, so that a fix found after the masks are made can change only the metal
masks, and adds no function. It was built from a clean clone with an empty ``build/`` in a
sibling folder of the working checkout, in two runs on the same build (8 threads):

1. ``make signoff``, which rebuilt the 1.0 synthesis and layout, the 1.1 ECO, the spare stage and
   the finish of the 1.2 layout, the hand-off views of that layout in ``build/spares/views`` and
   the pictures, ran the whole sign-off with ``signoff/saft.toml`` and then the project's own
   checks. It took 24 minutes.
2. ``signoff run signoff/saft.toml --release -j 8``, the release bars, with nothing allowed open.
   It took 20 minutes.

The same build then signed off the two earlier releases again:

3. ``make signoff RELEASE=1.1``, with ``signoff/saft_1_1.toml`` on the 1.1 layout. It took
   21 minutes.
4. ``make signoff RELEASE=1.0``, with ``signoff/saft_1_0.toml`` on the 1.0 layout. It took
   21 minutes.

The clean build made the same ``final.def`` for release 1.0 as release 1.0's build (SHA-256
6aaf68a8f83ae149...) and for release 1.1 as release 1.1's (573c852b3d580317...). The 1.2 ``final.def`` is
81c4f29c6648945f..., the same as that of the working build of run ``signoff_1_2``.

Verdicts
--------

::

  make signoff:
  SIGNOFF PASS saft: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       7 of 7 items passed
          note: clock_tree: frozen.except allows 218 changes
  PASS  goals        4 of 4 items passed
  PASS  record       16 of 16 items passed
  signoff: check-floorplan passed
  signoff: clock-report passed
  signoff: trunk-report passed
  signoff: scan-shift passed
  signoff: reset-sim passed
  signoff: check-views passed
  signoff: check-derate passed

  signoff run signoff/saft.toml --release:
  SIGNOFF PASS saft: 31 passed; not applicable: rebuilt, levels, faults

  make signoff RELEASE=1.1:
  SIGNOFF PASS saft_1_1: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       16 of 16 items passed
  every own check passed, the ECO's exceptions (eco-check) included

  make signoff RELEASE=1.0:
  SIGNOFF PASS saft_1_0: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       16 of 16 items passed
  every own check passed

``frozen`` compared the spare layout's DEF with the 1.1 final DEF and was judged: ports, placement,
pins, pin order, outline and clock tree unchanged. The only exceptions are the 178 spare flops
and 40 spare clock gates, which the clock-tree comparison counts as added clock cells although
their clock pins are tied low. ``goals`` held ``cells_moved`` to 0. ``equiv`` proved the 1.2
netlist equal to the 1.1 synthesized netlist, so the spares add no function, and ``rtl`` proved
it against the 1.1 RTL. Releases 1.1 and 1.0 passed as their records say, every figure within the
record check's 2%.

Spare cells
-----------

``make spare-report`` measured the spares as placed (``build/spares/reports/distances.txt``):

::

  spare cells 2670 in 138 clusters, area 29035 um2, 5.3% of the 50080 other logic cells of the layout
  distance from a logic cell to the nearest cluster centre: largest 361.2 um, 99% within 148.2 um, mean 76.0 um
  Manhattan distance from a logic cell to the nearest cluster centre: largest 402.2 um, 99% within 194.7 um
  logic cells farther than 150 um from every cluster centre: 500
  largest distance from a spare to its cluster centre 31.3 um
  spares by master: a21oi_2 178, buf_8 178, conb_1 138, dlygate4sd3_1 178, inv_2 356, mux2_2 178, nand2_2 356, nor2_4 356, o21ai_2 178, sdfxtp_1 178, sdlclkp_4 40, xnor2_2 178, xor2_2 178

The outer bands below and above the banks hold the port 1 read registers and port buffers under
the wiring of the macro pins. The legalizer found no free sites there away from routed wire, so
the clusters aimed at those bands stand at the mouths of the bank gaps. All 500 logic cells that
lie farther than 150 um from a cluster are in those bands, and every logic cell between the bank
rows lies within 146 um. The spare stage moved no 1.1 cell, and the router moved the 1.1 wires
that crossed a spare (619 nets rerouted, ``frozen`` figure ``nets_rerouted``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.1
     - Release 1.2
   * - Setup, func at ss with the aging derate
     - ≥ 0
     - +0.271 ns
     - +0.271 ns
   * - Setup, shift at ss
     - ≥ 0
     - +1.88 ns
     - +1.88 ns
   * - Hold, worst of both modes and corners
     - ≥ 0
     - +0.085 ns
     - +0.085 ns
   * - ``clk_core`` insertion and skew, ss with the aging derate
     - 3.5 ns, 0.6 ns
     - 3.358 / 0.514 ns
     - 3.360 / 0.510 ns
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
     - 158.5 mW (leakage 0.161 mW)
     - 158.5 mW (leakage 0.161 mW)
   * - Static IR drop
     - 3%
     - 1.53%
     - 1.53% (27.6 mV)
   * - Cell area
     -
     - 587,169 um²
     - 616,205 um²
   * - Synthesized standard cells (sign-off count, SRAMs aside)
     -
     - 39,036
     - 39,036
   * - Spare cells, clusters, area
     -
     -
     - 2,670, 138, 29,035 um² (4.9% of the cell area)
   * - Frozen: cells added, removed, moved, resized
     -
     - 414, 213, 0, 0 (against 1.0)
     - 2,670, 0, 0, 0 (against 1.1)
   * - Scan chains
     - every chain shifts
     - 16, chains 0 and 1 with 722 flops
     - 16, as 1.1 (spare flops join no chain)

DRC found nothing in the GDS, LVS was clean, and no net breaks an antenna rule. Coverage was
99.7% of lines and 99.6% of branches, and the mutants 29 of 30 and 17 of 20, with the four known
survivors (21, 91, 95, 101) of the verification document. ``make check-views`` read the 1.2
views back.

What was not checked
--------------------

The spares' own function is not simulated, since their outputs are open. The figures through
the SRAMs rest on their typical-only view and are estimates, as in every release. Metal density
is not checked by the sign-off DRC.
