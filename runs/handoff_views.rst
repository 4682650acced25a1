Hand-off views and their read-back
==================================

``make views check-views`` built the hand-off views from the routed database in the build folder
and read each one back, with the scripts of commit a73ff90. The layout stages were held as they
were (``make -o build/flow/12_finish.odb``), so the views are those of the layout whose clock and
trunk figures equal the ones of run ``signoff_final_whole``: the clock report gave the same
insertion and skew (5.87 ns and 0.74 ns at the slow corner), and the trunk report the same 1,124
trunk nets. The read-back takes about 12 seconds.

Clock report
------------

``make clock-report`` on the same database gave these figures, in ns, with the late derates. The
slow corner fails the 3.5 ns and 0.6 ns limits for ``clk_core``, as in ``signoff_final_whole``.
The median is the middle arrival at the registers, near the mean from which the port budgets
count.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion
     - Skew
     - Median arrival
   * - ``clk_core``
     - ss_100C_1v60
     - 5.872
     - 0.743
     - 5.574
   * - ``clk_core``
     - tt_025C_1v80
     - 3.048
     - 0.369
     - 2.902
   * - ``clk_core``
     - ff_n40C_1v95
     - 1.983
     - 0.230
     - 1.897
   * - ``clk_reg``
     - ss_100C_1v60
     - 2.137
     - 0.069
     - 2.112
   * - ``clk_reg``
     - tt_025C_1v80
     - 1.126
     - 0.041
     - 1.110
   * - ``clk_reg``
     - ff_n40C_1v95
     - 0.753
     - 0.037
     - 0.736

Read-back
---------

Every session passed. Some lines from the logs::

  check views: macro saft, class BLOCK, 3309.24 x 2067.20 um
  check views: 183 signal pins, supplies VDD VSS on met5
  check views: build/views/saft_tt_025C_1v80.lib, library saft_tt_025C_1v80, 183 pins, clocks clk_core clk_reg
  check views: 51890 instances of 193 cells, macros {sky130_sram_1kbyte_1rw1r_32x256_8 2, sky130_sram_2kbyte_1rw1r_32x512_8 8}
  check views: 16 ports scan_out* checked for a register behind them
  check views: 0 loaded nets without parasitics, 109 drivers without loads
  check gds: 185 of 185 pins labelled, 0 labels off drawn metal

The 109 drivers without loads are outputs that the netlist leaves open, such as the unused output
of a tie cell, and need no parasitics. The synthesized netlist links with 38,991 instances of 124
cells. Its scan outputs are tied low, which is why only the sign-off netlist is traced for chains.

The three Liberty views were each written in a session with one corner loaded. Their logs give
the derates in force:

.. list-table::
   :header-rows: 1

   * - View
     - Parasitics
     - Late cell derate
     - SRAM derate, early and late
   * - ``saft_ss_100C_1v60.lib``
     - max
     - 1.092
     - 0.900 and 1.852
   * - ``saft_tt_025C_1v80.lib``
     - nom
     - 1.050
     - 0.900 and 1.100
   * - ``saft_ff_n40C_1v95.lib``
     - min
     - 1.050
     - 0.653 and 1.100

Each view also warns that exceptions with ``-through`` or ``-to`` are left out of the model, so the
reset pins carry setup and hold arcs to both clocks as if they were synchronous.

Bad inputs
----------

Each check was run once on a broken copy in the build folder, and each failed as it must.

.. list-table::
   :header-rows: 1

   * - Target
     - Broken copy
     - What the check printed
   * - ``check-views-bad``
     - LEF without ``ain_data[0]``
     - ``has pin ain_data[0], which the abstract lacks`` for the three Liberty views and the
       netlist, ``VIEWS FAIL: 4 problems``
   * - ``check-views-bad``
     - SPEF with 27,094 of its 54,189 nets
     - ``27095 loaded nets without parasitics``, ``VIEWS FAIL: 6 problems``
   * - ``check-derate-bad``
     - derate set-up with ``sram_slow_ratio`` at 1.706
     - ``sram_slow_ratio 1.706, kit 1.696, DISAGREES``
   * - ``check-trunk-bad``
     - three runs added to ``clock_trunk_0``
     - the 20 um met3 run at 0.30 um, the 20 um met2 run and the 10 um met2 run at the pin,
       ``TRUNK REPORT FAIL: 1 nets``

On the committed files, ``check-derate`` gave 1.696 and 0.687 from the kit, equal to the values in
the derate set-up.

Trunk report and pin access
---------------------------

The trunk report used to pass any shape within 3 um of a pin, and any narrow shape on met3 or met4
up to 1.5 um long anywhere on the net. It now states one allowance of 2.5 um out of the pin's
bounding box, and a narrow shape passes elsewhere only where the net's own double-width metal
covers it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Trunk nets, levels from the clock ports
     - 1,124, levels 0 to 13
   * - Pin-access pieces
     - 5,692: met1 906, met2 4,735, met3 49, met4 2
   * - Longest pin-access piece
     - 1.41 um
   * - Farthest reach out of a pin's bounding box
     - 1.98 um, against 2.5 um
   * - Vias below met3, all at pins
     - 9,267
   * - Narrow shapes covered by double-width wire
     - 6
   * - Nets off the rule
     - 0

The 51 pieces on met3 and met4 are narrow landings of the vias down to a pin, 0.3 um wide at most
and 1.41 um long at most. Every trunk net carries the rule ``clock_trunk``, 0.60 um wide with
0.60 um spacing on met3 and met4.

Not checked here: the timing of the Liberty views against flat timing of the netlist, and a top
that places the block. The views must be built again once the layout changes.
