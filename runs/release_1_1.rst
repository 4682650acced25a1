Release 1.1
===========

Release 1.1 is commit b406449. It adds the GATE register and the depth-gated column peak to
release 1.0 by an ECO on the 1.0 layout (runs/eco_1_1.rst has the ECO itself). It was built from a
clean clone with an empty ``build/`` in a sibling folder of the working checkout, in two runs on
the same build (8 threads):

1. ``make signoff``, which rebuilt the 1.0 synthesis and layout, the ECO (patched sources, their
   synthesis, patch search, patch, repair and finish), the hand-off views of the ECO's layout and
   the pictures, ran the whole sign-off with ``signoff/saft.toml`` and then the project's own
   checks. It took 24 minutes.
2. ``signoff run signoff/saft.toml --release -j 8``, the release bars, with nothing allowed open.
   It took 21 minutes.

The 1.0 layout that the clean build made has the same ``final.def`` as release 1.0's build
(SHA-256 6aaf68a8f83ae149...), and the ECO's ``final.def`` equals that of the working build of
run ``eco_1_1`` (573c852b3d580317...).

Verdicts
--------

::

  make signoff:
  SIGNOFF PASS saft: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 213 changes
          note: clock_tree: frozen.except allows 14 changes
  PASS  goals        4 of 4 items passed
  PASS  record       16 of 16 items passed
  signoff: check-floorplan passed
  signoff: clock-report passed
  signoff: trunk-report passed
  signoff: scan-shift passed
  signoff: reset-sim passed
  signoff: check-views passed
  signoff: check-derate passed
  signoff: eco-check passed

  signoff run signoff/saft.toml --release:
  SIGNOFF PASS saft: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` compared the ECO's DEF with the 1.0 final DEF and was judged: ports, placement, pins,
pin order, outline and clock tree unchanged but for the listed exceptions (the 213 removed 1.0
cells, and the 12 GATE flops and their two clock gates). ``goals`` held ``cells_moved`` to 0 and
the die area and line time to the specification. ``equiv`` proved the ECO's netlist equal to the
1.1 synthesized netlist, and ``rtl`` to the patched RTL. The checks not applicable are
``rebuilt`` (no rebuilt view is listed), ``levels`` (no macro is a hardened block of the project)
and ``faults`` (no fault special to the project is listed).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
   * - Setup, func at ss with the aging derate
     - ≥ 0
     - +0.298 ns
     - +0.271 ns
   * - Hold, worst of both modes and corners
     - ≥ 0
     - +0.076 ns
     - +0.085 ns
   * - ``clk_core`` insertion and skew, ss with the aging derate
     - 3.5 ns, 0.6 ns
     - 3.349 / 0.503 ns
     - 3.358 / 0.514 ns
   * - Clock-trunk report
     - none off the rule
     - 165 nets, none off
     - 165 nets, none off; 3,722 pin-access pieces, at most 2.35 um out
   * - Static IR drop
     - 3%
     - 1.53% at 158 mW
     - 1.53% at 158.5 mW
   * - Cell area
     -
     - 585,721 um²
     - 587,169 um²
   * - Synthesized standard cells (sign-off count, SRAMs aside)
     -
     - 38,981
     - 39,036
   * - Line time, workload
     - 2,400 cycles
     - 2,060
     - 2,060
   * - ECO: cells added, removed, moved, resized
     -
     -
     - 414, 213, 0, 0
   * - Scan chains
     - every chain shifts
     - 16, 716 or 717 flops
     - 16, chains 0 and 1 with 722 flops

DRC found nothing in the GDS, LVS was clean, and no net breaks an antenna rule. Coverage was
99.7% of lines and 99.6% of branches, and the mutants 29 of 30 and 17 of 20, with the four known
survivors (21, 91, 95, 101) of the verification document.
