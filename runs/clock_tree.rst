Clock tree: scripted trunk, H-tree and leaf level
=================================================

These runs built the clock of the stitched placement (``8_stitch.odb``, working tree) in several
forms and compared them at the slow corner (ss_100C_1v60) with the late derate of 1.092. Runs
marked "estimate" were timed on placement parasitics, the others on the routed layout extracted
with the kit's maximum calibre rules. Insertion is the latest rising arrival at any clock pin of
``clk_core``, SRAM pins included, and skew the spread of those arrivals, as the clock report
measures them.

The stock tree
--------------

The tree builder alone, rooted at the pin with ``clkbuf_16`` and a skew bound of 0.3 ns, built 12
levels and reached the registers at 5.12 ns (median) and 5.41 ns (latest), estimate, with 0.69 ns
of skew. Its own log put the latency at 3.98 to 4.55 ns before derates. Routed with the same
trunk rule and repairs as the kept tree, it gave 5.71 ns and 0.73 ns.

What the builder does below a scripted trunk
--------------------------------------------

With the trunk and the hub in place and the builder given the hub's net, or the H-tree taps, it
again built four to six levels under each net, with chains of single-fanout buffers for balance::

  clkbuf_0_clock_hub_0_0_0  fanout 2   3.15 ns
  clkbuf_2_1_0_clock_hub_0_0_0  fanout 5   3.75 ns
  clkbuf_3_2__f_clock_hub_0_0_0  fanout 3  3.98 ns
  clkbuf_leaf_9_clock_hub_0_0_0  fanout 5  4.72 ns

Two further faults showed in the same trace. Clock gates sat up to 860 um from their registers
(``u_regs.u_gate_table`` at x = 1253 um for registers at x = 390 um), and gates of up to 183
registers needed a tree of their own. The latest registers came at 6.1 to 7.4 ns.

The leaf level is therefore built by script. Each gate is copied until no copy drives more than
10 registers within 100 um, so that ``sdlclkp_4`` meets the 150 ps clock slew at the typical
corner without a buffer behind it (12 registers over 150 um left 43 pins at up to 164.7 ps). The
gates' own clusters and the clusters of ungated registers get one ``clkbuf_8`` each. The
builder keeps only the level under the register clusters, where it stays at one or two levels,
and the tree of ``clk_reg``.

H-tree shape and loads
----------------------

A four-way first level put 0.41 pF on the hub and 0.63 ns of slew on its output, and taps with
11 to 19 leaf buffers missed the 0.5 ns clock transition by up to 0.2 ns. Binary levels were
lighter but each added 0.3 to 0.4 ns. The kept shape branches two, four, four and two ways to 64
taps at 1,171 um of H-tree from the hub, with at most five leaves a tap.

Four taps of the west column fall on table 1 and move 87 um up or down to the lanes beside it,
so their arms are that much longer or shorter than the others'.

Balancing the leaves
--------------------

Gated registers sat one gate later than the register clusters, and far taps later than near
ones. Leaves whose registers come more than half a step before the latest leaf, on average, get
a chain of ``clkbuf_2`` in front (691 cells). The spread fell from 1.03 to 0.36 ns on placement
parasitics and to 0.64 ns once routed, at the cost of 0.3 ns of insertion. The kept tree so has
0.09 ns less skew than the stock one and 0.11 ns more insertion. It is kept for the structure
that the plan asks, an untapped trunk and equal H-tree arms, which the stock tree lacks.

.. list-table::
   :header-rows: 1

   * - Form
     - Parasitics
     - Insertion (ns)
     - Skew (ns)
     - Clock slew over 0.5 ns
   * - Stock tree
     - estimate
     - 5.41
     - 0.69
     - 
   * - Stock tree, trunk rule, same repairs
     - routed
     - 5.71
     - 0.73
     - none
   * - Trunk, 32 taps (4-4-2), own leaves
     - routed
     - 5.27
     - 1.16
     - 148 pins
   * - Trunk, 16 taps, builder below the taps
     - routed
     - 5.88
     - 1.31
     - 5 pins
   * - Trunk, 64 taps (2-4-4-2), ``clkbuf_8`` leaves
     - routed
     - 5.50
     - 1.03
     - none
   * - The same with balanced leaves, kept
     - routed
     - 5.82
     - 0.64
     - none

The layout rebuilt from the current sources for the last whole sign-off gave 5.87 ns and 0.74 ns
with the same settings. The balance rests on placement parasitics and steps of 0.2 ns, so the
routed skew moves by about 0.1 ns from one placement to the next.

Why the insertion target is missed
----------------------------------

The plan's budget took 0.48 ns for a ``clkbuf_16`` stage driving 1.3 mm. Routed, the trunk
stages take 0.50 and 0.70 ns with 0.21 and 0.26 pF of double-width wire, and the path to a
register passes eight to nine cells: two trunk stages, the hub, three H-tree levels, the tap,
the leaf buffer and the gate or the builder's leaf buffer, each 0.35 to 0.9 ns at ss with the
aging derate. The trunk alone reaches the hub at 1.27 ns. The specification's 3.5 ns is met at
the typical corner (3.05 ns) and not at the slow one. This stays open in the sign-off list with
the figure above.

Not checked here: skew between the two clocks, which are asynchronous, and the tree's response to
the IR drop.
