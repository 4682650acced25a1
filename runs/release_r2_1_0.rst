Release 1.0 of saft_r2
======================

Release 1.0 of ``saft_r2`` is commit a1189c5. It is the engine at radius 2 on the die fixed at its
RTL freeze, 2,751.72 x 1,719.04 um, which the locked limits now hold as a goal on
``die_area_um2`` (4,729,800 to 4,730,800 um²). The layout is that of the second pass
(``r2_second_pass``): the release build made the same ``final.def`` (SHA-256 cb1a61fbaa7935e2...).

Runs
----

Both levels were built from clean clones of a1189c5 with an empty ``build/``, at 4 threads for the
sign-off and the fixed 8 threads of the layout flow. The two whole sign-offs ran one after the
other, and the continuous integration ran on a third clone beside them.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
     - Time
   * - ``r2_lock_goal`` (55d6ef9)
     - ``make r2-signoff THREADS=4`` on the kept build, after the die area goal was copied into
       the locked limits
     - SIGNOFF PASS, ``saft_r2``, 30 passed, goals 3 of 3; every own check passed
     - 33 minutes
   * - ``rel_1_4_a1189c5``
     - ``make signoff THREADS=4``
     - SIGNOFF PASS, ``saft``, 31 passed (not applicable: rebuilt, levels, faults); own checks
       check-floorplan, clock-report, trunk-report, scan-shift, reset-sim, check-views,
       check-derate and metal-check passed; final DEFs of 1.0 to 1.4 equal to their releases
     - 82 minutes, with the integration run beside it
   * - ``r2_release_1_0``
     - ``make r2-signoff THREADS=4 SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, ``saft_r2``, 30 passed with the release bars (not applicable: frozen,
       rebuilt, levels, faults); ``make r2-checks``, the spare report on the final layout with its
       bad copy, and ``make test-volume-max`` with its bad copy passed
     - 43 minutes, after the flow (11 minutes)
   * - ``ci_a1189c5``
     - ``env HOME=$(mktemp -d) THREADS=4 .ci/run``
     - passed (exit 0)
     - 65 minutes, beside the two sign-offs

The flow of ``saft_r2`` was run first (``make r2-src r2-gds r2-views``) and the release sign-off
after the whole run of ``saft`` had ended. A clean clone of commit 6566d15, the scripts shared
between the levels, had rebuilt the five layouts of ``saft`` with the same final DEFs before.

Verdict of the release run
--------------------------

::

  signoff 1.6d: saft_r2 (block, sky130hd)
  PASS  slack        36 of 36 items passed
  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       16 of 16 items passed
  figures: bench_line_cycles=2059 synth_cells=19789 die_area_um2=4.7303e+06 power_mw=103.64
           setup_slack_ns=0.57725 hold_slack_ns=0.076924
  SIGNOFF PASS saft_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults
  r2-signoff: r2-checks passed
  r2-signoff: r2-spare-report-check R2_SPARE_DEF=build/saft_r2/flow/final.def passed
  r2-signoff: r2-spare-report-bad passed
  r2-signoff: test-volume-max passed
  r2-signoff: test-volume-max-bad passed

``report.json`` of the run holds ``"release": true`` and the verdict PASS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
     - ``r2_second_pass``
   * - Setup, func and shift at ss
     - ≥ 0
     - +0.577 ns, +3.385 ns
     - +0.577 ns, +3.385 ns
   * - Hold, both modes
     - ≥ 0
     - +0.077 ns (ff, ``ain_data[29]``)
     - +0.077 ns
   * - ``clk_core`` at ss with aging
     - 3.5 ns, 0.6 ns
     - 3.040 ns insertion, 0.470 ns skew, 5,878 sinks
     - 3.040 ns, 0.470 ns
   * - Hold at the SRAM inputs
     - ≥ 0
     - +0.363 ns at ss, +0.133 ns at ff, both at the table's ``din0[13]``
     - +0.363 ns, +0.133 ns
   * - Static drop
     - 3%
     - 1.23% (22.1 mV) on VDD, 1.05% (19.0 mV) on VSS, at 103.6 mW
     - 1.23% at 103.6 mW
   * - Trunk nets
     - met3 and met4, double width
     - 125, none off the rule, pin access at most 2.13 um out of a pin
     - 125, none off the rule
   * - Spares
     - every logic cell within 150 um
     - 112 clusters, 1,806 cells, largest distance 141.6 um (outer bands 128.5 um)
     - the same
   * - Output line time
     - 2,400 cycles
     - 2,059 (workload)
     - 2,059
   * - Coverage
     - 90%
     - 99.7% of lines, 99.6% of branches
     - the same
   * - Mutants, full draw
     - 85% and 70%
     - 28 of 30 and 15 of 20
     - the same
   * - Die
     - 4,729,800 to 4,730,800 um²
     - 4,730,316.75 um²
     - the same

The design review's F1 and F4 stay as they were, because the layout is the same by hash. The tree
stage moved tree points off the delay table (F1), and the clock report gives 0.470 ns of skew, as
on the second pass. The port 0 read registers stand up to 889 um from their pins (F4), and the
worst half-cycle read keeps +2.98 ns at ss, the figures of ``r2_second_pass``, which were not
measured again.

The bench now holds ``long_volume`` (N = 70), so the focused draw of ``make test`` catches survivor
22 (28 of 30 and 18 of 20). The full draw of the sign-off holds no such mutant and gives the figures
of the second pass. ``make test-volume-max`` ran the largest volume, N = 1,023, with all 1,080,288
words checked, in 12 s at radius 2 and 15 s at radius 3 in the four-state simulator, and the copy
whose row window drops bit 9 failed at output line 512 in 7 s.

Hand-off views
--------------

``make r2-views`` wrote the views into ``build/saft_r2/views`` of the release build. The GDS equals
``build/saft_r2/flow/final.gds``, which the sign-off's DRC and LVS read, and the synthesized netlist
equals the sign-off's ``files.synth``.

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - SHA-256 begins
   * - ``derate.tcl``
     - copy of ``constraints/derate.tcl``
     - 219152710eae03be
   * - ``saft_r2.gds``
     - KLayout, GDS merge of the final DEF with the cell and SRAM layouts (``make gds``)
     - 5e369efea2268ae4
   * - ``saft_r2.lef``
     - router, abstract of the final database (``flow/abstract.tcl``)
     - f70baaef41e75abe
   * - ``saft_r2.v``
     - router, final netlist with scan chains, without fill and taps
     - bc0e2bfce57e39ff
   * - ``saft_r2_ff_n40C_1v95.lib``
     - router, timing model with one corner loaded (``flow/timing_model.tcl``)
     - 06c0578cc9f50a33
   * - ``saft_r2_func_ff_n40C_1v95.sdc``
     - router, ``write_sdc`` after the mode's sign-off SDC (``flow/mode_sdc.tcl``)
     - c56e9180f55b984d
   * - ``saft_r2_func_ss_100C_1v60.sdc``
     - router, ``write_sdc`` after the mode's sign-off SDC (``flow/mode_sdc.tcl``)
     - 30a07db90dee2d3d
   * - ``saft_r2_func_tt_025C_1v80.sdc``
     - router, ``write_sdc`` after the mode's sign-off SDC (``flow/mode_sdc.tcl``)
     - 5f03ad32dc41aedd
   * - ``saft_r2_max.spef``
     - router, extraction at the slow corner (``flow/extract.tcl``)
     - bb70c771cafe8ef0
   * - ``saft_r2_min.spef``
     - router, extraction at the fast corner
     - ad5567012c1d7c48
   * - ``saft_r2_nom.spef``
     - router, extraction at the typical corner
     - fe456465f7ab3fbc
   * - ``saft_r2_shift_ff_n40C_1v95.lib``
     - router, timing model with one corner loaded (``flow/timing_model.tcl``)
     - d96a278a99509a5b
   * - ``saft_r2_shift_ff_n40C_1v95.sdc``
     - router, ``write_sdc`` after the mode's sign-off SDC (``flow/mode_sdc.tcl``)
     - 513e66a02d3cf62e
   * - ``saft_r2_shift_ss_100C_1v60.lib``
     - router, timing model with one corner loaded (``flow/timing_model.tcl``)
     - 3b044745e097af3e
   * - ``saft_r2_shift_ss_100C_1v60.sdc``
     - router, ``write_sdc`` after the mode's sign-off SDC (``flow/mode_sdc.tcl``)
     - ecbc6ed422930f80
   * - ``saft_r2_shift_tt_025C_1v80.sdc``
     - router, ``write_sdc`` after the mode's sign-off SDC (``flow/mode_sdc.tcl``)
     - 445b65c36972b347
   * - ``saft_r2_ss_100C_1v60.lib``
     - router, timing model with one corner loaded (``flow/timing_model.tcl``)
     - 10c4fdf1a48289f4
   * - ``saft_r2_synth.v``
     - synthesis, copy of the synthesized netlist
     - ea19af85e5fd0262
   * - ``saft_r2_tt_025C_1v80.lib``
     - router, timing model with one corner loaded (``flow/timing_model.tcl``)
     - c64aa2a07f28467f
   * - ``transition.tcl``
     - copy of ``constraints/transition.tcl``
     - 13bca2d004beba01
   * - ``trunk.txt`` (``build/saft_r2/reports``)
     - router session, ``scripts/trunk_report.tcl`` (``make trunk-report``)
     - bfad793713351e22

Every view was read back twice. ``make check-views`` in ``make r2-checks`` read the LEF and Liberty
in a fresh router session, linked both netlists with the kit's cells, read each SDC on the routed
netlist with its corner's SPEF, and read the GDS in KLayout. The router wrote all of these but the
synthesized netlist and the GDS, so ``make check-views-open`` (commit 854ea39) read the same views
again in OpenROAD on the release build after the run, with the same checks, and
``make check-views-open-bad`` failed on each of its four bad inputs. The worst slacks of the two
read-backs agree within 1 ps:

.. list-table::
   :header-rows: 1

   * - Session
     - Router, max and min (ns)
     - OpenROAD, max and min (ns)
   * - func, ss
     - 0.497, 0.349
     - 0.498, 0.349
   * - func, tt
     - 3.603, 0.195
     - 3.603, 0.195
   * - func, ff
     - 4.687, 0.085
     - 4.687, 0.085
   * - shift, ss
     - 3.171, 0.349
     - 3.171, 0.349
   * - shift, tt
     - 7.993, 0.195
     - 7.993, 0.195
   * - shift, ff
     - 9.707, 0.085
     - 9.707, 0.085

The GDS, which KLayout merged, was read by a tool that did not write it only in the sign-off's LVS,
whose extraction runs in Magic. ``make check-views-open`` on the release 1.4 views of
``rel_1_4_a1189c5`` passed as well, with its bad inputs failing.

Not run
-------

The F4 distances and the half-cycle slack were not measured again on this build. The OpenROAD
read-back ran after the release run, not inside it. Figures through the SRAMs rest on their
typical-only timing view and are estimates.
