SAFT engine integration notes
=============================

The SAFT engine is a hard block, ``saft``, on sky130hd with ten SRAM macros inside. You place it
as one macro, feed it two clocks and two resets, and connect its A-scan input on the west, its
voxel output on the east and its register port on the south. Its behaviour at the ports is given
in the SAFT engine interface, and its layout in the SAFT engine plan.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - View
     - Contents
     - Make target
   * - GDS
     - Layout with the macros merged
     - ``make gds``
   * - LEF abstract
     - Outline, pins, obstructions, supply pins
     - ``make lef``
   * - Liberty
     - Timing model of the block, one per corner, ss_100C_1v60 and ff_n40C_1v95
     - ``make lib``
   * - Sign-off netlist
     - Routed netlist, Verilog
     - ``make netlist``
   * - SPEF
     - Parasitics of the routed block
     - ``make spef``
   * - SDC
     - One per mode, func and shift
     - ``make sdc``
   * - Derate and transition set-up scripts
     - Sourced by both SDCs. They set the derates and transition limits of the SAFT engine
       plan, section Timing set-up.
     - ``make sdc``
   * - Clock-trunk report
     - Layers and width of each clock trunk net
     - ``make trunk-report``

``make sdc`` needs only the checkout. The other views are made from the routed block, and
``make views`` builds them all into ``build/views``.

Pins and clocks
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - Southwest corner
     - ``clk_core``
   * - West
     - ``ain_data[31:0]``, ``ain_valid``, ``ain_ready``, facing the center band
   * - East
     - ``vox_data[31:0]``, ``vox_valid``, ``vox_ready``, facing the center band
   * - South
     - ``reg_req``, ``reg_write``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``test_mode``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - West and east, met5
     - Supply pins, the ends of the met5 power and ground straps

``clk_core`` enters at the southwest corner, because the clock generator sits beside the analog
front end there. Bring it to that corner on your own clock route. The block's tree starts at the
pin, and its insertion delay, at most 3.5 ns, counts from there. ``clk_reg`` is asynchronous to
``clk_core``, and the block assumes no phase relation between them.

Supply and IR drop
------------------

The block draws about 100 mW in the plan's estimate: 6 mW for each of the ten SRAMs and an assumed
40 mW of logic. Connect both the west and the east supply pins, because the grid is designed to be
fed from both ends of every met5 strap.

The block's share of the static drop is 3% of 1.8 V, 54 mV on each rail, measured from its supply
pins. The drops of the levels of a hierarchy add, so the chip's budget must hold the drop of its
own grid up to these pins on top of the block's 3%.

Resets
------

Hold each reset low for at least 320 ns while both clocks run. The pins are synchronized inside
the block, so they may assert and release at any time, alone or together. A core reset keeps the
tables and line banks and returns the engine to idle. A register port reset leaves the engine
running. The SAFT engine interface, section Resets, gives the edges at which each takes effect.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Port
     - Hookup
   * - ``test_mode``
     - 1 during scan test, 0 in function. It holds every SRAM chip select off.
   * - ``scan_en``
     - 1 during shift, 0 in function. It also opens every clock gate.
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - Chains 0 to 14, shifted by ``clk_core``
   * - ``scan_in[15]``, ``scan_out[15]``
     - Chain 15, shifted by ``clk_reg``

In shift mode both clocks run at 40 ns (25 MHz). The reset synchronizers are in the chains, so
the tester controls the synchronized resets directly. The macros are outside the scan test, and
the block contains no memory self-test. The chains are stitched in the layout, so ``scan_out``
reads 0 in the RTL.

Port budgets
------------

The budgets below hold in func mode. The input delay is the time that the chip uses outside the
block before a pin, and the output delay the time that it needs after a pin before its capturing
edge. Both count from the mean clock arrival at the block's registers, so balance your clock tree
with the block's insertion delay, which the Liberty view carries, at the registers that face the
block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Clock
     - Input delay
     - Output delay
   * - A-scan input
     - ``ain_*``
     - ``clk_core``
     - 4.9 ns
     - 4.9 ns
   * - Voxel output
     - ``vox_*``
     - ``clk_core``
     - 5.5 ns
     - 5.5 ns
   * - Register port
     - ``reg_*``
     - ``clk_reg``
     - 20 ns
     - 20 ns

Each port is timed as driven by a ``sky130_fd_sc_hd__buf_2`` and loaded with 20 fF. ``reg_ack``
and ``reg_rdata`` come from ``clk_reg`` flops. ``test_mode`` and ``scan_en`` are static in func
mode, and the shift mode's budgets for the scan pins are set in its SDC.

Sign-off state
--------------

The block is not signed off. The last whole run (run record "Whole sign-off rebuilt
from the sources") passed every check of the sign-off command but crossings, which was then fixed and passed
alone. The project's own clock report fails at the slow corner with the aging derate: insertion
5.87 ns against 3.5 ns and skew 0.74 ns against 0.6 ns. The floorplan check, the clock-trunk
report, the scan shift and the reset simulation pass. Timing closes with the aging derate in both
modes (setup +0.32 ns, hold +0.09 ns). The clock-trunk report finds no trunk net off met3 and met4
or below double width, apart from the short segments within a few microns of each cell pin where
the wire must drop to the pin. Figures that rest on the typical-only SRAM views remain estimates.
