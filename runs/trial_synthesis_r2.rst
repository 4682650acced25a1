Trial synthesis of saft_r2
==========================

``saft_r2`` was synthesized from the release 1.4 sources with the radius set to 2 by its design
file (``SAFT_RADIUS=2``), with the project's synthesis script at the slow corner (ss_100C_1v60,
SRAM views typical), 12.2 ns, at commit 5d18e95::

   make r2-synth

The netlist has 19,789 standard cells and the seven SRAMs, 5,951 registers and 219 clock gates,
with 224,031 um² of cell area. The macros take 1,897,943 um², so the cell and macro area is
2,121,974 um². This is 51% of the cells and 53% of the cell area of the frozen ``saft`` netlist
(38,981 cells, 424,166 um²), against 13 of 29 streams, because the output unit, the register
file and the register port do not shrink with the radius.

An earlier trial at radius 2 (run ``trial_synthesis_radius2``, commit 4b7252e) gave 19,808 cells.
That was a scratch copy of the 1.0 RTL, without the GATE register, STATUS.STALL and the tie rule
of release 1.4, and was not kept.

Cells by unit
-------------

The netlist is flat. Registers, clock gates and macros keep their hierarchical names, while
about 13,600 combinational cells carry only a number. ``scripts/unit_cells.py`` gives each named
cell the unit of the first level of its name, and each unnamed cell the unit of the cells that it
drives, the nearest first and by majority, so that a cone of logic counts with the registers
that it feeds. Areas are those of the cell report. Its totals equal the synthesis totals::

   python3 scripts/unit_cells.py build/saft_r2/synth/saft_r2.v build/saft_r2/synth/cells.txt

   unit                     cells  registers  gates    area um2  share  macros
   u_stream_fetch           11024       3245    133      120403  53.7%       0
   interpolators             1795        442     26       23132  10.3%       0
   u_class_sum               1874        259      5       19439   8.7%       0
   u_delay_gen               1542        558     10       18061   8.1%       1
   u_line_banks              1203        490     13       14513   6.5%       6
   u_output                  1180        598     19       16396   7.3%       0
   u_sequencer                618         75      1        4643   2.1%       0
   u_regs                     407        178     10        5104   2.3%       0
   u_reg_port                 100         81      2        1754   0.8%       0
   reset synchronizers         29         25      0         523   0.2%       0
   scan outputs                17          0      0          64   0.0%       0
   standard cells           19789       5951    219      224031 100.0%       7
   macro area 1897943 um2, cell and macro area 2121974 um2

The same command on the frozen ``saft`` netlist (``build/synth/saft.v``) gives the radius 3
column below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, radius 2
     - Cells, radius 3
     - Area, radius 2 (um²)
     - Area, radius 3 (um²)
   * - Stream fetch
     - 11,024
     - 24,316
     - 120,403
     - 253,967
   * - Interpolators
     - 1,795
     - 4,004
     - 23,132
     - 51,685
   * - Class sum
     - 1,874
     - 3,523
     - 19,439
     - 36,757
   * - Delay generator
     - 1,542
     - 2,558
     - 18,061
     - 29,467
   * - Line banks
     - 1,203
     - 2,076
     - 14,513
     - 22,419
   * - Output
     - 1,180
     - 1,116
     - 16,396
     - 16,085
   * - Sequencer, registers, register port, reset synchronizers, scan outputs
     - 1,171
     - 1,388
     - 12,088
     - 13,785
   * - Total
     - 19,789
     - 38,981
     - 224,031
     - 424,166

The stream fetch keeps 54% of the area, as in ``saft``, since each of its 52 slots holds a tag
and a state beside its 32 data bits.

Worst path
----------

Synthesis's own layout estimate (wires, clock tree and port buffers) meets 12.2 ns with 0.04 ns to
spare. The latest path runs through the class sum's adder of class products:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Arrival
     - Required
     - Slack
   * - ``g_interp[7].u_interp.p[0]``
     - ``u_class_sum.group_sum[25]``
     - 10.981 ns
     - 11.017 ns
     - +0.036 ns

The path is an ``and2``, ten full adders and four carry gates. By ideal clocks, with wires by
fanout alone and before any repair, the worst slack is -2.43 ns and the total -46.5 ns. As for
``saft``, synthesis trades spare time for area, so a figure near zero is expected. Placed timing
decides (the plan, section Derivative saft_r2).

Not checked here: equivalence of this netlist with its sources (``make r2-equivalence-synth``),
and any timing with placement.
