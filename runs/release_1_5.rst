Release 1.5
===========

Release 1.5 sets STATUS.DONE at the ``clk_core`` edge that clears BUSY. Releases 1.0 to 1.4 set
DONE one edge later, so a STATUS read made in the cycle between returned BUSY 0 with DONE 0, the
value of an aborted volume, although the volume had ended normally. A driver that polls until
BUSY reads 0 and then tests DONE in the same value judged such a volume aborted.

Cause and fix
-------------

In ``saft_sequencer`` state DRAIN cleared ``busy`` and raised the one-cycle register
``volume_done`` at the same edge, the edge after the one that empties the output. ``saft_regs``
set its DONE flag from that register one edge later, while a STATUS read returns ``busy`` and the
flag as they stand in the access cycle. ``eco/release_1_5/rtl.patch`` makes ``volume_done`` the
register's former next state, high in the cycle whose edge ends the volume (DRAIN with the output
idle, or START with N = 0, and no ABORT in that cycle). DONE is then set at the edge that clears
``busy``, and the register is gone from the RTL.

The change was built into the release 1.4 layout as a metal-only ECO with ``make
metal-1.5-layout``. The structure ``eco/release_1_5/done_structure.v`` moves pin A1 of
``_56542_`` (``o21a_1``, the DONE flag's next state) from ``u_sequencer.volume_done`` to
``_30481_``, the net at the removed register's D input, driven by an ``a21oi_4`` 17 um away. The
patch search gained the option ``--removed`` for a register that the change removes. It proved by
SAT that the flag's D input equals the 1.5 netlist's and that ``u_sequencer.volume_done$_DFF_P_``
keeps only the SCD pin of the next flop of its scan chain::

  metal_patch: 12311 shared endpoints, 4816 alike in structure, 7494 proved equal, 1 differ, 0 new
  metal_patch: removed register u_sequencer.volume_done$_DFF_P_ keeps 1 scan loads
  metal_patch: outputs of the mapped patch proved equal by SAT: 1
  metal_patch: structures 1: 1 outputs, 1 pins rewired, 0 layout cells left driving nothing

The layout stage used no spare and routed two nets again, ``_30481_`` and
``u_sequencer.volume_done``. The timing stage on extracted parasitics gives the path through the
moved pin 4.32 ns of slack at ss (from ``u_stream_fetch.iv_valid``, arrival 10.17 ns). The
block's worst setup and hold slacks in that script are 0.001 ns (``u_class_sum.product[65]``) and
0.097 ns, as on the 1.4 layout, and ``make metal-check`` passes.

Test
----

The small run of the bench now ends with status_end (``eco/release_1_5/tb.patch``), since the
sign-off takes twelve runs at most. It plays volume 1 of case ``held`` (N = 1) 17 times, each
time with DONE cleared before START and the last voxel word held with ``vox_ready`` low. It then
raises a STATUS read at one ``clk_reg`` phase and releases the word so that it is taken 2 to 18
``clk_core`` edges after the request, one edge later in each volume. That range runs past the
acknowledge, five ``clk_reg`` edges after the request, so it brackets the cycle in which the read
is made. Every read must show BUSY alone or DONE alone, and the run fails unless both kinds were
seen, on adjacent take edges. On the 1.5 RTL the reads show DONE up to edge 4 and BUSY from edge
5. ``make test-status-end-bad`` runs the 1.5 bench with the 1.4 sequencer, which fails at both
radii::

  ERROR at 974031.7 ns, core cycle 79839: STATUS reads 00000010 with the last word taken at clk_core
  edge 4 after the request: BUSY 0 with DONE 0 at the end of a volume that was not aborted
  the testbench failed the copy of the release 1.5 sources with the release 1.4 sequencer, as it must
  ERROR at 805513.1 ns, core cycle 66026: STATUS reads 00000010 with the last word taken at clk_core
  edge 4 after the request: BUSY 0 with DONE 0 at the end of a volume that was not aborted
  the testbench failed the copy of the saft_r2 sources with the release 1.4 sequencer, as it must

The test was also run on its own (``+test=status_end``) in the four-state simulator and in
Verilator, at radius 3 and 2, on the 1.4 and the 1.5 RTL, and failed and passed in the same way.

Sign-off
--------

Run ``release_1_5``: ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` at commit 7cea828 on the
working build, in which ``make metal-1.4-layout`` had rebuilt the 1.0 to 1.4 layouts from an empty
``build/`` with the final DEFs of their releases (1.4: a08b3cd9...). The documents were being
edited beside it and were committed after it. 42 minutes::

  SIGNOFF PASS saft: 31 passed; not applicable: rebuilt, levels, faults (report.json release true)
  PASS  frozen       8 of 8 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       16 of 16 items passed
  figures: setup_slack_ns=0.25177 hold_slack_ns=0.085678 synth_cells=39263 power_mw=158.61
  signoff: check-floorplan, clock-report, trunk-report, scan-shift, reset-sim, check-views,
  check-views-open, check-derate and metal-check passed

The frozen comparison started from the 1.4 final DEF and kept base layers, ports, pins, pin order,
outline and clock tree, with met5 and via4 held as they were, and with no exception: 0 cells
added, removed, moved or resized, 2 nets rerouted. The 1.5 ``final.def`` is 4b4d71fed2c0c26a...
(SHA-256). ``equiv`` proved the layout equal to the 1.5
synthesized netlist and ``rtl`` to the 1.5 RTL, with the removed register left in the layout
unlisted.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.4 (``release_1_4``)
     - Release 1.5 (``release_1_5``)
   * - Setup, func and shift at ss
     - ≥ 0
     - +0.252 ns, +1.82 ns
     - +0.252 ns, +1.816 ns
   * - Hold, worst of both modes and corners
     - ≥ 0
     - +0.086 ns
     - +0.086 ns (ff)
   * - ``clk_core`` insertion and skew at ss with aging
     - ≤ 3.5 ns, ≤ 0.6 ns
     - 3.367 ns, 0.518 ns
     - 3.367 ns, 0.518 ns
   * - Power, workload run; static drop
     - 3% a rail
     - 158.6 mW; 1.53%
     - 158.6 mW; 1.53% (27.6 mV)
   * - Cells synthesized
     - ≤ 72,000
     - 39,077
     - 39,263
   * - Coverage, lines and branches
     - 90%
     - 99.7%, 99.6%
     - 99.7%, 99.6%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Gate-level runs
     - every run
     - 24 of 24
     - 24 of 24
   * - DRC, LVS, antennas
     - clean
     - clean
     - 0 violations, LVS clean, 0 antenna nets
   * - Scan chains
     - every chain shifts
     - 16 chains, 716 to 723 flops
     - 16 chains, 716 to 723 flops, 87 on ``clk_reg``

The trunk report finds 167 trunk nets, none off the rule, as at ``clean_1_4``. Figures through the
SRAMs rest on their typical-only timing view and are estimates.

Not run
-------

- The release run started from the working build, not from a clean clone. Its 1.0 to 1.4 layouts
  were rebuilt from an empty ``build/`` earlier in the same session and matched their releases by
  hash. ``.ci/run`` runs on a clean checkout at each landing.
- START with N = 0 now sets DONE one edge earlier too. No test measures that edge. The next
  access after the START write is made at least five ``clk_reg`` cycles later, so no read can fall
  in the cycle between.
- ``make signoff RELEASE=1.4`` and the earlier releases were not run again at this commit. Their
  make rules and scripts are unchanged, and ``make metal-1.4-layout`` rebuilt their layouts.
