First whole sign-off of the routed block
========================================

The first whole run of ``signoff run signoff/saft.toml`` took 27 minutes on 8 cores. It judged the
routed layout of the working tree with the scripted clock tree and balanced leaves, on a
stitched placement whose synthesis predated the last RTL change. 23 checks passed, among them
slack in both modes at all three corners (setup +0.336 ns, hold +0.076 ns), clocks, LVS, the
power grid, the static drop and routing.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause
     - Fix
   * - equiv, rtl
     - ``web0`` of both tables differs from the synthesized netlist and the RTL
     - The RTL had since qualified the SRAM write enables with the port enable, and the layout
       came from the older synthesis
     - Rebuild from the sources
   * - crossings
     - ``other/rst_core_n`` matches no crossing
     - In shift the SDC times both reset pins against a clock, so the shift-mode entry of the
       reset pins finds nothing
     - Left open for the constraints and the crossing list
   * - antenna
     - ``net8610`` at ``g_table[1]`` ``din0[10]``, met4 side ratio 457.73 against 400
     - The router counts the diode at table 0 for both pins of the shared write-data net
     - A diode at each SRAM input that shares its net with another SRAM
   * - drc
     - Two ``npc.2`` markers, each where an ``o21ai_0`` abuts an ``and2_0``
     - The npc of the two cells leaves a gap under 0.27 um
     - One free site on each side of ``o21ai_0``, as for ``conb_1``
   * - electrical
     - 704 pins over the 1 ns slew at ss, the worst ``SCE`` of a gate copy at 2.3 ns
     - Timing repair merged the buffers of the scan enable tree, which case analysis holds idle
     - Scan enable and test mode nets kept from timing repair and repaired for slew with both
       free
   * - record
     - No row in ``runs/signoff.csv``
     - First run
     - The next whole run records its figures

The clock report of the same layout gave 5.82 ns of insertion and 0.64 ns of skew at the slow
corner, and the clock-trunk report passed all 1,112 trunk nets.
