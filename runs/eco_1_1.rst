ECO of release 1.1
==================

Release 1.1 adds the GATE register and the depth-gated column peak to the signed-off 1.0 layout
by an ECO (the plan, section "ECO for release 1.1"). The stages are ``make eco-layout``: the
patched sources, their synthesis with the unchanged script, the patch search, the patch stage on
the 1.0 final database (``13_patch``), its extraction, the repair stage (``14_repair``) and the
finish with fill (``12_finish`` in ``build/eco/flow``). All ran at 8 threads. The figures below
are from the run ``eco_1_1``: ``make signoff`` on the working build (23 minutes), then, after the
two fixes at the end of this record, the ECO stages, the clock and trunk reports and a sign-off
run of the changed figures on the same sources. The release record gives the same figures from a
clean checkout.

Start database
--------------

A clean clone built with ``make finish THREADS=8`` into an empty ``build/`` (1 minute 25 seconds)
gave a ``12_finish.odb``, ``final.def`` and ``final.v`` whose SHA-256 sums equal those of the
release 1.0 build (``final.def`` 6aaf68a8f83ae149, ``12_finish.odb`` 383199c848303e3b). The ECO's
start is therefore the database that release 1.0 signed off, and every 1.0 figure holds for it.

Patch search
------------

::

  shared endpoints 12297: 4881 alike in structure, 7386 proved equal, 30 differ
  new state elements 13, endpoints of them 14
  cone cells to copy 294, cone nets 294, leaves 191

Synthesis of the patched RTL gave 39,036 standard cells against 38,981, SRAMs aside (cell area 425,040 against
424,166 um²), with the 12 GATE flops and one clock gate as the only new state elements and none
missing. It restructured the cones of 7,416 endpoints whose function did not change, most in the
stream fetch, so structure alone could not find the patch. A first proof with one SAT call for
each endpoint proved 455 endpoints in 14 minutes and was stopped. The sweep of one miter (a SAT
sweep of 166,116 AND nodes down to 907) settled all 7,416 in under a second and left exactly the
endpoints that the change touches: 16 ``peak_magnitude`` D pins and the enable of
``u_gate_peak`` in the output unit, and ``dropped_flag`` and 12 ``access_rdata`` D pins in the
register file.

Layout changes
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ECO stages
     - Sign-off ``frozen``
   * - Cells added
     - 308 in the patch, 106 in repair and routing
     - 414
   * - Cells removed (dead 1.0 cones)
     - 213
     - 213
   * - 1.0 cells moved
     - 0
     - 0
   * - 1.0 cells resized
     - 0
     - 0
   * - Nets routed again
     - 571 in the patch, 232 in repair
     - 1,109

The new cells stand beside the units that they join: the GATE flops, their gates and the read-back
logic in the register file at about (1,100, 720) um, the gated-peak logic in the output unit
beside the peak registers at about (1,930, 600) um, and repair buffers along the long new nets
between them (``doc/images/eco_cells.png`` and ``doc/images/eco_cells_units.png``, new cells in
red). The two new gates hang on ``clock_hub_west_0_0_1``, the tap of the nearest register-file
gate, about 50 um away. The 12 flops joined chains 0 and 1 at points that add 0 to 61 um of wire
each, six to a chain, so those chains hold 722 flops against 716 or 717 in the others.

Clock
-----

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - Release 1.0
     - Release 1.1
   * - Sinks
     - 10,767
     - 10,779
   * - Insertion and skew, ss with the aging derate
     - 3.349 / 0.503 ns
     - 3.358 / 0.514 ns
   * - Typical
     - 1.832 / 0.290 ns
     - 1.824 / 0.283 ns
   * - Fast
     - 1.227 / 0.195 ns
     - 1.229 / 0.197 ns

``clk_reg`` moved from 2.229 / 0.141 to 2.232 / 0.143 ns at ss. The trunk report passes on the
ECO's layout: 165 trunk nets, none off the rule, 3,722 pieces of pin access reaching at most
2.35 um out of their pin. The tap net that the gates joined was routed again under its trunk rule,
and the 164 other trunk nets were held.

Timing
------

On the project's own extraction the patched layout missed setup by 0.714 ns on the enable of
``u_gate_peak``: the copied cone of small cells drove long new wires. The repair stage, with every
1.0 cell and every net that reaches no new cell held, inserted 106 buffers and resized 18 new
cells, and left +0.011 ns on that extraction (the 1.0 layout reads +0.039 ns there, and +0.298 ns
in sign-off). Sign-off then measured:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func at ss with the aging derate
     - +0.298 ns
     - +0.271 ns
   * - Setup, shift at ss
     - +4.18 ns
     - +1.88 ns
   * - Hold, worst of both modes and corners
     - +0.076 ns
     - +0.085 ns (ff)

Shift setup fell because its worst path is now the read-back path from ``access_addr`` to
``access_rdata``, which the crossing bound of 12.2 ns times in both modes and which the GATE case
lengthened.

The worst setup path is the 1.0 path ``u_class_sum.group_sum[30]`` to ``product[65]``. The worst
paths through the new logic at ss::

  u_class_sum.sv_voxel[2] -> u_output.u_gate_peak.u_cell_copy2/GATE   slack +0.396 ns
    (magnitude, compare and gate test: eco_63 or4_1 1.71 ns, eco_74 or4b_2 1.86 ns, ...)
  u_reg_port.access_addr[4] -> u_regs.access_rdata[1]   +1.883 ns against the 12.2 ns crossing bound

Failed attempts
---------------

Each was found on the way and fixed in the scripts before the figures above:

- The sweep removed 43 antenna loads of the 1.0 router (gates whose outputs were open in 1.0),
  and the router's new loads took eight of their names, which ``frozen`` counted as eight moved
  cells. The sweep now keeps gates whose outputs were all open, and the repair stage renames any
  new cell that takes a removed cell's name.
- An explicit antenna repair in the repair stage judged 625 nets without global routes and put
  jumpers into 519 of them. It was removed, and the router repairs the antennas of the nets it
  routes.
- Without a margin, sign-off found six new pins at 1.013 ns of transition (limit 1.0 ns) on a
  ``nand3b_1`` that the own extraction put under the limit. Repair now runs with 20% slew and
  capacitance margins.
- Repair with margins buffered 1.0 nets and SRAM nets too, which the ECO has no cause to touch.
  Nets that reach no new cell are now held.
- The whole sign-off of ``eco_1_1`` passed 30 checks and failed ``record``: the excepted endpoints
  rose from 976 to 1,032, over 2%, because the read-back logic adds paths under the crossing
  bound. The figures were recorded again (``runs/signoff.csv``), and the 1.0 figures stay under
  ``saft_1_0``.
- Its trunk report failed one net: the router had narrowed ``clock_hub_east_0_0_2``, the tap of
  the peak's clock gates, to 0.14 um over 0.23 um of met3 at (1929.48, 614.03) while routing the
  new cells beneath it, although the net was held. The trunk repair rounds of the 1.0 ECO stage now
  sit in ``flow/trunk_repair.tcl``, which the repair stage runs too. Its first round routed that net
  again, the second found no narrow piece, and the 1.0 layout that the 1.0 stage makes is still
  byte for byte the same.

Mutants in the new logic
------------------------

The default draw put no mutant in the new logic. A draw held to the register file and the output
unit (every other module under ``[[mutants.keep]]`` in a scratch copy of the configuration) put
three there, all caught: ``offset == ADDR_GATE`` inverted in the write strobe (two draws) and
``gate_empty`` stuck at 1. Its five survivors are all in 1.0 logic and are listed in the
verification document.
