SAFT engine integration notes
=============================

The SAFT engine is a hard block, ``saft``, on sky130hd. It measures 3,309.24 x 2,067.20 um and
contains ten SRAM macros. You place it as one macro of class BLOCK, feed it two clocks, two resets
and one 1.8 V supply, and connect its A-scan input on the west edge, its voxel output on the east
edge and its register port on the south edge. What the ports do is specified in the SAFT engine
interface, and the layout is described in the SAFT engine plan. The derivative ``saft_r2``,
the same engine at radius 2 on a smaller die, is described in section Derivative saft_r2.

Release 1.1 is an ECO of release 1.0 and keeps its outline, pins, macros, power grid and the
place of every 1.0 cell, so the block drops into a floorplan made for 1.0 unchanged. It adds the
GATE register at 0x20E, which release 1.0 reads as 0. Release 1.2 (commit 1a3add4) adds spare
cells to the base layers of the 1.1 layout, which keep the function of 1.1 and every 1.1 cell in
its place, so that a later fix can change only the metal masks (see Spare cells below). The views of release 1.2 come
from the spare layout in ``build/spares/flow`` and are written into ``build/spares/views`` by
``make signoff RELEASE=1.2``. ``make signoff RELEASE=1.1`` writes those of release 1.1 into
``build/eco/views``.

Release 1.3 is a metal-only ECO of release 1.2. It keeps every base layer, every cell and its
place, the pins, the outline, the power grid and the clock trunks, and adds STATUS bit 4, STALL,
which is set at every ``clk_core`` edge where ``vox_valid`` is high and ``vox_ready`` low and is
cleared by writing 1 (the interface document, section "Registers"). No port, pin or timing arc
of the boundary changes. Only the masks of the signal metals and their vias change: met1 to met4
with mcon and via to via3, where the patch nets, the tie nets that lost pins and the nets whose
loads moved were routed again. The met5 and via4 masks, which hold only the power grid, and
every base layer stay those of release 1.2, which the frozen check of sign-off holds. The new
register is a spare flop of release 1.2, which joins a leaf of ``clk_core`` and scan chain 0 in
metal, so the chain grows by one flop. The views of release 1.3 come from ``build/metal/flow``
and are written into ``build/metal/views`` by ``make signoff RELEASE=1.3``.

Release 1.4 is a metal-only ECO of release 1.3. It keeps every base layer, every cell and its
place, the pins, the outline, the power grid and the clock tree, and changes one thing at the
boundary: when a magnitude within the gate equals the column's peak, the peak word takes the
later, larger depth (the interface document, section "Output stream"). Its magnitude is the
same either way. No port, pin, register or timing arc changes. Only the masks of met1 to met4 and
of mcon and via to via3 change, where 20 spare gates were connected and their nets and the four
rewired pins' nets were routed. The met5 and via4 masks and every base layer stay those of
release 1.3. Two cells of the 1.3 layout, ``eco_74`` and ``eco_107``, are left with no load, in
place and with their inputs connected. The views of release 1.4 come from
``build/metal_1_4/flow`` and are written into ``build/metal_1_4/views`` by
``make signoff RELEASE=1.4``.

Release 1.5 is a metal-only ECO of release 1.4. It keeps every base layer, every cell and its
place, the pins, the outline, the power grid and the clock tree, and changes one thing at the
boundary: STATUS.DONE is set at the ``clk_core`` edge at which BUSY falls, where releases 1.0 to
1.4 set it one edge later (the interface document, section "Registers"). A driver that polls
STATUS until BUSY reads 0 and then tests DONE in the same value may rely on it from release 1.5
on. No port, pin or timing arc changes. One pin was moved and two nets were routed again in met1
to met4 with their vias, and no spare cell was used. The register ``u_sequencer.volume_done``,
which the change removes, stays in place in its scan chain and no longer feeds the function. The
views of release 1.5 come from ``build/metal_1_5/flow`` and are written into
``build/metal_1_5/views`` by ``make signoff``.

Every figure below names the run that made it, and the runs are recorded in ``runs/``. Figures
that rest on the SRAMs are estimates. Whether the block is signed off is stated at the top of the
README, with the run that decides it.

Pins and clocks
---------------

Every signal pin lies on the outline. The pins on the west and east edges are met3 rectangles of
0.80 x 0.30 um, the two clock pins met4 rectangles of 0.30 x 0.80 um, and the other pins on the
south edge met2 rectangles of 0.14 x 0.48 um. The north edge has no pins. The LEF abstract gives
each pin's position, and the spans below are those of the layout of run ``signoff_record``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 56 20

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - West
     - met3
     - ``ain_data[31:0]``, ``ain_valid``, ``ain_ready``
     - y 1,475 to 1,520
   * - East
     - met3
     - ``vox_data[31:0]``, ``vox_valid``, ``vox_ready``
     - y 569 to 761
   * - South, at the southwest corner
     - met4
     - ``clk_core``, ``clk_reg``
     - x 19.8 and 44.6
   * - South
     - met2
     - ``rst_core_n``, ``rst_reg_n``, ``reg_req``, ``reg_write``, ``reg_addr[9:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - x 153 to 340
   * - South
     - met2
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 361 to 3,073
   * - West and east
     - met5
     - ``VDD`` and ``VSS``, the ends of the met5 power straps (see Power and IR drop)
     - y 48 to 1,999

``clk_core`` enters at the southwest corner, because the clock generator sits beside the analog
front end there. Bring it to the pin on your own clock route. The tree inside starts at the pin,
so the insertion delay counts from there. ``clk_reg`` enters on the south edge beside it and has a
small tree of its own. Both clock pins are on met4, a trunk layer, so that the trunk rule holds
from the pin on; bring your clock routes to them on met3 or met4 at double width and spacing. The two clocks are asynchronous, and the block assumes no
phase relation between them.

The table below gives the arrival of each clock at the block's registers and SRAM clock pins,
counted from the pin, with the late derates of the timing set-up (1.092 on cells at the slow
corner). The specification's limits are 3.5 ns of insertion delay and 0.6 ns of skew. The figures
change with every new clock tree, and the table is updated from ``make clock-report``
(``clock_*.txt`` beside the final database, ``build/flow`` for release 1.0 and
``build/eco/flow`` for release 1.1, ``build/spares/flow`` for release 1.2, ``build/metal/flow``
for release 1.3, ``build/metal_1_4/flow`` for release 1.4, ``build/metal_1_5/flow`` for release
1.5) each time. The figures are those of release 1.5, equal to 1.4's to the picosecond. Its tree
is that of release 1.3, whose tree is that of release 1.1 with one more sink, the STALL flop on a
leaf of ``clk_core``. The figures of 1.4 differ from 1.3's by a few picoseconds at most
(``clk_core`` at ss 3.367 ns and 0.518 ns against 3.366 ns and 0.516 ns), where the router moved
signal wires beside clock wires.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Median arrival (ns)
     - Run
   * - ``clk_core``
     - ss_100C_1v60
     - 3.367
     - 0.518
     - 3.186
     - ``release_1_5``
   * - ``clk_core``
     - tt_025C_1v80
     - 1.827
     - 0.284
     - 1.730
     - ``release_1_5``
   * - ``clk_core``
     - ff_n40C_1v95
     - 1.231
     - 0.198
     - 1.171
     - ``release_1_5``
   * - ``clk_reg``
     - ss_100C_1v60
     - 2.232
     - 0.143
     - 2.135
     - ``release_1_5``
   * - ``clk_reg``
     - tt_025C_1v80
     - 1.187
     - 0.090
     - 1.118
     - ``release_1_5``
   * - ``clk_reg``
     - ff_n40C_1v95
     - 0.793
     - 0.064
     - 0.743
     - ``release_1_5``

The latest ``clk_core`` sink at the slow corner is a register of the output FIFO, the earliest a
port 0 register of bank 1. At the typical and fast corners the latest is ``clk0`` of table 0.

Port budgets
------------

A port budget is the time that the chip uses outside the block. An input delay runs from the
clock edge to the pin, and an output delay from the pin to the capturing edge of the next
register. Both count from the mean arrival of the port's clock at the block's registers, which is
close to the median in the clock table. You must therefore deliver the clock to the registers that
face the block at that arrival, and balance your tree with the insertion delay of the block. The
Liberty views carry that insertion in their arcs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Clock
     - func, in and out (ns)
     - shift, in and out (ns)
   * - A-scan input
     - ``ain_*``
     - ``clk_core``
     - 4.9 and 4.9
     - 4.9 and 4.9
   * - Voxel output
     - ``vox_*``
     - ``clk_core``
     - 5.5 and 5.5
     - 5.5 and 5.5
   * - Register port
     - ``reg_*``
     - ``clk_reg``
     - 20 and 20
     - 20 and 20
   * - Scan, chains 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - 2.0 and 2.0
     - 8.0 and 8.0
   * - Scan, chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_reg``
     - 2.0 and 2.0
     - 8.0 and 8.0

The budgets assume the following, and the SDC of each mode states them:

- ``clk_core`` runs at 12.2 ns and ``clk_reg`` at 40 ns in func mode. Both run at 40 ns in shift
  mode.
- Every port is driven by a ``sky130_fd_sc_hd__buf_2`` and loaded with 20 fF.
- The minimum input and output delays are 0, so hold at the pins assumes that your data changes
  no earlier than the mean clock arrival.
- The clock uncertainty is 0.4 ns for setup and 50 ps for hold, and the derates and transition
  limits are those of ``derate.tcl`` and ``transition.tcl``.
- In func mode ``test_mode`` and ``scan_en`` are 0, and the scan ports keep a short budget only
  so that their paths stay timed. In shift mode both are 1, the tester drives ``scan_in`` 8 ns
  after the edge and samples ``scan_out`` 8 ns before the next one, and the functional ports keep
  their functional budgets.
- ``reg_ack`` and ``reg_rdata`` come from ``clk_reg`` flops, so the register port's budget holds on
  ``clk_reg`` alone.
- The resets are asynchronous. The block bounds each one to its synchronizers at 12.2 ns and
  checks no hold on them.

Resets
------

Each reset pin is synchronized inside the block, by 16 stages for ``rst_core_n`` in ``clk_core``
and 3 stages for ``rst_reg_n`` in ``clk_reg``. You may assert and release either at any time, alone
or together, while both clocks run. Hold each reset low for at least 320 ns (8 ``clk_reg``
cycles), which covers both synchronizers of both domains and one full register handshake.

.. list-table::
   :header-rows: 1

   * - Reset
     - Takes effect
     - Effect
   * - ``rst_core_n``
     - At the 16th rising ``clk_core`` edge after it falls
     - ``ain_ready`` and ``vox_valid`` are low, the engine is idle and the volume is discarded.
       The registers take their reset values, and the tables and line banks keep their contents.
       ``reg_ack`` does not rise while the core is in reset.
   * - ``rst_reg_n``
     - At the 3rd rising ``clk_reg`` edge after it falls
     - ``reg_ack`` is low and a pending access is abandoned. The engine and both streams run on.

No port accepts a transfer while the logic behind it is in reset. Each edge count can be one more
when the first synchronizer stage misses the change. The SAFT engine interface, section Resets,
gives the edges at which each reset ends and what happens to an access that was pending.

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
     - Chains 0 to 14, shifted by ``clk_core``, of 716 to 723 flops each (chain 0 of releases 1.3
       to 1.5 holds the STALL flop and 723)
   * - ``scan_in[15]``, ``scan_out[15]``
     - Chain 15, shifted by ``clk_reg``, of 87 flops

The chain lengths are those of the scan-shift simulation of ``signoff_record`` and, for chain 0 of
releases 1.3 to 1.5, of ``release_1_3``, ``release_1_4`` and ``release_1_5``. The reset
synchronizers are in the chains, so the tester controls the synchronized resets directly. The
macros are outside the scan test, and the block contains no memory self-test. The chains are
stitched in the layout, so ``scan_out`` reads 0 in the RTL and in the synthesized netlist.

Power and IR drop
-----------------

The block has one supply, ``VDD`` at 1.8 V with ``VSS``. Its supply pins are the ends of its met5
straps on the west and east edges, each 1.6 um wide and 2 um deep. There are 13 ``VDD`` and 14
``VSS`` straps, one every 150 um for each net, with the two nets 75 um apart. Connect both ends of
every strap, because the grid is designed and measured fed from both edges.

Inside, met1 follow-pin rails are strapped by met4 every 54.28 um and by the met5 straps, which
cross the SRAMs and join the met4 rings of each macro.

The specification limits the static drop to 3% of 1.8 V, 54 mV, on each rail, with 6 mW for each
active SRAM. Sign-off measured at most 27.6 mV (1.53%) from the supply pins at 158.5 mW, the power of
the workload run (``release_1_2``, with the spare cells), so the block uses 51% of its limit. The
spares add leakage only while they are unused. The drops of the
levels of a hierarchy add, so the drop of your grid up to these pins comes on top. If the chip
holds the cells in this block to the same 3%, your grid may drop at most 26.4 mV (1.47%) up to the
block's pins at this power.

Keep-outs and routing blockages
-------------------------------

The LEF abstract obstructs the whole outline on li1 and met1 to met5, so you can neither place
cells nor route wires over the block. Route to the pins from outside the outline, and join the
grid only at the met5 strap ends. Inside, the SRAMs block met1 to met4, the block's met5 straps run
over them, and no signal of the block uses met5, so a route across the block would meet the
macros or the grid on every layer. The pins carry antenna gate and metal areas in the LEF, so that
your router can protect the block's inputs.

SRAM timing
-----------

The SRAMs have a typical Liberty view only (tt, 1.8 V, 25 C). The timing set-up moves their delays
to each corner by the kit's standard-cell ratio, 1.696 to ss_100C_1v60 and 0.687 to ff_n40C_1v95,
and then derates them like the cells. ``make check-derate`` holds these ratios to the installed kit.
Every figure through an SRAM is therefore an estimate: the paths from and to the SRAM pins inside
the block and the slack they leave, the arrivals at the SRAM clock pins, the block's Liberty views
to the extent that such paths shape them, and the SRAM power in the drop analysis, which is the
specification's 6 mW a macro.

Spare cells
-----------

Release 1.2 holds 2,670 spare cells in 138 clusters over the logic, 29,035 um2 of cell area:
inverters, nand2, nor2, a21oi, o21ai, mux2, xor2 and xnor2 gates, ``buf_8`` buffers, delay cells,
scan flops and, in 40 clusters, a clock gate (the plan, section "Spare cells and metal-only
ECOs", gives the types and counts). Their names begin with ``spare_``, followed by the cluster
and the type. Each cluster's tie cell holds every input low, clock pins included, and the
outputs are open, so the spares are no function: equivalence proves the 1.2 layout against the
1.1 netlist. A fix after the masks are made is built from them by the scripted metal-only ECO,
which changes only metal and vias. Its rehearsal showed that a fix on a path with little slack,
such as the column peak's compare, does not meet timing from spares, so plan for new base layers
there (run ``metal_eco_rehearsal``). If your flow reads the block's netlist, keep the spares as
they are: they are ``dont_touch`` in the database, and a tool that removes unloaded cells must
leave them.

Views
-----

``make views`` builds every view into ``build/views``, and ``make check-views`` reads them back as
the chip will. From a clean checkout the views need the whole layout flow.

The view rules, the clock report, the trunk report and the routed picture read the final layout
only through the make variables ``FINAL_ODB``, ``FINAL_DEF``, ``FINAL_NETLIST``, ``FINAL_GDS`` and
``SYNTH_NETLIST``, and write the views into ``VIEW_DIR``. Their defaults are the files of release
1.0 in ``build/flow`` and ``build/synth`` and the folder ``build/views``. Give them on make's
command line to build the views of another database, for example an ECO of this one. The reports
are then written into the folder of that database (``REPORT_DIR``), and ``build/flow`` is not
touched.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Step at the chip
     - Files in ``build/views``
     - Make target
   * - Floorplan, placement and routing
     - ``saft.lef``
     - ``make lef``
   * - Timing with the block as a macro, func mode
     - ``saft_ss_100C_1v60.lib`` for setup, with the aging derate, ``saft_tt_025C_1v80.lib``, and
       ``saft_ff_n40C_1v95.lib`` for hold
     - ``make lib``
   * - Timing with the block as a macro, shift mode
     - ``saft_shift_ss_100C_1v60.lib`` for setup, with the aging derate, and
       ``saft_shift_ff_n40C_1v95.lib`` for hold
     - ``make lib``
   * - Flat timing across the block
     - ``saft.v`` with ``saft_max.spef`` (slow), ``saft_nom.spef`` (typical) and
       ``saft_min.spef`` (fast), and the block's constraints below
     - ``make netlist spef``
   * - The block's constraints as signed off, one file for each mode and corner
     - ``saft_func_ss_100C_1v60.sdc``, ``saft_func_tt_025C_1v80.sdc``,
       ``saft_func_ff_n40C_1v95.sdc``, the same three of ``saft_shift``, and the set-up scripts
       ``derate.tcl`` and ``transition.tcl``
     - ``make sdc``
   * - Gate-level simulation, equivalence and LVS
     - ``saft.v``, the routed netlist with its scan chains, without fill and taps
     - ``make netlist``
   * - Equivalence with the RTL, and simulation before layout
     - ``saft_synth.v``, the synthesized netlist, without scan chains
     - ``make netlist``
   * - GDS merge, DRC and LVS
     - ``saft.gds``, with the SRAM and cell layouts merged
     - ``make gds``
   * - Clock trunks
     - ``trunk.txt`` beside the final database, every trunk net with its layers and widths
     - ``make trunk-report``

Load one corner a session when you time with the Liberty views. With several corners loaded, the
fast view gets the slow corner's clock-to-output delays, which hides hold misses at the chip. Read
each SPEF file in a session of its own or for its own corner, because a second file in the same
place only adds to the first.

Every Liberty view is written in a session with one corner loaded, from a copy of the mode's
sign-off SDC without its ``set_driving_cell`` lines. The shift views are written from the shift
SDC, with ``test_mode`` and ``scan_en`` held at 1, and their libraries are named
``saft_shift_ss_100C_1v60`` and ``saft_shift_ff_n40C_1v95`` so that they can't be taken for the
func views. A view holds the block's arcs, not its clock periods or port budgets, which your SDC of
the mode sets (both clocks at 40 ns in shift). The shift views therefore have the same pins and arcs
as the func views of their corner. On the release 1.0 layout they differ from them by at most
3 ps, in the minimum period and pulse width of ``clk_core`` and the hold arcs of ``vox_ready``.
Time shift at the chip with the shift views and your shift constraints.

The SDC files contain standard SDC only, with every value written out, so they load in any
timer without the sign-off command or the set-up scripts. Each one is written by the router's
``write_sdc`` from the final database, in a session that holds the libraries and the parasitics of
one corner, after the mode's sign-off SDC from ``constraints/`` has been read there as sign-off
reads it. Each file therefore holds the mode's clocks (propagated), uncertainties, case analysis,
board drivers and loads, the transition limits, the derates of its corner, and the crossing bounds
with their pins listed. The sign-off SDC counts every port budget from the mean clock arrival at
the registers, by a helper of the sign-off command. The written file names the register clock pin
nearest that mean at its corner as the ``-reference_pin`` of each budget, so the reference
changes from corner to corner. Sign-off's own session of a corner may pick another register within
a few picoseconds of the same mean. The resets are asynchronous and bounded by their crossing
constraints, so their input delays have no reference pin.

Read the file of the corner that you time, with that corner's cell Liberty and the SRAMs' typical
view, because the derates name the SRAM libraries by name. Do not source ``derate.tcl`` or
``transition.tcl`` on top of it, because their values are already in the file. The two set-up
scripts are delivered as the timing set-up of the block. ``derate.tcl`` takes its corner from
``SIGNOFF_ROLE`` or ``flow_corner`` (``slow``, ``typical`` or ``fast``).

``make check-views`` reads each SDC back on the sign-off netlist with its corner's libraries and
SPEF, in a session in which sourcing a file is an error. It fails on a command that is not SDC or
an object query that is not one of SDC's, on a file that sources another, on a missing clock or a
wrong period, on a port without its budget, and on a reference pin that lies more than 0.02 ns off
the mean arrival of its clock. It prints the worst setup and hold slack of the session.
``make check-views-bad`` must fail on the sign-off SDC of shift and on a written func SDC without
``clk_reg``.

In the GDS every pin is drawn on the metal's drawing datatype (20) as well as its pin datatype, with
its label on datatype 5, so that your wires connect to it in DRC and LVS.

Derivative saft_r2
------------------

``saft_r2`` is the engine at aperture radius 2, a hard block of its own on a smaller die. It is
pin-compatible with ``saft``: a chip that takes it in place of ``saft`` keeps its netlist
connections, its constraints and its test program, and changes its floorplan, its power budget
and the software that loads the tables. The function is that of ``saft`` release 1.5 at radius 2,
as the SAFT engine interface gives it in section Derivative saft_r2. Release 1.1 of ``saft_r2``
is a metal-only ECO of release 1.0 that sets DONE at the edge at which BUSY falls, as release 1.5
of ``saft`` does. It keeps every base layer, cell, pin, the power grid and the clock tree of 1.0,
and its boundary timing views equal 1.0's. Both releases are named in the README with their
commits, and the figures below come from the release run ``r2_release_1_1``, equal to those of
``r2_release_1_0``, unless another run is named.

What stays
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - As in ``saft``
   * - Ports
     - The same names, directions and widths, on the same edges and layers: ``ain_*`` on met3 on
       the west edge, ``vox_*`` on met3 on the east edge, the two clocks on met4 at the
       southwest corner, and the register port, resets, ``test_mode``, ``scan_en`` and the 16 scan
       ports on met2 on the south edge. ``VDD`` and ``VSS`` are the met5 strap ends on the west and
       east edges.
   * - Clocks and modes
     - ``clk_core`` at 12.2 ns and ``clk_reg`` at 40 ns in func, both at 40 ns in shift, with the
       same uncertainties, port budgets, board drivers and loads (section Port budgets).
   * - Resets
     - 16 ``clk_core`` and 3 ``clk_reg`` synchronizer stages, 320 ns minimum length, the same
       effects (section Resets).
   * - Scan
     - 16 chains, 0 to 14 on ``clk_core`` and 15 on ``clk_reg``, with ``test_mode`` holding every
       SRAM chip select off and ``scan_en`` opening every clock gate.
   * - Register addresses
     - Every address of the register map, with CTRL, STATUS (DONE, DROPPED, HELD, STALL), N, T0,
       STEP, SHIFT, SET, W0 to W3, GATE and TABLE0 as in release 1.5.
   * - Data formats
     - 512 words an input line, 1056 words an output line, the voxel and peak words, the depth
       gate and the larger depth on a peak tie.
   * - Hand-off views
     - The same set, made by the same make rules, with the same derate and transition set-up
       scripts (``derate.tcl`` and ``transition.tcl``).

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``saft`` release 1.5
     - ``saft_r2`` release 1.1
   * - Outline
     - 3,309.24 x 2,067.20 um
     - 2,751.72 x 1,719.04 um (4,730,317 um²)
   * - Macros
     - eight ``sky130_sram_2kbyte_1rw1r_32x512_8``, two ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - six ``sky130_sram_2kbyte_1rw1r_32x512_8``, one ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - Standard cells, synthesized
     - 39,263
     - 19,879
   * - Pins, west edge
     - ``ain_*`` at y 1,475 to 1,520
     - ``ain_*`` at y 1,087 to 1,169
   * - Pins, east edge
     - ``vox_*`` at y 569 to 761
     - ``vox_*`` at y 571 to 676
   * - Pins, south edge
     - clocks at x 19.8 and 44.6, register port and resets at x 153 to 340, scan and test at
       x 361 to 3,073
     - clocks at x 19.8 and 44.6, register port and resets at x 395 to 467, scan and test at
       x 486 to 2,514
   * - Supply pins
     - 13 ``VDD`` and 14 ``VSS`` met5 straps, y 48 to 1,999
     - 11 ``VDD`` and 12 ``VSS`` met5 straps at the same 150 um pitch, y 48 to 1,698
   * - Power, workload run
     - 158.6 mW
     - 103.6 mW
   * - Static drop, worst rail
     - 27.6 mV (1.53%)
     - 22.1 mV (1.23%) on ``VDD``, 19.0 mV (1.05%) on ``VSS``
   * - ``clk_core`` at ss with aging
     - 3.367 ns insertion, 0.518 ns skew
     - 3.040 ns insertion, 0.470 ns skew, over 5,878 sinks with the SRAM clock pins
   * - Scan chains 0 to 14
     - 716 to 723 flops each
     - 390 or 391 flops each (chain 15 keeps 87)
   * - TABLE1 window and W4 to W6
     - delay table 1 and the weights of classes 4 to 6
     - hold nothing, read 0, a write has no effect and sets no flag
   * - Line order
     - bank L mod 8, output line y from input lines y − 3 to y + 3
     - bank L mod 6, output line y from input lines y − 2 to y + 2

The pin spans are those of the LEF abstract of the release layout. Every other pin position, the
clock pins' included, moves with the outline, so the chip's pin-side routes must be drawn again.

Clocks at radius 2
~~~~~~~~~~~~~~~~~~

The arrivals count from the pin, with the late derates of the timing set-up, as in the table of
section Pins and clocks, from ``make r2-checks`` on the release layout (``clock_*.txt`` in
``build/saft_r2/reports``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Median arrival (ns)
   * - ``clk_core``
     - ss_100C_1v60
     - 3.040
     - 0.470
     - 2.841
   * - ``clk_core``
     - tt_025C_1v80
     - 1.644
     - 0.242
     - 1.545
   * - ``clk_core``
     - ff_n40C_1v95
     - 1.113
     - 0.161
     - 1.049
   * - ``clk_reg``
     - ss_100C_1v60
     - 1.586
     - 0.045
     - 1.563
   * - ``clk_reg``
     - tt_025C_1v80
     - 0.838
     - 0.033
     - 0.819
   * - ``clk_reg``
     - ff_n40C_1v95
     - 0.562
     - 0.027
     - 0.544

The median ``clk_core`` arrival is about 0.35 ns earlier at ss than in ``saft``, and the port
budgets count from the mean arrival, so a chip tree balanced for ``saft`` must be balanced again
to these figures. The latest ``clk_core`` sink is a row-valid register of the sequencer, the
earliest the port 1 clock of bank 2.

Power at radius 2
~~~~~~~~~~~~~~~~~

Sign-off measured 103.6 mW for the workload run and a static drop of 22.1 mV (1.23%) on ``VDD``
and 19.0 mV (1.05%) on ``VSS`` from the supply pins, with the seven SRAMs at the specification's
6 mW each. If the chip holds this block's cells to the same 3%, your grid may drop at most 31.9 mV
(1.77%) up to the block's pins at this power. Connect both ends of every strap, as for ``saft``.

Telling the parts apart
~~~~~~~~~~~~~~~~~~~~~~~

Software that serves both parts reads the radius from W4, as the SAFT engine interface gives in
section Derivative saft_r2: while the engine is idle, write a nonzero value (0x5A) to W4 and read
it back. ``saft_r2`` reads 0 and ``saft`` the value written. On ``saft`` the probe is then
overwritten with the class 4 weight. A probe while busy, or with the value 0, can't tell the
parts apart. On ``saft_r2`` load only TABLE0 and W0 to W3. Writes to the TABLE1 window and to W4
to W6 are harmless there, so a driver for ``saft`` runs unchanged and gives the radius 2 volume.

Line order and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~

Input line L fills bank L mod 6, so the engine takes the first word of line L once output line
L − 4 is computed, and takes lines 0 to 5 without waiting. While output line y is computed it can
take line y + 3, against y + 4 in ``saft`` (the SAFT engine plan, section Line banks and
sequencing). A source that holds ``vox_ready`` low from the start of
a volume therefore sees ``ain_ready`` fall after six lines instead of eight. The guarantee is the
same, an output line within 2,400 ``clk_core`` cycles. The bench measured 2,059 cycles a line in
the workload run and 2,058 with class times rising by 1.25 samples a depth (``FIGURE
line_cycles`` in the bench of the release run), against 2,060 and 2,139 for ``saft``.

Views of saft_r2
~~~~~~~~~~~~~~~~

``make r2-views`` writes the views of the release layout (``build/saft_r2_1_1``) into
``build/saft_r2/views``, under the
names of section Views with ``saft_r2`` for ``saft``: ``saft_r2.lef``, ``saft_r2.gds``,
``saft_r2.v`` and ``saft_r2_synth.v``, the Liberty views of func at the slow, typical and fast
corners and of shift at the slow and fast ones, ``saft_r2_max.spef``, ``saft_r2_nom.spef`` and
``saft_r2_min.spef``, and the plain SDC of both modes at the three corners, with ``derate.tcl`` and
``transition.tcl``. ``make r2-checks`` reads them back as ``make check-views`` and
``make check-views-open`` do for ``saft``, in the router and in OpenROAD, and writes the trunk
report to ``build/saft_r2/reports/trunk.txt``. The run record of release 1.0 of ``saft_r2`` lists
every view with its hash, and that of release 1.1 the views that changed.

Open items of saft_r2
~~~~~~~~~~~~~~~~~~~~~

- The clock tree moves tree points that land on the delay table to its edge, so the built arms
  differ from the plan's budget. Skew is 0.470 ns against the limit of 0.6 ns.
- No placement rule holds the port 0 read registers near their bank's ``dout0`` pins. They stand
  up to 889 um away, and the half-cycle read keeps +2.98 ns at ss (run ``r2_second_pass``).
- The SRAM figures are estimates, as for ``saft`` (section SRAM timing).

Known limits and open items
---------------------------

- The shift views exist at the slow and the fast corner only. Time shift at the typical corner
  flat, with ``saft.v``, ``saft_nom.spef`` and ``saft_shift_tt_025C_1v80.sdc``.
- The Liberty views leave out the block's exceptions with ``-through`` or ``-to``, so the reset
  pins carry setup and hold arcs to both clocks as if they were synchronous. Time the resets as
  asynchronous inputs at the chip, as the block does, with a bound and no hold check.
- The hold arcs of the inputs carry the insertion delay of the block, about 0.95 ns on
  ``ain_valid`` at the slow corner in the views of run ``signoff_record``. They hold only if
  your clock reaches the registers that face the block at the block's mean arrival.
- The SRAM figures are estimates (see SRAM timing).
- The power of 158 mW is sign-off's figure for the workload run in ``signoff_record``, against
  100 mW in the plan, of which the SRAMs take 103 mW. The SRAMs count at the specification's 6 mW
  each in the drop analysis.
- The clock-trunk report counts wire within 2.5 um of the bounding box of a cell pin as the way
  into that pin, because the clock pins of the cells are on li1 and met1. In run
  ``signoff_record`` that is 3,710 pieces (361 on met1, 3,134 on met2, 208 on met3 and 7 on
  met4), reaching at most 2.35 um out of the pin and at most 2.76 um long. Every other trunk wire is
  on met3 and met4 at double width under a rule of double spacing.
- ``make check-views`` holds the views to one another and to the kit. It does not compare the
  Liberty views' timing with flat timing of the netlist, and no chip has yet placed the block.
