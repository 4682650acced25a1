Whole sign-off rebuilt from the sources
=======================================

``make signoff`` rebuilt the block from the sources to the GDS and the hand-off views, ran the
whole sign-off (23 minutes on 8 cores) and then the project's own checks. It carried the fixes of
the first whole run: a diode at each SRAM input that shares its net, scan enable and test mode
kept from timing repair and repaired for slew, and ports buffered. The synthesis now follows the
RTL that qualifies the SRAM write enables, so equivalence and the comparison with the RTL pass.

A first rebuild failed DRC alone, with three ``npc.2`` markers::

  fail rule/npc.2: 3 of 'npc.2 : min. npc spacing ...' at (1372.72, 1478.19), (1376.86, 1453.97),
  (1897.88, 1227.95)

Each sat where an ``and2_0`` abutted a ``clkbuf_1`` or ``buf_1``, as both markers of the first run
had sat at an ``and2_0``. Its npc runs from 0.745 to 1.9 um of the row, against 0.975 to 1.41 um
for the buffers, and the step between them is under 0.27 um. With ``and2_0`` kept a site from its
neighbours too, DRC passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - Rebuilt, o21ai_0 padded
     - Rebuilt, and2_0 padded
   * - Verdict
     - FAIL, 7 checks
     - FAIL, DRC
     - OPEN, crossings
   * - Setup slack, ss (ns)
     - +0.336
     - +0.379
     - +0.321
   * - Hold slack, worst corner (ns)
     - +0.076
     - +0.096
     - +0.092 (ff)
   * - DRC markers
     - 2
     - 3
     - 0
   * - Cell area (um²)
     - 600,150
     - 601,297
     - 598,510

The last run passed 28 checks, the static drop among them at 28.7 mV (1.60%), with crossings open on the pending list. Its figures stand in
``runs/signoff.csv``. Of the project's own checks, the floorplan check, the clock-trunk report
(1,124 trunk nets, none off the rule), the scan shift through every chain of the final netlist
and the reset simulation passed. The clock report failed at the slow corner with 5.87 ns of
insertion and 0.74 ns of skew, and passed at the typical (3.05 ns, 0.37 ns) and fast (1.98 ns,
0.23 ns) corners. It stays on the pending list, with its cause in ``clock_tree.rst``.

The settings file was reordered after this run, which changes no value, so the next ``make`` redoes
the layout from the floorplan on.

Crossings after the run
-----------------------

The open crossings item was the shift-mode entry of the reset pins, which matched nothing because
the shift SDC times both pins against their clocks. With the entry removed, ``signoff run --only
crossings`` on the same routed netlist passed 7 of 7 items, and its pending row was removed. The
whole run was not repeated after this change.
