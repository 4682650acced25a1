Clock tree from a stage budget
==============================

The first tree (Clock tree: scripted trunk, H-tree and leaf level) reached the registers through
eight or nine clock cells and missed the specification at the slow corner with 5.87 ns of
insertion and 0.74 ns of skew. Its variants all kept that depth. These runs replaced it with the
structure that the plan's clocking section now describes, built from a stage budget: an inverter
trunk and an inverter H-tree fitted to the register region, and a matched branch to the SRAM
clock pins and the outer bands.

Every run below started from the same stitched placement of the floorplan with the gap east of
the last bank column, and was timed at ss_100C_1v60 with the late derate of 1.092. "Estimate"
means placement parasitics in the tree stage, "routed" the route stage extracted with the kit's
maximum calibre rules. The tries were made with 6 router threads in scratch folders, the kept tree
with 8 through make.

Three structures
----------------

The plan as reviewed had a macro branch of three buffer levels: ``M0`` beside the hub, one ``M1``
for each quadrant, one ``M2`` for each gap group. The review's first finding (R16) held: the
``M1`` nets ran 1.5 to 3 mm and the groups' read gates came last::

  clock report: clk_core slow  insertion 3.676 ns (u_line_banks.g_bank[1].g_port[1].read_data[8]...)
    earliest 2.532 ns  median 3.055 ns  skew 1.144 ns  FAIL          (estimate)

The second structure drove the macro branch with inverters, two for each group (beside the hub
and in the group) on last trunk stages of their own. Far groups now came in time, but the near
ones (the tables, the inner ends of gaps 0 and 1) came 0.7 ns early even at the weakest sizes, and
three extra last trunk stages loaded ``T1``::

  clock report: clk_core slow  insertion 3.457 ns  earliest 2.360 ns  median 3.163 ns  skew 1.098 ns  FAIL  (estimate)

The third structure, kept, gives each group a long wire of its own from a ``clkbuf_16`` beside the
hub on one last trunk stage, and a buffer in the group. Its small input keeps ``T2`` light. With
it the remaining faults were in the register branch, and each later run fixed one cause:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Change, on the group-buffer structure
     - Insertion (ns)
     - Skew (ns)
     - Parasitics
   * - Two hub inverters, balance one size step a round
     - 3.673
     - 1.049
     - routed
   * - Four hub inverters, one for each first-level arm
     - 3.567
     - 1.012
     - routed
   * - Each resized cell tries every size and keeps the best
     - 3.568
     - 0.821
     - routed
   * - Taps with fewer than 8 leaves hand them to a neighbour
     - 3.552
     - 0.731
     - routed
   * - East half of the H-tree on a last trunk stage of its own
     - 3.457
     - 0.709
     - routed
   * - Second-level inverters balanced too
     - 3.488
     - 0.617
     - routed
   * - Inverters that drive only clock cells may reach 0.45 ns of transition when weakened
     - 3.463
     - 0.590
     - routed, and final at commit 3b3199a
   * - Far groups get an inverter halfway, M0 stays full size, leaves held to 0.2 ns, late taps
       hand leaves to early ones
     - 3.349
     - 0.503
     - routed

The tree at commit 3b3199a passed the clock report at all three corners, but its whole sign-off
(run signoff_tree_first) failed the check ``clocks``: 859 register clock pins over 150 ps at the
typical corner, all behind leaf cells that balancing had weakened (``clkbuf_1``, ``clkbuf_2``,
``sdlclkp_1``, ``sdlclkp_2``), and five ``M0`` nets with up to 0.676 ns of transition on the
routed layout, above the specification's 0.5 ns. The last row fixes both: a leaf cell keeps under
0.2 ns at the slow corner on placement parasitics, the weakest clock gate is not used, and groups
farther than 1,200 um from the hub get an inverter halfway and an inverter in place of the group
buffer, with ``M0`` kept at full size.

Three ideas were tried and dropped. Two taps at tap points with more than 24 or 28 leaves gave
111 taps, and the second level then drove up to 8 inputs (3.68 to 3.81 ns routed). A tap share of
1.0 put far leaves on distant taps, with 0.70 ns of transition. Keeping tree cells a few rows clear
of the macro halos had no effect on the trunk rule (see the routing record, section Trunk pieces
narrowed beside the straps).

The latest path
---------------

On the layout of run signoff_record the latest ``clk_core`` sink is ``u_output.g_entry[6].word[24]``
at 3.349 ns, and the earliest ``u_line_banks.g_bank[1].read_issued[1]`` at 2.846 ns. Stage by
stage at ss with the derate, on the maximum extraction::

  clk_core (in)                              0.25 ns   port drive, 0.33 ns transition
  clock_trunk_0_driver      clkinv_16        0.66 ns
  clock_trunk_east_driver   clkinv_16        1.12 ns
  clock_hub_east_0_root     clkinv_16        1.48 ns
  clock_hub_east_0          clkinv_16        1.87 ns   L1
  clock_hub_east_0_2        clkinv_16        2.27 ns   L2
  clock_hub_east_0_2_3      clkinv_16        2.75 ns   tap, 31 leaves
  u_output.g_entry[6].u_gate_entry.u_cell_copy4  sdlclkp_4  3.35 ns  8 registers

The earliest sink is on the macro branch::

  clock_trunk_0_driver      clkinv_16        0.66 ns
  clock_trunk_macro_driver  clkinv_16        1.16 ns   12 groups
  clock_macro_3             clkbuf_16        1.82 ns   M0
  clock_macro_3_group       clkbuf_16        2.42 ns   M1, 7 leaves
  clock_leaf_213            clkbuf_4         2.85 ns   2 registers

Why the placement estimate was not enough
-----------------------------------------

Routed, the taps came 0.15 ns and the second level 0.1 ns later than their estimates, while the
macro branch's long wires came within 0.05 ns. Balanced on estimates alone, the routed macro
branch therefore arrived early. The balance aims the macro branch 0.08 ns after the median tap,
and moves leaves from taps that come late by more than 0.08 ns to early taps within 60 um more
wire. Both figures come from the routed runs above.

Not checked here: the tree's response to the IR drop, and the skew between the two clocks, which
are asynchronous.
