Release 1.3
===========

Release 1.3 is commit f837430. It builds STATUS bit 4, STALL, into the release 1.2 layout as a
metal-only ECO: no cell is added, removed, moved or resized, fill included, and only the signal
metals and their vias change. The larger depth on a peak tie, asked for with it, is not built
(run ``peak_tie_tries``) and stands in ``signoff/pending``. The release was built from a clean
clone with an empty ``build/`` in a sibling folder of the working checkout, in five runs on the
same build (8 threads):

1. ``make signoff``, which rebuilt the 1.0 synthesis and layout, the 1.1 ECO, the 1.2 spare stage
   and the 1.3 metal-only stages, the hand-off views of the 1.3 layout in ``build/metal/views`` and
   the pictures, ran the whole sign-off with ``signoff/saft.toml`` and then the project's own
   checks, ``metal-check`` included.
2. ``signoff run signoff/saft.toml --release -j 8``, the release bars, with nothing allowed open.
3. ``make signoff RELEASE=1.2``, ``RELEASE=1.1`` and ``RELEASE=1.0`` on the same build.

A first clean build at commit 19a5474 passed every check but ``record``, since the new flop adds
four excepted endpoints (1,036 against the 1,032 of release 1.2), which the record holds exactly.
Commit f837430 records the 1.3 figures under ``saft`` and was then built again from a clean clone.
Both builds and the working build made the same ``final.def`` (SHA-256 9258f42d6e2e09c8...). The
clean build also made the same ``final.def`` for release 1.0 (6aaf68a8f83ae149...), 1.1
(573c852b3d580317...) and 1.2 (81c4f29c6648945f...) as their releases.

Verdicts
--------

::

  make signoff (34 minutes):
  SIGNOFF PASS saft: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       9 of 9 items passed
          note: clock_tree: frozen.except allows 1 changes
  PASS  goals        7 of 7 items passed
  PASS  record       16 of 16 items passed
  signoff: check-floorplan passed
  signoff: clock-report passed
  signoff: trunk-report passed
  signoff: scan-shift passed
  signoff: reset-sim passed
  signoff: check-views passed
  signoff: check-derate passed
  signoff: metal-check passed

  signoff run signoff/saft.toml --release (26 minutes):
  SIGNOFF PASS saft: 31 passed; not applicable: rebuilt, levels, faults

  make signoff RELEASE=1.2 (28 minutes):
  SIGNOFF PASS saft_1_2: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       16 of 16 items passed
  every own check passed

  make signoff RELEASE=1.1 (26 minutes):
  SIGNOFF PASS saft_1_1: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       16 of 16 items passed
  every own check passed, the ECO's exceptions (eco-check) included

  make signoff RELEASE=1.0 (23 minutes):
  SIGNOFF PASS saft_1_0: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       16 of 16 items passed
  figures: setup_slack_ns=0.29815 hold_slack_ns=0.076487 synth_cells=38981 power_mw=158.37
  every own check passed

``make signoff RELEASE=1.0`` ran last, on the same build, after the record above was first
written; its layout is byte for byte that of release 1.0, and record passed all 16 items against
the 1.0 figures (setup 0.298 ns, hold 0.076 ns, as in release 1.0).

The frozen comparison started from the 1.2 final DEF and kept base layers, ports, pins, pin order,
outline and clock tree, with met5 and via4 held as they were. Its one exception is the spare flop
``spare_c05_03_flop_1``, whose clock pin leaves its tie for a leaf of ``clk_core``. ``goals`` held
cells added, removed, moved and resized to 0, and ``equiv`` proved the layout equal to the 1.3
synthesized netlist.

The patch
---------

``make metal-patch`` found two changed endpoints, one of them on the new register: the D input of
``u_regs.stall_flag``, whose cone of 20 gates was cut to 7 at nets that the layout already has,
and ``u_regs.access_rdata[4]``, the read-back, cut from 48 gates to 4. Mapped for the least area they take 26 spare gates and the flop, and the stages used 33 spares:

.. list-table::
   :header-rows: 1

   * - Type
     - Used
     - From target, mean and largest (um)
     - Farthest other pin of its nets (um)
   * - nand2
     - 15
     - 84, 138
     - 566
   * - nor2
     - 7
     - 58, 107
     - 834
   * - inv
     - 4
     - 93, 108
     - 337
   * - buf_8
     - 6 (4 for nets past their driver's reach, 2 in the slew repair)
     - 22, 43 (the first 4)
     - 566
   * - scan flop
     - 1
     - 193
     - 203

The nor2 whose net reaches 834 um takes ``vox_ready`` from the east port. The flop is
``spare_c05_03_flop_1`` on ``clock_leaf_4`` (4 sinks, arrival 3.076 ns against 3.145 ns for the
four registers behind ``vox_ready``, 13.7 um of new leaf wire), spliced into chain 0, which grows
from 722 to 723 flops. The layout stages routed 66 nets again and 6 in the slew repair, and the
frozen check counts 165 nets rerouted. The router mended 6 antennas with metal jumpers and no
diode, and held the 165 trunk nets as they were. ``make metal-check`` passed: no spare or leaf
beyond its reach, and no setup, hold or transition miss on the extracted parasitics.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.2
     - Release 1.3
   * - Setup, func at ss with the aging derate
     - ≥ 0
     - +0.271 ns
     - +0.251 ns
   * - Setup, shift at ss
     - ≥ 0
     - +1.88 ns
     - +1.82 ns
   * - Hold, worst of both modes and corners
     - ≥ 0
     - +0.085 ns
     - +0.086 ns
   * - Setup on the new flop's input from ``vox_ready`` (the flow's timing)
     - ≥ 0
     -
     - +1.77 ns
   * - Max transition and capacitance
     - 1.0 ns data, 0.5 ns clock
     - met (electrical 19 of 19)
     - met (electrical 19 of 19)
   * - ``clk_core`` insertion and skew, ss with the aging derate
     - 3.5 ns, 0.6 ns
     - 3.360 / 0.510 ns
     - 3.366 / 0.516 ns
   * - ``clk_core`` typical and fast
     -
     - 1.825 / 0.281, 1.229 / 0.196 ns
     - 1.827 / 0.283, 1.231 / 0.198 ns
   * - ``clk_reg`` insertion and skew, ss with the aging derate
     - 3.5 ns, 0.6 ns
     - 2.232 / 0.143 ns
     - 2.232 / 0.143 ns
   * - Clock-trunk report
     - none off the rule
     - 165 nets, none off
     - 165 nets, none off; 3,722 pin-access pieces, at most 2.35 um out
   * - Power of the workload run
     -
     - 158.5 mW (leakage 0.161 mW)
     - 158.6 mW (leakage 0.161 mW)
   * - Static IR drop
     - 3%
     - 1.53% (27.6 mV)
     - 1.53% (27.6 mV)
   * - Cell area, wire length
     -
     - 616,205 um², 4,029,720 um
     - 616,205 um², 4,038,249 um
   * - Synthesized standard cells (sign-off count, SRAMs aside)
     -
     - 39,036
     - 39,042
   * - Cells added, removed, moved, resized
     - 0
     - 2,670 added (spares), none else
     - 0, 0, 0, 0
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
     - 16 chains
     - 16 chains, chain 0 723 flops

Setup falls by 20 ps, on paths near the patch nets that the router moved. The figures through the
SRAMs rest on their typical-only view and are estimates.

Not run or not judged
---------------------

The tie rule's sources are not part of the release and were not signed off. Metal density is not
checked beyond the kit's DRC deck. The hold of the new flop's scan splice is within the hold
figure above, which covers both modes.
