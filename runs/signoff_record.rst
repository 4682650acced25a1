Whole sign-off with the new clock tree
======================================

Three whole sign-offs (``make signoff``, 8 threads) ran on the layout with the new clock tree and
the gap east of the last bank column. Each took about 20 minutes, most of it in KLayout's DRC.

The first, ``signoff_tree_first`` at commit 7a4a679, passed 28 checks and failed two::

  FAIL  clocks  14 of 16 items passed
        fail slew/func/tt_025C_1v80: 193.01 ps (at most 150), u_stream_fetch.g_stream[11].u_stream.pointer_word[3]$_DFF_P_/CLK; 859 of 10834 pins over
  FAIL  record  14 of 16 items passed

Every register clock pin over the limit sat behind a leaf cell that the balance had weakened. The
leaf cells now keep under 0.2 ns at the slow corner on placement parasitics and never use
``sdlclkp_1`` (Clock tree from a stage budget). Its own checks ran after the sources had moved on
and are not counted.

The second, ``signoff_tree_second`` at commit 0642e32, passed ``clocks`` and every own check, and
failed ``drc`` and ``lvs`` on the same item::

  fail gds/wires: 384 shapes of the database are missing from the GDS: met4 at (2057.64, 625.80), ...

The GDS was older than the final DEF. The rule that names the DEF as an output of the final stage
had no recipe, so make never read its new date and did not merge the GDS again. The own check of
the views merged it 20 minutes later. Such rules now have a recipe, which makes make read the date
again (commit "Give the files that a layout stage writes beside its database a recipe").

The third, ``signoff_record``, ran on the same build with ``SIGNOFF_FLAGS=--record`` and renewed
``runs/signoff.csv``::

  SIGNOFF PASS saft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  signoff: check-floorplan passed
  signoff: clock-report passed
  signoff: trunk-report passed
  signoff: scan-shift passed
  signoff: reset-sim passed
  signoff: check-views passed
  signoff: check-derate passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``signoff_final_whole``, first tree
     - ``signoff_record``
   * - Setup, func at ss
     - +0.321 ns
     - +0.298 ns
   * - Hold, worst
     - +0.092 ns
     - +0.076 ns (ff)
   * - ``clk_core`` insertion and skew at ss
     - 5.87 ns, 0.74 ns
     - 3.349 ns, 0.503 ns
   * - Register clock-pin transition at typical
     - under 150 ps
     - 142 ps worst
   * - Trunk nets, off the rule
     - 1,124, none
     - 165, none
   * - Cell area
     - 598,513 um²
     - 585,721 um²
   * - Power, workload
     - 164.4 mW
     - 158.4 mW
   * - Static drop
     - 1.60% (28.7 mV)
     - 1.53% (27.6 mV)
   * - Wire length
     - 3,969,500 um
     - 3,970,590 um

The clock-trunk report of the same run found 165 trunk nets, none off the rule. It counted
3,710 pieces of pin access (361 on met1, 3,134 on met2, 208 on met3 and 7 on met4), the longest
2.76 um on ``clock_hub_west_0_3_0``, reaching at most 2.35 um out of the bounding box of their pin
against the script's fixed allowance of 2.5 um. The clock pins of the cells are on li1 and met1,
so the way into each pin must use met1, met2 and vias below the trunk layers. The met3 and met4
pieces are the narrowed ends of trunk wire at those vias.

The worst setup path runs in the class sum, from ``group_sum[30]`` to ``product[65]``. The worst
hold is the scan path from ``scan_in[8]`` into a port 0 register of bank 2. The run was not from a
clean checkout, and the release run is.
