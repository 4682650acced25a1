Release 1.1 of saft_r2
======================

Release 1.1 of ``saft_r2`` is commit a02d633. It sets STATUS.DONE at the ``clk_core`` edge at
which BUSY falls, as release 1.5 of ``saft`` does, from the same RTL change (the run record of
release 1.5). It is a metal-only ECO of the release 1.0 layout: one pin moved, two nets routed
again, no cell added, removed, moved or resized and no spare used.

A new run tried first
---------------------

The first try was a new run of the layout flow on the 1.1 sources (``make r2-finish``, final DEF
3fe28ee04abf1eeb...), judged with ``make r2-signoff SIGNOFF_FLAGS=--release`` (run
``r2_new_run_1_1`` at 7cea828). The sign-off failed its record check alone, and two own checks
failed:

::

  FAIL  record       15 of 16 items passed
        fail excepted_endpoints: 900, recorded as 908 (within 0.02)
  SIGNOFF FAIL saft_r2 (not signed off): 29 passed; failed: record
  trunk report: nets off the rule: 1
      off the rule: via M2M3_PR at 952.73 643.45, 2.5 um from every pin
  spare_plan: FAIL 1 logic cells lie beyond 150 um of every cluster, the farthest 170.3 um at
  (453.6, 1233.5), nearest cluster c02_05

Its timing was better than release 1.0's (+0.708 ns of setup, +0.082 ns of hold, 0.381 ns of
``clk_core`` skew at ss), but the placement moved so much with a change of one register that the
spare reach and the trunk rule, which release 1.0 met, broke, and every hand-off figure would have
changed. Release 1.0's layout met all of them, and the change fits into its metal as in ``saft``,
so release 1.1 was built as a metal-only ECO of it instead. The new run's make rules stay as they
are, since ``make r2-ci-flow`` runs them through stitching on the 1.1 sources.

The ECO
-------

``make r2-1.0-layout`` rebuilt release 1.0 in ``build/saft_r2_1_0`` from the release 1.4 sources
of ``saft`` with the derivative's patches, and gave the released ``final.def``
(cb1a61fbaa7935e2...). ``make r2-1.1-layout`` ran the metal-only stages of ``saft`` on it into
``build/saft_r2_1_1``, with the level's own synthesis as the new netlist. The structure
``saft_r2/release_1_1/done_structure.v`` moves pin B1 of ``_27934_`` (``a21oi_1``, in the DONE
flag's next state) from ``u_sequencer.volume_done`` to ``_15059_``, the net at the removed
register's D input, driven by a ``nor2b_2`` 6 um away::

  metal_patch: 6868 shared endpoints, 2599 alike in structure, 4268 proved equal, 1 differ, 0 new
  metal_patch: removed register u_sequencer.volume_done$_DFF_P_ keeps 1 scan loads
  metal_patch: outputs of the mapped patch proved equal by SAT: 1
  metal: 0 spares used, 1 endpoint pins moved
  metal: 2 nets routed again, 125 trunk nets held
  metal-check: the patch closes

The path through the moved pin keeps 3.95 ns of slack at ss in the ECO's timing script, whose
worst setup and hold slacks stay 0.497 ns and 0.095 ns, as on the 1.0 layout.

Sign-off
--------

Run ``r2_release_1_1``: ``make r2-signoff THREADS=12 SIGNOFF_FLAGS=--release`` at a02d633 on the
working build, after the run of ``saft`` release 1.5. 27 minutes::

  SIGNOFF PASS saft_r2: 31 passed; not applicable: rebuilt, levels, faults (report.json release true)
  PASS  frozen       8 of 8 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       16 of 16 items passed
  figures: bench_line_cycles=2059 synth_cells=19879 die_area_um2=4.7303e+06 power_mw=103.64
           setup_slack_ns=0.57725 hold_slack_ns=0.076938 excepted_endpoints=908
  r2-signoff: r2-checks passed
  r2-signoff: r2-1.1-check passed
  r2-signoff: r2-spare-report-check R2_SPARE_DEF=build/saft_r2_1_1/flow/final.def passed
  r2-signoff: r2-spare-report-bad-check R2_SPARE_DEF=build/saft_r2_1_1/flow/final.def passed
  r2-signoff: test-volume-max passed
  r2-signoff: test-volume-max-bad passed

``frozen`` started from the 1.0 final DEF and kept base layers, ports, pins, pin order, outline and
clock tree, with met5 and via4 held, with no exception: 0 cells added, removed, moved or resized,
2 nets rerouted. ``make r2-checks`` ran the floorplan, clock, SRAM hold, trunk, scan shift, reset
and view checks on the patched layout, each beside its bad input, with the floorplan and stitched
figures of the 1.0 layout. The 1.1 ``final.def`` is 5f0172e9d3084af3... and the GDS
69ada70038714724....

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0 (``r2_release_1_0``)
     - Release 1.1 (``r2_release_1_1``)
   * - Setup, func and shift at ss
     - ≥ 0
     - +0.577 ns, +3.385 ns
     - +0.577 ns, +3.385 ns
   * - Hold, both modes
     - ≥ 0
     - +0.077 ns (ff)
     - +0.077 ns (ff)
   * - ``clk_core`` at ss with aging
     - 3.5 ns, 0.6 ns
     - 3.040 ns, 0.470 ns, 5,878 sinks
     - 3.040 ns, 0.470 ns, 5,878 sinks
   * - Hold at the SRAM inputs
     - ≥ 0
     - +0.363 ns at ss, +0.133 ns at ff
     - +0.363 ns at ss, +0.133 ns at ff
   * - Static drop
     - 3%
     - 1.23% (22.1 mV) VDD, 1.05% VSS, at 103.6 mW
     - 1.23% (22.1 mV) VDD, 1.05% (19.0 mV) VSS, at 103.6 mW
   * - Trunk nets
     - met3 and met4, double width
     - 125, none off the rule
     - 125, none off the rule, pin access at most 2.13 um out of a pin
   * - Spares
     - every logic cell within 150 um
     - 112 clusters, largest distance 141.6 um (outer bands 128.5 um)
     - the same, none used
   * - Output line time
     - 2,400 cycles
     - 2,059 (workload)
     - 2,059 (workload)
   * - Cells synthesized
     - about 20,000
     - 19,789
     - 19,879
   * - Coverage
     - 90%
     - 99.7% of lines, 99.6% of branches
     - 99.7% of lines, 99.6% of branches
   * - Mutants, full draw
     - 85% and 70%
     - 28 of 30 and 15 of 20
     - 28 of 30 and 15 of 20
   * - DRC, LVS, antennas
     - clean
     - clean
     - 0 violations, LVS clean, 0 antenna nets

The design review's F1 and F4 stand as in release 1.0, since the base layers and the clock tree
are the same: 0.470 ns of skew, and port 0 read registers up to 889 um from their pins with the
worst half-cycle read at +2.98 ns (the latter from ``r2_second_pass``, not measured again).

Hand-off views
--------------

``make r2-views`` wrote the views of the patched layout into ``build/saft_r2/views``. The LEF and
every Liberty view equal release 1.0's, since the patch changes no boundary arc, and so do the
SDC views and the copies of ``derate.tcl`` and ``transition.tcl``. The views below changed:

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - SHA-256 begins
   * - ``saft_r2.gds``
     - KLayout, GDS merge of the final DEF (``make gds``), equal to ``final.gds``
     - 69ada70038714724
   * - ``saft_r2.v``
     - router, final netlist with scan chains, without fill and taps
     - eed07249f7e65f4a
   * - ``saft_r2_max.spef``
     - router, extraction at the slow corner
     - ede4b8c574254a5d
   * - ``saft_r2_min.spef``
     - router, extraction at the fast corner
     - 2bc4737cb733db1c
   * - ``saft_r2_nom.spef``
     - router, extraction at the typical corner
     - f52f88ff39ad840d
   * - ``saft_r2_synth.v``
     - synthesis, copy of the 1.1 netlist, equal to the sign-off's ``files.synth``
     - d3fccf38e88e69af

``make check-views`` and ``make check-views-open`` in ``r2-checks`` read them back in the router and
in OpenROAD, with the worst slacks of release 1.0 (func at ss 0.497 and 0.498 ns max, 0.349 ns
min), and each failed its four bad inputs.

Not run
-------

- The release run used the working build, in which ``make r2-1.0-layout`` had rebuilt release 1.0
  from an empty ``build/`` in the same session with the released ``final.def``. ``.ci/run`` runs
  on a clean checkout at each landing.
- Release 1.0 of ``saft_r2`` is not signed off again at this commit. It was signed off at a1189c5,
  and ``make r2-1.0-layout`` rebuilds its layout.
