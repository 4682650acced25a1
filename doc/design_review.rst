SAFT engine design review
=========================

Before design work the plan was reviewed by reviewers who had no part in it and were given only
the block implementation specification and the plan. They worked concrete cases through it step
by step, recomputed its budgets, and reported only faults that they could show with a failing
case. R1 to R10 are the findings of the Hohhot-SAFT design review of the architecture plan. R11
to R14 come from a second review of the revised plan. R15 records a later
change of the arbitration. R16 to R22 come from a review of the clock plan that replaced the first
clock tree, by a reviewer who had no part in it. E1 to E7 come from a review of the ECO plan of
release 1.1 by a reviewer who had no part in it, who tried its steps on copies of the 1.0 layout.
H1 to H3 are findings on the hand-off of release 1.0. S1 to S8 come from a review of the spare
cell and metal-only ECO plan of release 1.2 by a reviewer who had no part in it, who recomputed
its figures from the slow Liberty and tried the spare cells in small timing and database runs. G1
to G3 are findings on release 1.1. P1 to P14 come from a review of the plan's section on release
1.3 by a reviewer who had no part in it, who recomputed its figures from the slow Liberty, the 1.2
layout and the try reports, and M1 and M2 are findings on the record of release 1.2. N1 to N3 are
findings on the record of release 1.3. T1 to T11 come from a review of the plan's section on
release 1.4 by a reviewer who had no part in it, who evaluated the compare's cone in both layout
netlists over every voxel and peak, measured the routed nets and recomputed the budget. D1 to D3
come from a review of the plan's section on the derivative ``saft_r2`` by a reviewer who had no
part in it, who worked the register probe, the clock tree and the register decode at radius 2
through the section. The plan carries every fix below. F1 to F10 come from a second review of that
section and stand in their own subsection after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - With T0 = 0 and STEP = 1.0 the center stream ends a position holding word 15. At the next
       position the head needs word 0, so word 15 is never popped, and after three positions no
       slot is free and the engine hangs in line 0.
     - high
     - Each buffered or in-flight word carries its position and word number, and the words of a
       position the head has left are dropped.
     - testbench run r1_position
   * - R2
     - A class time that jumps forward (a table step of 20 samples at z = 11, a large STEP, or an
       unloaded delay set) leaves old words in flight. They land after the head has passed them,
       fill the slots, and the needed word is never requested.
     - high
     - Each cycle, stored and arriving words below the head's current word are dropped, and the
       request pointer jumps forward to that word.
     - testbench run r2_jump
   * - R3
     - With the 16-word output FIFO empty at z = 32 and ``vox_ready`` low, a room check that counts
       only voxels admits voxels 32 to 63, 16 words. The column's peak word then meets a full FIFO
       behind a pipeline that cannot stall, is lost, and every later column shifts by a word.
     - medium
     - Output credits are counted in words, with one more word for each column whose last voxel
       is in flight.
     - testbench runs r3_outstall and backpressure
   * - R4
     - At STEP = 2.0 the center row needs 3.5 words a cycle from two ports, and a line takes about
       2,530 cycles against the limit of 2,400.
     - medium
     - The limit is guaranteed while every held class time rises by at most 1.25 samples a depth.
       Steeper times give correct output, more slowly.
     - testbench runs workload and slope125
   * - R5
     - A core reset that asserts just before a table write reaches the macro clears the address
       flops while the chip select is active, so word 0x000 is written and stays corrupted.
     - medium
     - Resets act only at clock edges through each domain's synchronizer. No flip-flop has an
       asynchronous reset.
     - testbench run reset_core
   * - R6
     - ``reg_rdata`` came from ``clk_core`` flops but was budgeted on ``clk_reg``. Setup failed by
       about 21 ns, and declaring the clocks unrelated left 32 endpoints unconstrained.
     - medium
     - A ``clk_reg`` read register loads at the edge at which the synchronized acknowledge rises.
     - placed timing run, sign-off timing in runs signoff_final_whole and release_1_0
   * - R7
     - An asynchronous reset could clear the output FIFO pointer before the ``vox_valid`` flop,
       and the consumer would take a word from the wrong entry. ``ain_ready`` had the same window.
     - medium
     - The synchronized reset forces ``ain_ready`` and ``vox_valid`` low from the edge at which
       it asserts.
     - testbench runs reset_core and reset_both
   * - R8
     - A clock trunk tapped at each bank gap gave tap arrivals from 0.42 to 2.65 ns, 2.2 ns of
       spread against the skew limit of 0.6 ns.
     - high
     - An untapped trunk runs from the corner to the middle of the register region, then a
       balanced H-tree there and a matched macro branch (R16 to R22).
     - clock report in run signoff_record: skew 0.503 ns at ss with aging, 0.290 ns typical
   * - R9
     - The farthest sink is 5.1 mm from the clock corner. The tapped trunk and the leaf level gave
       3.6 ns of insertion delay, 3.9 ns with the late derate, against 3.5 ns.
     - medium
     - Trunk stages of about 1.3 mm and one leaf level. The first tree, of ``clkbuf_16``, reached
       5.87 ns. The tree that replaced it has ``clkinv_16`` stages and the clock gates as its leaf
       level (R16 to R22).
     - clock report in run signoff_record: insertion 3.349 ns at ss with aging, 1.832 ns typical
   * - R10
     - Port 1's ``addr1[8:2]`` face the center band, not the outer band. Driving them from the
       outer band lengthened bank 3's route from 2.0 to 3.1 mm, about 0.67 ns of the one-cycle
       address path.
     - medium
     - ``addr1[8:2]`` are driven from the center side of the gap east of each bank, the last
       against the east edge.
     - sign-off timing in run signoff_record, and wire lengths and slack before and after the gap
       in the routing record, section Gap east of the last bank column
   * - R11
     - The 10% derate on the typical-only SRAM views covers OCV and aging but not the step from
       typical to the slow corner, where cells are about 1.7 times slower. Every path through a
       macro was optimistic by about that factor on the macro's share.
     - medium
     - SRAM delays are scaled by the kit's typical-to-slow cell ratio before the late derate of
       1.092 is applied, and figures that rest on them are estimates.
     - derate set-up script, sign-off timing in runs signoff_final_whole and release_1_0
   * - R12
     - A rule that every clock-gate enable includes its domain's reset opened the gates of the
       handshake's holding flops. A ``clk_reg`` reset then reloaded the held address and data while
       the core was using them, so a table write could land on another word. A core reset did the
       same to the read data.
     - high
     - The holding flops have no reset, and their gate enables leave the reset out, so they load
       only on a new access.
     - testbench runs reset_reg and reset_core
   * - R13
     - With a two-flop core reset synchronizer the core reset acts about 25 ns after the pin,
       while ``clk_reg`` learns of it up to 160 ns later. An acknowledge on its way raises
       ``reg_ack`` while the core is in reset. The reset clears the core's acknowledge while the
       request is still high, so after a short reset the core performs the access again.
     - high
     - The core reset chain has 16 stages, so ``clk_reg`` blocks the acknowledge (by 160 ns after
       the pin) before the core reset acts (from 183 ns). A blocked access stays requested and is
       performed once after the core reset.
     - testbench run reset_core
   * - R14
     - Only the trunk and the H-tree were routed on met3 and met4 at double width. The nets from
       the H-tree taps down to the last buffer level were left to the router's defaults and
       escape the trunk rule, which the hand-off report must show clean.
     - high
     - Every net that drives a clock buffer or a clock gate counts as trunk and gets the rule,
       and the trunk report finds these nets by connectivity.
     - clock-trunk report in runs signoff_final_whole (1,124 trunk nets of the first tree) and
       release_1_0 (165 trunk nets of the tree that replaced it), none off the rule
   * - R15
     - Change: one arbiter per aperture row, in front of the bank-select mux, replaces one per
       bank. The row-to-bank map is fixed during a line, so the path from request flop to address
       pin stays one cycle, with fewer muxes.
     - change
     - Checked against the one-cycle limit by reasoning. Placed timing will show it.
     - placed timing run, sign-off timing in runs signoff_final_whole and release_1_0, testbench run workload
   * - R16
     - The macro branch's loads were taken from path lengths, not net lengths. The east ``M1``
       buffer drives five ``M2`` buffers over a 3,259 um net (0.51 pF, not 0.20 pF), and a gap
       group drives six leaf cells over 1,032 um. Recomputed at ss with the derate, the chain
       reaches the SRAM pins at 3.78 ns and the port 1 read registers at 3.92 ns, with 0.78 ns of
       slew after ``M1``, against 2.59 ns on the register branch.
     - high
     - Each group of macro leaves gets its own long wire: a ``clkbuf_16`` beside the hub on its
       own last trunk stage, and a buffer in the middle of the group. A group farther than
       1,200 um gets an inverter halfway and an inverter in place of the group buffer.
     - clock report in run signoff_record, routed stage arrivals in the clocking section of the plan
   * - R17
     - Registers outside the H-tree's region (fill path and table registers in the west, class
       sum and output in the east, port 0 read registers beside the macros) lie up to 1,124 um
       from the nearest tap. Reached by a tap net, they add 0.21 ns of insertion and break the
       clock-pin transition at the typical corner.
     - high
     - The region is fitted to the 3% and 97% quantiles of the leaf positions, taps sit in the
       middle of their leaves, leaves in the bank rows and outer bands hang on the macro branch,
       and late taps hand their farthest leaves to early taps nearby.
     - clock report and sign-off check clocks in run signoff_record
   * - R18
     - Hold at SRAM inputs: with the SRAM clock 1.1 ns after the registers that drive its
       address and data pins, a register-to-pin path with no logic misses hold by 0.77 ns at ss
       and 0.32 ns at ff.
     - high
     - Both branches are balanced to one target, and the SRAM clock pins come within the clock
       skew of the registers.
     - sign-off hold timing at ss and ff in run signoff_record (worst +0.076 ns)
   * - R19
     - The 150 ps transition at the typical corner holds at every clock pin, so the nets of the
       leaf cells bound their size. A leaf cell weakened to balance the tree breaks it.
     - medium
     - Balancing keeps each leaf cell's transition at the slow corner under 0.2 ns on placement
       parasitics, and never uses the weakest clock gate.
     - sign-off check clocks in run signoff_record: 142 ps worst, no register clock pin over
   * - R20
     - ``clk0`` of banks 0 and 4 lies on the west edge and faces the west channel, not a bank gap,
       so it had no group.
     - low
     - The west channel is a mouth of its own for grouping.
     - clock report in run signoff_record
   * - R21
     - A clock gate with 10 registers reaches them about 0.11 ns later than a ``clkbuf_8`` with
       20 ungated registers on the same tap, which the skew budget left out.
     - low
     - Ungated leaves take 16 registers at most, and every leaf cell is balanced by size.
     - clock report in run signoff_record
   * - R22
     - The root net started on the met2 clock pin, off the trunk layers.
     - low
     - ``clk_core`` and ``clk_reg`` pins are on met4, between the straps of the grid.
     - clock-trunk report in run signoff_record
   * - E1
     - The sweep removes 1.0 cells, and ``[frozen]`` placement counts a removed cell as a change
       (one removed read-mux cell failed the check on a copy of the 1.0 DEF).
     - high
     - The patch stage lists the removed cells, ``[frozen]`` lists them under ``except`` with their
       reason, and ``make eco-check`` fails when the two lists differ.
     - frozen check and ``make eco-check`` in run release_1_1
   * - E2
     - A 1.0 cell that repair resizes and the legalizer then moves fails ``[frozen]`` placement (a
       resized cell moved by two sites failed on a copy of the DEF).
     - high
     - Repair runs with every 1.0 cell held (``dont_touch``) and locked through legalization, so
       it can only buffer nets and size new cells. The ECO targets ``cells_moved`` at 0.
     - frozen check and goal ``cells_moved`` in run release_1_1
   * - E3
     - The tap net that the new gates join gains pins, so it must be routed again, against the
       plan's claim that the trunk nets are held.
     - medium
     - That tap net is routed again under its trunk rule, every other trunk net is held, and the
       trunk report runs on the ECO's layout.
     - trunk report in run release_1_1
   * - E4
     - Inserting a new flop at the point of least wire can split a synchronizer in chain 0, whose
       stages lie in the register file.
     - medium
     - A new flop never goes next to a synchronizer stage, and never at a chain's end.
     - crossings check and scan shift in run release_1_1
   * - E5
     - One new flop to each of the shortest chains sends the GATE flops up to about 1 mm away, some
       10 mm of scan wire across the center band.
     - low
     - At most six new flops go to one chain, where they add the least wire. Chains 0 and 1 take
       six each and hold 722 flops against 716 or 717 elsewhere.
     - scan shift in run release_1_1
   * - E6
     - The patch search compares only data endpoints, so a register moved to another clock gate
       with an equal D cone would keep its old clock.
     - low
     - The search fails when a register's clock source differs between the netlists.
     - ``make eco-patch`` in run release_1_1
   * - E7
     - A 1.1 layout signed off with the 1.0 design description is judged against the 1.0 RTL and
       testbench, and editing the one configuration leaves none to sign 1.0 off again.
     - medium
     - Release 1.1 has its own configuration and design description on the patched sources, and
       release 1.0 keeps its configuration as ``saft_1_0``.
     - rtl and bench checks in run release_1_1
   * - H1
     - The hand-off SDCs source the sign-off command's helper by its installed path, which a chip
       team does not have, so they do not load outside this machine.
     - high
     - The views hold for each mode and corner an SDC of standard commands only, written from the
       final database with every value and reference pin written out, and read back in a session
       that can source no file.
     - ``make check-views`` and its bad-input run in run release_1_1
   * - H2
     - The README names a tag that a clone of the repository does not have.
     - medium
     - The README names every release by its commit in a release table with its run record and
       verdict, and says how to rebuild it.
     - README release table
   * - H3
     - The Liberty views model the functional mode only.
     - medium
     - The views add shift-mode Liberty at the slow and fast corners, each written in a session of
       its own from the shift SDC.
     - ``make check-views`` in run release_1_1
   * - S1
     - A spare gate of drive 1 cannot drive the wire to the farthest logic of its cluster at the
       slow corner: ``xnor2_1`` switches in about 1.9 ns with a 2.2 ns transition at 65 fF, and
       ``nor2_2`` breaks the 1.0 ns limit. Distances along the routing grid reach 200 um, not
       141 um.
     - high
     - The two-input gates other than nand2 are of drive 2 or 4, the plan gives each type its
       reach at the slow corner, and the mapping holds each net within its driver's reach.
     - electrical check in run release_1_2; in run metal_eco_rehearsal 244 pins of the patch
       still break the limit where no spare buffer was in reach, listed as open
   * - S2
     - The mapping does not know how many spares of each type lie near the patch, and the
       clusters have no clock gate and no delay cell.
     - high
     - Mapping costs each type by the free spares within reach and fails with a list rather than
       reach far. Each cluster has a delay cell and each double cluster a clock gate.
     - run metal_eco_rehearsal, where the nand2 and nor2 near the output unit ran out and the
       stage placed the rest up to 460 um away and listed the nets past reach
   * - S3
     - The metal-only ECO had no timing closure, and the tie-rule change of the rehearsal runs
       through the tightest new path of release 1.1, which needed buffers and sizing then.
     - high
     - The stage times the patch on extracted parasitics, chooses spares by slack as well as
       distance, and fails with the misses listed.
     - slack check in run metal_eco_rehearsal, which fails by 6.82 ns on the peak enable after
       three attempts, listed as open; the other three changes close
   * - S4
     - A patch input joins a 1.1 net wherever it is, which may be far away or on a tight path.
     - medium
     - Among equal nets the nearest is taken, a long branch takes a spare buffer, and the stage
       reports the slack of every 1.1 net that gains a load.
     - run metal_eco_rehearsal
   * - S5
     - "The nearest leaf that fits" is not defined, while the sticky flag of the rehearsal is a
       port register held to the port skew, and only 0.14 ns of insertion and 0.09 ns of skew
       are left.
     - medium
     - The leaf is the nearest ungated leaf with at most 15 sinks and an arrival within about
       0.1 ns of the registers that the flop talks to, with at most about 50 um of new wire.
     - clock report, clocks check and scan shift in run metal_eco_rehearsal
   * - S6
     - A database refuses to connect or disconnect a pin of a ``dont_touch`` instance, so the
       plan's order would block the ECO. Flops with a tied clock may show as unclocked.
     - medium
     - The spares are connected before they are made ``dont_touch``, and the ECO clears the flag
       on the spares it uses. The clocks, slack and equiv checks judge the tied flops.
     - clocks, slack and equiv checks in run release_1_2
   * - S7
     - The trunk repair of release 1.1 reroutes trunk nets, which the metal-only ECO must keep.
     - medium
     - The ECO holds the trunk nets and the power grid, runs the trunk report, and the rehearsal's
       frozen table holds what it can of the metal.
     - trunk report and frozen check in run metal_eco_rehearsal
   * - S8
     - About a fifth of the free sites lie under a 1.1 met1 wire, so spares placed there short
       against it unless that wire moves.
     - medium
     - The router moves the 1.1 wires that cross a spare, which release 1.2 allows, and must end
       with no violation. The legalizer keeps spares out from under wire where it can.
     - routing, drc and lvs checks in run release_1_2
   * - G1
     - The README gives 39,046 synthesized cells for release 1.1 and the release record 39,036,
       the same netlist counted with and without its ten SRAMs.
     - low
     - Every table gives the standard cells of the synthesized netlist, SRAMs aside, the figure
       that sign-off calls ``synth_cells``: 38,981 for 1.0 and 39,036 for 1.1 and 1.2.
     - README and run records
   * - G2
     - The interface does not say that ``vox_valid`` never waits for ``vox_ready``, and a mutant
       that makes it wait survives, so a consumer that waits for ``vox_valid`` could hang.
     - medium
     - The interface states the rule, and the testbench checks it with a consumer that raises
       ``vox_ready`` only after ``vox_valid``.
     - bench check and ``make test-vox-wait-bad``
   * - G3
     - The focused mutant draw of the 1.1 logic ran on a scratch configuration that no reader has.
     - low
     - The configuration is committed with its own make target.
     - ``make mutants-focus``
   * - P1
     - The tie's enable, ``valid && !(keep_compare && keep_other && !(in_gate && equal))``, must be
       the old enable OR a tie inside the gate.
     - note
     - Checked by hand against the 1.2 netlist and by simulation of the structure; it holds.
     - SAT proof of the structure's outputs in run peak_tie_tries
   * - P2
     - The equality identity for a negative voxel was worded so that it could be read as two bits
       of one word.
     - low
     - The plan states it bit by bit. The reviewer checked all 2^32 pairs, -32768 included.
     - plan, section on release 1.3
   * - P3
     - A comment of the structure file said that mixed repeater pairs take an XNOR, which no bit
       does.
     - low
     - The comment gives the real rule and why bit 15 takes an XNOR.
     - ``eco/peak_tie/peak_structure.v``
   * - P4
     - The required time of the peak enable, 13.84 ns, must match the 1.2 timing.
     - note
     - It matches (14.569 - 0.400 - 0.409 + 0.077).
     - timing of the 1.2 layout, run peak_tie_tries
   * - P5
     - The stage budget left out the layout's ``buf_1``, the repeater and the real loads, so its
       1.7 ns to spare was about 1.4 ns too hopeful.
     - medium
     - The budget follows try 4's path with the measured loads at 0.22 fF per um, misses by
       0.38 ns and shows the 1.77 ns transition of the magnitude gate.
     - plan, section on release 1.3, and run peak_tie_tries
   * - P6
     - 0.2 fF per um lies 10 to 20% below the extracted wire.
     - low
     - The budgets of the section use 0.22 fF per um.
     - plan, section on release 1.3
   * - P7
     - The near clusters hold 60 spares, not 68.
     - medium
     - Corrected in the plan and the run record.
     - ``build/spares/reports/spares.txt``
   * - P8
     - The distances to the next clusters and the flops' reach were given without their reference
       point and load, and two-gate XORs were not counted.
     - medium
     - The plan measures from the nearest peak register, counts the flops' present load and the
       two-gate XORs; the shortfall stands.
     - plan, section on release 1.3
   * - P9
     - The plan said three structures were tried, where four forms of one structure were built and
       two structures were judged without a build.
     - high
     - The plan and the record say what was built and what was argued.
     - run peak_tie_tries
   * - P10
     - A decision one cycle later fails on the output buffer's one word a cycle, not on the
       interface, and needs about 23 flops, not 16.
     - low
     - Reworded in the plan.
     - plan, section on release 1.3
   * - P11
     - The plan named no run for STALL, and STALL's spares span 11 clusters from the east port to
       the register file, not the register file alone.
     - medium
     - The release record gives the STALL build, and the plan describes its spares as they are.
     - run release_1_3
   * - P12
     - The outer bands' read registers already drive a buffer toward the centre, which a fix can
       tap.
     - low
     - The plan says so.
     - plan, section on release 1.3
   * - P13
     - Try 4's repeaters put every input of a multi-input spare on the weak net.
     - medium
     - Listed as a weakness of try 4 in its record; the form with one input on the net was not
       tried, and the spare count decides the outcome.
     - run peak_tie_tries (open)
   * - P14
     - The record cited a report that a later build overwrote, and "the 1.3 netlist" became
       ambiguous once 1.3 carried STALL alone.
     - low
     - The record keeps the paths as read and says that the reports were overwritten; the plan
       names the netlist of the STALL and tie patches.
     - run peak_tie_tries
   * - M1
     - The 1.2 record and README said nothing of 1.2 stands open, while 500 logic cells of the
       outer bands are farther than 150 um from every cluster (largest 361 um).
     - medium
     - The README lists it as an open item of 1.2 with its cause, and the plan gives the fix and
       its cost (a ``buf_8`` of the cluster, 0.81 ns at ss for 361 um).
     - README, Open items; plan, section on release 1.3
   * - M2
     - The rehearsal's three attempts were one structure.
     - medium
     - Its record stays as it was, and the tries of release 1.3 are recorded beside it.
     - runs metal_eco_rehearsal and peak_tie_tries
   * - N1
     - ``>=`` and ``>`` differ only in the least significant term of the layout's ripple compare and
       in the term that folds the top bit (``eco_107`` and C1 of ``eco_123``), so the tie rule
       needs no word equality. The 1.3 plan and the ``peak_tie`` row said that it needs new base
       layers.
     - high
     - Release 1.4 changes those two terms in metal alone. The plan marks the 1.3 conclusion wrong,
       and the ``peak_tie`` row is removed once 1.4 signs off.
     - plan, section on release 1.4; run release_1_4
   * - N2
     - Two of the three structures of 1.3 were judged by argument alone, and that argument was
       wrong.
     - medium
     - Each structure of 1.4 that was needed was built and judged with ``make metal-1.4-timing``.
       The first missed and the second closed, so the third was not built, and the plan says so.
     - run release_1_4
   * - N3
     - Try 4's listed weakness (repeaters with every input on the weak net) stays as it is.
     - low
     - Kept in the 1.3 record and in P13.
     - run peak_tie_tries
   * - T1
     - The budget's wires were not the built lengths (bit 15's buffer drives 769 um, not 520 um),
       and three stages named the wrong input pin.
     - medium
     - The budget takes each net's routed length and the pins of the built patch (slack 4.38 ns
       on the top term), and says that it takes the worse of rise and fall at every stage.
     - plan, section on release 1.4
   * - T2
     - The 1.3 correction sat on a paragraph that is still true. The wrong conclusion was the
       base-layer change and the section's opening.
     - medium
     - The correction follows the base-layer paragraph, and the opening points to release 1.4.
     - plan, section on release 1.3
   * - T3
     - The enable's new worst slack came from a query outside the project's reports, and its
       required time was that of a rising enable.
     - medium
     - ``make metal-1.4-timing`` reports the worst path to the enable, and the plan gives both
       required times (13.84 ns rising, 13.78 ns falling).
     - run release_1_4
   * - T4
     - The block's figures before and after the patch were not stated.
     - low
     - The plan gives setup, hold, the voxel nets' slack and transition and the hold of the new
       paths on both layouts.
     - plan, section on release 1.4
   * - T5
     - The arrivals table left out the path through ``eco_286`` to ``peak_magnitude[15]`` and did
       not name the 1.3 startpoints.
     - low
     - Both added.
     - plan, section on release 1.4
   * - T6
     - The first term's budget and try 1's were given without their stages.
     - low
     - The run record gives both, stage by stage.
     - run release_1_4
   * - T7
     - The tries overstated agreement with try 1's budget and blurred the failed first build of
       try 2.
     - low
     - Reworded: try 2's first build failed on transition and the third structure was not built.
     - plan, section on release 1.4
   * - T8
     - What was run and what was not was not stated, and the tries' reports lived only in
       ``build/``.
     - medium
     - The run record gives each try's figures and paths and the sign-off runs of the release.
     - run release_1_4
   * - T9
     - The spares text called clusters 200 um out "next to the output unit" and did not say what
       is left there.
     - low
     - The plan gives the split and the spares left in ``c09_02`` and ``c09_03``.
     - plan, section on release 1.4
   * - T10
     - The tree's depth and the scope of the SAT proof were worded loosely.
     - low
     - Five levels on the sign's path, and the proof covers both changes together.
     - plan, section on release 1.4
   * - T11
     - The two cells left with no load were named but not explained, and the patch report listed
       only ``eco_74``.
     - low
     - The plan gives the reason and their remaining input loads. The patch report lists every
       cell whose loads all move to the patch, pin rewires included.
     - plan, section on release 1.4; patch report of run release_1_4
   * - D1
     - After a core reset W4 reads 0 on ``saft``. A host that probes W4 with 0x5A while a volume
       runs has its write dropped (DROPPED set), reads 0, takes the part for ``saft_r2``, loads
       only TABLE0 and W0 to W3, and runs every later volume with classes 4 to 6 at weight 0. A
       probe value of 0 reads 0 on both parts, and an idle probe leaves 0x5A in W4 on ``saft``.
     - high
     - The probe runs while STATUS.BUSY reads 0 with a nonzero value, and W4 is written again
       with the weight in use (interface, section Telling the parts apart).
     - testbench: the W4 probe while idle and while busy on ``saft`` and on ``saft_r2``, with the
       reads that each gives
   * - D2
     - On a core of about 2,717 x 1,698 um the four first-level nodes of an H-tree centred on the
       die fall inside banks 0, 2, 3 and 5. Each arm detours by 280 to 430 um, equal lengths are
       lost, and the SRAM clock pins on the detoured arms come late, which brings back the hold
       miss at the SRAM inputs that ``saft`` closed by balancing both branches to one target.
     - high
     - The tree of ``saft`` as built: inverter trunk to the register region, an H-tree fitted to
       that region, a macro branch with a wire of its own to each bank-gap mouth and the west
       channel, both balanced to one target, with the budget derived for this core (plan, section
       Derivative saft_r2).
     - ``make r2-checks`` on the layout of run ``r2_second_pass``: clock report at ss with the
       aging derate over 5,878 sinks, SRAM clock pins included (3.040 ns, skew 0.470 ns), and hold
       at the SRAM inputs (+0.363 ns at ss, +0.133 ns at ff)
   * - D3
     - At radius 2 the register file still decoded 0x100 to 0x1FF as a table and W4 to W6 as
       writable, so a write there while busy was dropped and set DROPPED, against the rule that
       these addresses hold nothing.
     - medium
     - The decode of the table window and of the last weight follows the radius. A write there has
       no effect and sets no flag, busy or idle (interface, section Registers at radius 2).
     - testbench: busy and idle writes to the TABLE1 window and to W4 to W6 at radius 2, with reads
       of those addresses and of STATUS afterwards

Review of the plan's section on saft_r2
---------------------------------------

After D1 to D3, the plan's section Derivative saft_r2 was read against the block implementation
specification by a reviewer who had no part in it. It covered ordinary operation, limits, mode
changes and budgets. The reviewer recomputed the section's figures by hand, reproduced the
one-cycle edge budget, and measured the first routed layout of ``saft_r2`` from its DEF and
reports. That layout is a working build of the flow of commit 65a81b9 and was not recorded. The
runs that cover the findings are the first full pass of ``saft_r2``, recorded as runs
``r2_first_pass`` and ``r2_second_pass``, and the project's own checks on its layout.

.. list-table::
   :header-rows: 1
   :widths: 6 9 27 26 32

   * - ID
     - Severity
     - Kind
     - Fixed in
     - Covered by
   * - F1
     - high
     - budgets (clock tree, D2 again)
     - none to the tree, kept as built; plan
     - clock report and SRAM input hold, ``make r2-checks`` on run ``r2_second_pass``
   * - F2
     - high
     - limits (trunk report)
     - trunk report and plan
     - trunk report on both levels, ``make check-trunk-bad``
   * - F3
     - medium
     - figures without a run
     - plan wording
     - run ``r2_second_pass`` and ``make r2-checks`` on it
   * - F4
     - medium
     - budgets (half-cycle SRAM read)
     - plan, budget with its placed distance and error
     - half-cycle setup slacks of run ``r2_second_pass``
   * - F5
     - medium
     - budgets (clock term of both latencies)
     - plan
     - clock report, ``make r2-checks`` on run ``r2_second_pass``
   * - F6
     - medium
     - budgets (one-cycle route)
     - plan
     - setup slacks of every bank port, run ``r2_second_pass``
   * - F7
     - medium
     - limits (spares)
     - plan wording, spare plan over the center band
     - spare report on the final layout of run ``r2_second_pass``
   * - F8
     - low
     - ordinary operation (bank rotation)
     - plan, bench run workload
     - bench run workload over 16 lines
   * - F9
     - low
     - budgets (insertion bias)
     - plan
     - clock report, ``make r2-checks`` on run ``r2_second_pass``
   * - F10
     - low
     - floorplan (pin table)
     - plan
     - floorplan check, ``make r2-checks`` on run ``r2_second_pass``

The run record First full pass of saft_r2 gives the runs and checks named below.

**F1. Tree points land on the table.** The H-tree is fitted to the register region found from the
placement, x 630 to 1,787 and y 561 to 1,160 um on the first routed layout. The table stands at
x 467 to 947 and y 658 to 1,056 um, inside that region. The tree stage moved seven points off the
table, by up to 207 um, for example (919, 711) to y 646 and (597, 861) to y 1,068. The arms that
were built are therefore not the 589 um and 295 um arms of the budget, and the table's group
needed a 1.05 ns ``clkdlybuf4s50_1`` to reach the target. This is the fault of D2 on a smaller
scale. The skew still held, 0.410 ns against 0.6 ns. Fix: none to the tree, which is kept as
built. A register region fitted east of the table was tried on the flow, but it cost 0.064 ns of
setup and made the trunk repair worse, so it was dropped. As in ``saft``, the tree stage moves the
points that land on a macro to its edge and balances by cell size after the moves, and the plan
says that the built arms differ from those of the budget. Run: ``make r2-checks`` on the layout of
run ``r2_second_pass``, where seven points moved off the table again. The clock report at ss with
the aging derate gives 3.040 ns of insertion and 0.470 ns of skew over 5,878 sinks, the 14 SRAM
clock pins included, against 3.5 ns and 0.6 ns. Hold at the SRAM inputs is +0.363 ns at ss and
+0.133 ns at ff, both at the table's ``din0[13]``.

**F2. The trunk report skipped nets into delay buffers.** The report followed a clock net only
into a clock buffer, inverter or clock gate. On ``saft_r2`` it left out ``clock_macro_1`` and
``clock_macro_1_group``, which lead into and out of the table group's delay buffer, and still
printed a pass. On ``saft`` the same rule left out ``clock_macro_1_group`` and
``clock_macro_6_group``. The hand-off rule on trunk layers and width rests on this report, and a
check that cannot see a net must not pass. The plan also said that the two branches meet one
target without long delay cells. Fix: the report follows nets into clock delay buffers as well
(commit a49698d). On the release 1.4 layout of ``saft`` it now reports 167 trunk nets, against 165
before, none off the rule, and the netlist and layout are unchanged. The plan now gives the delay
cells that the balance inserted. On a later working layout of ``saft_r2`` (commit a49698d, not
recorded) the corrected report finds ``clock_macro_1`` off the rule, with vias down to met2 away
from its pins where the net passes the table. Run: the trunk report on both levels, on the first
full pass for ``saft_r2``, and its bad-input run (``make check-trunk-bad``), which breaks
``clock_trunk_0`` and must fail. A bad copy of a net behind a delay buffer is not yet among the
bad inputs.

**F3. The first extracted figures named no run.** The clock figures (2.984 ns, 0.411 ns and 5,878
sinks, 1.410 ns and 0.067 ns on ``clk_reg``) and the extracted slacks (+4.31 ns and +3.20 ns) were
credited to "the first routed layout (route stage, maximum extraction)", with no commit or record.
The clock report had in fact read the finish stage with the maximum parasitics of the views. Fix:
the plan now gives these figures from run ``r2_second_pass`` and from ``make r2-checks`` on its
layout, and names the run of each. The routes of the one-cycle budget still come from the placement
of a working build (commit a49698d, not recorded), which the plan says, beside the extracted slack
of every bank port from run ``r2_second_pass``. Run: ``r2_second_pass`` (SIGNOFF PASS, 29 passed)
and ``make r2-checks`` on it.

**F4. Nothing places the port 0 read registers.** The half-cycle budget puts the read register
within 100 um of the macro's port, but only port 1's read registers are held beside their bank, in
the outer bands. On the first routed layout bank 0's port 0 read registers stood about 850 um away,
behind an ``inv_4`` and an ``inv_2``, and the budget missed the extracted slack by 0.69 ns. Fix:
no placement rule was added, because the routed half-cycle reads kept about +3.2 ns on that
layout. The plan states the budget with the placed distance and its error instead. Run: the setup
slacks of run ``r2_second_pass`` at ss with the aging derate. The worst half-cycle read is bank 0's
``dout0[11]`` to ``read_data[11]`` at +2.98 ns, into a register 680 um from its pin, against a
budget of +3.50 ns, so the budget is 0.52 ns optimistic. The port 0 read registers stand 22 to
889 um from their pins on that layout, and port 1's reads keep at least +4.37 ns.

**F5. The clock term of both budgets did not match the tree.** The budgets allowed a capture clock
0.35 ns ahead of the launch clock. The clock report of the first routed layout gives the SRAM clock
pins as the earliest sinks, bank 2's ``clk1`` at 2.574 ns against 2.984 ns latest and 2.830 ns
median. An SRAM clock pin can therefore see its edge 0.41 ns before a register leaf, and 0.68 ns
before it once the 0.27 ns between the early and late derates is added. The one-cycle budget's
agreement within 0.05 ns came from errors that cancel. Fix: the plan takes 0.68 ns from the clock
report, the required times become 10.93 ns and 10.59 ns, and the one-cycle budget now lies 0.28 ns
below the extracted slack. Run: the clock report at ss with the aging derate, ``make r2-checks``
on run ``r2_second_pass``. It gives bank 2's ``clk1`` at 2.570 ns against 3.040 ns latest, so the
plan now takes 0.74 ns, with required times of 10.87 ns and 10.53 ns, and the one-cycle budget lies
0.29 ns below the extracted slack of that run. The report gives the earliest and latest sink, not
arrivals by group.

**F6. The one-cycle route was not the worst case.** The budget took the route from the register
region's hub to the far end of bank 5's port 0 edge, 1,783 um. The path starts at any request,
grant or row-select flop anywhere in the stream fetch, and port 1's ``addr1[1:0]`` lie on the far
edge of the bank. Fix: the plan takes the longest route of each bank port, both ports, from the
placement of a working build (commit a49698d, not recorded). The longest is bank 5's ``addr1[0]``,
2,447 um, where the edge budget keeps 2.66 ns (2.60 ns with the clock term of F5 from run
``r2_second_pass``). Run: the setup slacks at the address pins of every bank port, both ports, in
run ``r2_second_pass``, which the plan gives per port. The worst is bank 5's ``addr0[3]`` at
+4.26 ns, and bank 5's port 1 keeps +4.80 ns.

**F7. The spare rules did not match what the stage builds.** The plan gave 5 to 7% of the
synthesized cell area, 11,200 to 15,700 um². The spare stage measures against the placed logic
cells after scan stitching, and on a working build at commit f618e87 (not recorded) it planned
1,508 spares and 99 ties, 17,213 um², 6.0% of 288,973 um².
The plan placed the spares before the clock tree and said nothing of the cells that the tree and
the repair add later. A trial final layout had three cells beyond 150 um, the farthest 462 um away
at the clock root. Fix: the plan states the base that the stage measures and that the clusters
also reach the clock pins and the channels beside the banks (commit f618e87). Run ``r2_first_pass``
still left one buffer that repair had added in the east of the center band 159.9 um from every
cluster, so the clusters now also cover the band between the bank rows (commit 3fc2c21). Run: the
spare report on the final layout of run ``r2_second_pass`` (``make r2-spare-report-check
R2_SPARE_DEF=build/saft_r2/flow/final.def``) passes with 112 clusters and 1,806 spares, ties
included, 19,339 um² or 6.20% of 311,968 um² of the other logic cells. Every one of 25,640 logic
cells lies within 141.6 um of a cluster, 128.5 um in the outer bands. Its bad-input run is
``make r2-spare-report-bad``, which CI runs on the spare stage. It was not run on this final
layout.

**F8. The plan did not give the six-bank rotation.** Only the interface gave bank L mod 6, and
nothing in the plan said where the map is held. Fix: the plan gives the rotation, the row maps in
registers loaded once a line, and no modulo logic before the address or crossbar select, as the
RTL of the sequencer, line banks and crossbar shows. Test: a bench run over at least 13 lines, so
that the fill passes from bank 5 to bank 0 twice. The run workload at radius 2 now takes N = 16,
so lines 6 and 12 both fill bank 0, and every word of the 16 output lines is checked against the
model. It passed in ``signoff run signoff/saft_r2.toml --only lock,design,bench,coverage`` on the
sources of commit f558708, with ``FIGURE line_cycles`` at 2,059. In the routed timing of run
``r2_second_pass`` at ss, the worst path to an address pin starts at an arbiter's grant register
(bank 5 ``addr0[3]`` from ``g_row[2]`` ``grant_first[1]``, +4.26 ns), and the worst path through
the crossbar select starts at the ``row_bank`` register of the sequencer (+5.46 ns), so no
rotation logic lies in either path.

**F9. The insertion budget comes in low.** The budget lies under the extracted insertion at both
calibration points, by 0.09 ns on ``saft`` (3.26 ns against 3.35 ns) and by 0.16 ns on ``saft_r2``
(2.83 ns against 2.984 ns), and the routed trunk nets are longer than budgeted (1,187 um and 515 um
against 1,019 um and 439 um). The plan had called this agreement and claimed 0.6 ns of margin.
Fix: the plan adds the measured bias to the budget and gives the margin from the measured figure.
Run: the clock report at ss with the aging derate, ``make r2-checks`` on run ``r2_second_pass``,
which gives 3.040 ns. The bias is now 0.21 ns and the margin 0.46 ns.

**F10. The pin table did not describe the placed pins.** The register port range, x 40 to 467 um,
overlapped ``clk_reg`` at x 45 um, and the A-scan and voxel pins were given across the whole center
band. The counts were right. Fix: the plan gives the region that the pin script allows and the
span and layer that the pins took on the final layout of run ``r2_second_pass``, the same as on
the working layout. Run: the floorplan check's pin-edge step, ``make r2-checks`` on run
``r2_second_pass``, which passed.
