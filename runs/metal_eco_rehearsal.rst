Rehearsal of the metal-only ECO
===============================

The rehearsal builds the patch ``eco/rehearsal/rtl.patch`` (larger depth wins a peak tie, GATE
resets START to 1, sticky STATUS.STALL) into the release 1.2 layout from spare cells alone, with
``make metal-layout``, ``make metal-timing``, ``make metal-reports`` and ``make metal-check``, and
judges it with ``signoff run signoff/metal_eco.toml``. It is not a release. The layout stages add,
remove, move and resize no cell, hold every clock trunk wire as it was, and pass routing, antennas,
DRC, LVS, equivalence and the frozen comparison. The patch does not close: the new tie rule lands
on the enable of ``u_output.u_gate_peak``, which had 0.19 ns of slack in 1.2, and its 16-bit
compare rebuilt from spares misses setup by 6.82 ns and breaks the transition limit on 244 pins.

Patch search
------------

``make metal-patch`` (``eco/metal_patch.py``) finds the changed endpoints as release 1.1 did, then
cuts each cone where random simulation (2,048 patterns, scan enable at 0) and a SAT proof find its
net in the 1.2 layout netlist, and maps the rest onto the free spare types at a cost that falls
with their free count within each type's reach.

.. code-block:: text

   shared endpoints 12311: 4487 alike in structure, 7821 proved equal, 3 differ
   new state elements 1
   cone gates 165, cut to 38, mapped to 148 spare gates and 1 spare flops
   nets of the cones 253: 211 equal to layout nets on 2048 random patterns, 201 proved

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Cone gates
     - Cut gates
   * - ``u_output.u_gate_peak.u_cell`` GATE (and its two copies)
     - 103
     - 29
   * - ``u_regs.access_rdata[4]`` D
     - 51
     - 4
   * - ``u_regs.gate_start[0]`` D
     - 3
     - 1
   * - ``u_regs.stall_flag`` D (new, on a spare flop)
     - 17
     - 4

The layout keeps ``magnitude > peak_magnitude`` as one net, but no net of the new compare, which
synthesis built anew for ``>=``. So the cut keeps the whole compare, and mapped onto inverting
two-input gates at a 2.0 ns period it takes 148 spares: 77 nand2, 40 nor2, 27 inv, 2 a21oi and
2 o21ai. A first mapping for the least area took 83 spares but was 21 levels deep on the peak
enable.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Made by
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0 (fill included)
     - ``eco/metal.tcl`` and ``eco/metal_repair.tcl`` after every step, and the frozen check
   * - Spares used
     - 178: 148 gates, 1 flop, 29 buf_8 (21 for nets past their driver's reach, 8 in the slew repair)
     - ``build/metal/reports/metal_layout.txt``, ``repair.txt``
   * - Nets routed again
     - 271 in the patch stage, 23 in the repair (744 nets_rerouted by the frozen check)
     - same, and ``signoff run``
   * - Trunk nets
     - 165 held, wires unchanged, 0 off the trunk rule
     - ``check_trunks`` in both stages, ``make metal-reports`` (trunk report)
   * - Antenna violations after routing
     - 0 (the global router put in 16 and 1 metal jumpers, no diode)
     - ``build/metal/flow/metal_antennas.txt``, ``repair_antennas.txt``
   * - Nets past reach with no buf_8 within 150 um
     - 39 in the patch stage, 48 more in the repair
     - ``build/metal/reports/misses.txt``, ``repair.txt``

Spares by type, with the Manhattan distance of each spare from its target and from the other pins
of its nets (``build/metal/reports/metal_layout.txt``):

.. list-table::
   :header-rows: 1

   * - Type
     - Used
     - From target, mean and largest (um)
     - To other pins, mean and farthest (um)
   * - nand2
     - 77
     - 227, 458
     - 257, 777
   * - nor2
     - 40
     - 221, 396
     - 247, 744
   * - inv
     - 27
     - 78, 164
     - 199, 967
   * - buf
     - 21
     - 37, 144
     - 271, 764
   * - a21oi
     - 2
     - 46, 64
     - 173, 571
   * - o21ai
     - 2
     - 80, 89
     - 200, 390
   * - flop
     - 1
     - 157, 157
     - 128, 211

The nand2 and nor2 spares near the output unit ran out, so half of them stand 200 to 460 um from
their targets. The STALL flop is ``spare_c05_03_flop_1`` on ``clock_leaf_4`` (4 sinks, arrival
3.076 ns against 3.145 ns for the four registers behind ``vox_ready``, 13.7 um of new leaf wire),
spliced into chain 0 between ``u_regs.gate_start[0]`` and ``u_line_banks.g_bank[0].read_issued[1]``,
which are not on its leaf.

Timing, clock and scan
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - Rehearsal
     - Made by
   * - Setup, worst
     - +0.271 ns
     - -6.822 ns (func, ss), 6 of 23,844 endpoints
     - ``signoff run`` (1.2: ``runs/signoff.csv``, row saft)
   * - Hold, worst
     - +0.085 ns
     - +0.087 ns (ff)
     - same
   * - Pins over the transition limit
     - 0
     - 244 at ss, worst 7.11 ns (``spare_c11_03_nand2_3/A``), 32 over capacitance
     - ``signoff run`` (1.2: electrical passed)
   * - Setup and hold by the flow's timing
     - +0.009 ns, +0.097 ns
     - -7.210 ns, +0.097 ns
     - ``make metal-timing`` (``timing_start.txt``, ``timing.txt``)
   * - ``clk_core`` insertion and skew at ss
     - 3.360 ns, 0.510 ns
     - 3.382 ns, 0.530 ns
     - ``make metal-reports`` (clock report)
   * - Scan shift
     - 16 chains
     - 16 chains pass, chain 0 723 flops
     - ``make metal-reports``

The misses, from the sign-off report and ``build/metal/reports/timing.txt``:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -6.8223 ns (at least 0), u_class_sum.sv_voxel[2]$_DFF_P_/Q to
     u_output.u_gate_peak.u_cell/GATE; 6 of 23844 endpoints miss, by 22.39 ns in all
   u_output.u_gate_peak.u_cell, _copy1, _copy2   -6.82 ns
   u_output.peak_magnitude[14] D                 -1.38 ns
   u_output.peak_magnitude[13] D                 -0.48 ns

The three other endpoints close: ``access_rdata[4]`` +1.14 ns, the STALL flop from ``vox_ready``
+1.77 ns, ``gate_start[0]`` +9.54 ns, and their hold is +0.41 ns or more. The peak magnitude bits
miss because the compare taps their magnitude nets, whose small drivers now carry up to 219 fF.

Three attempts moved the peak enable from -15.96 ns (least-area mapping, one 400 um buffer rule)
to -12.88 ns (mapping at 2.0 ns, and a slew repair with spare buffers) and -8.01 ns (buffers only
within 150 um of their driver), on the first 1.2 build and a stand-in patch of the same content.
On the rebuilt 1.2 layout with its stronger spares, the committed patch and the review's rules
(each type's reach from Liberty, critical gates placed first, count-aware mapping) it is
-7.21 ns. The enable arrived 0.19 ns before its required time in 1.2, and every level of spare
gates adds some hundreds of picoseconds there, so no choice of spares closes it. By estimate, a
patch that kept the layout's ``magnitude > peak`` net and added only the equality of the two
words would need about 35 spares and still add about 3 ns; the cut does not find it, because it
only reuses nets of the new netlist.

Verdicts
--------

``signoff run signoff/metal_eco.toml --only frozen,equiv,slack,electrical,placement,routing,antenna,drc,lvs
--out build/signoff/metal_eco -j 8``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   FAIL  electrical   7 of 19 items passed
   FAIL  slack        35 of 36 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  frozen       9 of 9 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL metal_eco (not signed off): 7 passed; failed: slack, electrical

A second run, ``--only clocks,structure,crossings --out build/signoff/metal_eco_more``, passed all
three: the STALL flop's leaf keeps the port registers' arrival, the old cells that now drive
nothing break no structure rule, and the flop's input from ``vox_ready`` is a clk_core path.

The run was repeated in the working checkout's build at commit b525087 with ``make metal-reports``,
which made the same ``final.def`` (SHA-256 94df8593b23ecda8...), and then the same ``--only`` run
with the checks of both runs above together (``-j 4``). The pending list now holds the two misses,
so they read as open:

.. code-block:: text

   PASS  structure, crossings, antenna, equiv, placement, frozen, clocks, routing, lvs, drc
   OPEN  electrical   7 of 19 items passed
   OPEN  slack        35 of 36 items passed
   SIGNOFF PARTIAL metal_eco (not signed off): 10 passed; open: slack, electrical

``make metal-check`` fails with the same setup and transition misses and the 39 nets past reach.
Not run here: the function checks (lock, design, bench, coverage, mutants, gatesim, rtl), which
judge the rehearsal's sources and testbench rather than the layout; size, macros, grid, power and
ir, which a change of signal metal alone does not move (the frozen check holds met5 and via4);
the timing set-up checks (corners, parasitics, sdc, constrained, exceptions), whose constraints
are those of 1.2; and goals, record, rebuilt, levels and faults, which belong to a release run.
