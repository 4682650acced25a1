Routing: layers, antennas and the first sign-off of the routed block
====================================================================

These runs routed the clock-tree database of the working tree with 8 router threads. Global and
detailed routing together take under a minute, so each change below was judged on a full route
and the kit's maximum calibre extraction.

Signals off met5
----------------

The first route used met1 to met5 for signals. It ended with no router violations, but 13 nets
into SRAM pins broke the antenna rules, each on met5::

  Net: net7366  Pin: u_line_banks.g_bank[7].u_bank.u_sram/addr1[4]
    Layer: met5  Partial area ratio: 21776.00  Required ratio: 3030.08 (Side area) (VIOLATED)

Banks 3 and 7 stand against the east edge of the core, so their ``addr1[6:2]``, which lie low on
the east side, have no gap beside them, and the router crossed the bank on met5 to reach them. A
met5 wire of about 700 um on a gate of 0.06 um² has a side ratio far above what the largest diode
allows (11,600), so no repair could mend it. With signals kept to met1 to met4 the same pins are
reached through the outer band and the strip between core and die edge, and the antenna check
finds nothing.

.. list-table::
   :header-rows: 1

   * - Signal layers
     - Overflow over the adjusted capacity
     - Router violations
     - Antenna nets
     - Setup / hold at global route (ns)
   * - met1 to met5
     - 1,587 tracks on 1,453 gcell edges
     - 0
     - 13
     - +0.28 / +0.02
   * - met1 to met4, kept
     - 177 tracks on 173 gcell edges
     - 0
     - 0
     - +0.30 / +0.03

In both the global router reported that every edge over its adjusted capacity still had free
tracks, so no edge was short of tracks. Lower adjustments (met1 0.4, met2 0.3, met3 0.15, met4
0.1) cut the excess to 110 tracks but left a hot spot at 106% of what detailed routing can fill,
so the kept values stay at 0.45, 0.35, 0.2 and 0.15. The gap east of the last bank that the plan
asks for would give these pins a short route and was restored later (below).

Trunk nets on their layers
--------------------------

``set_routing_layers -clock`` binds only clock nets that reach no register or macro clock pin, so
the nets that drive clock gates, and the net from the clock pin, still took met1 and met2: 331 of
400 trunk nets broke the trunk rule. The router's own command for the layers of single nets,
named in the tool include, holds every trunk net to met3 and met4, and the clock-trunk report
then finds none off the rule. What remains below met3 is the way into each cell pin, within
3 um of it.

Names in the parasitics file
----------------------------

A first sign-off of timing alone failed every corner with 347 nets "with no or partial
parasitics", the trunk and H-tree nets. Each clock buffer had the same name as the net it
drove, so that a node ``clock_hub_3_1_1:186`` of the parasitics file read as pin 186 of the
instance ``clock_hub_3_1_1``. The buffers now carry the suffix ``_buffer``, and the check passes.

The same run found the clock gates' scan enable pins at up to 2.3 ns of slew. Timing repair sees
``scan_en`` as constant under case analysis and had merged the buffers of its tree, and the gate
copies add to its loads. Its nets are now kept from timing repair and repaired for slew with
``test_mode`` and ``scan_en`` free, after every timing repair. Three input ports met logic with no
buffer in between, and every port now gets one after the tree.

SRAM pins that share a net
--------------------------

The first whole sign-off found one antenna fault that the router's own check did not::

  net8610 on met4 at u_delay_gen.g_table[1].u_table.u_sram/din0[10] (ratio 457.73, at most 400.00)

The write data of the two tables is one net. The router counts the diode placed at table 0 for
both pins, while the sign-off check judges the met4 at each pin apart. Each SRAM input that
shares its net with another SRAM now gets its own diode before global routing, 58 in all.

Not checked by these runs: DRC and LVS of the GDS, which only the whole sign-off run does.

Gap east of the last bank column
--------------------------------

The banks stood flush with the east core edge, against the plan, which puts a 72.4 um gap east of
every bank and a 250 um west channel. The macro script now leaves that gap on the east side of
every column and soft blockages at both mouths of each gap, the west channel shrinks from 302 to
252 um, and the outline stays as frozen. Both runs below routed the earlier clock tree on the same
netlist, so that only the macro placement differs. Slack is at ss on the route stage's maximum
extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Banks flush with the east edge
     - Gap east of every bank
   * - Overflow over the adjusted capacity
     - 256 on 3 / 2 edges (max H / V)
     - 392 on 3 / 3 edges
   * - Tightest area
     - 103% of what detailed routing can fill
     - 102%
   * - Antenna nets after routing
     - 0
     - 0
   * - Worst setup slack, global route
     - +0.26 ns
     - +0.45 ns
   * - ``addr1[6:2]`` wire, bank 7
     - 848 to 917 um
     - 638 to 951 um (three of five under 670)
   * - ``addr1[8:7]`` wire, bank 3
     - 545 and 559 um
     - 314 and 318 um
   * - ``addr1[6:2]`` wire, bank 3
     - 869 to 947 um
     - 880 to 960 um
   * - Worst ``addr1`` setup slack, banks 3 and 7
     - +3.52 and +4.63 ns
     - +3.11 and +4.51 ns

The gap gave bank 7's ``addr1[5:3]`` and bank 3's ``addr1[8:7]`` the short route of the plan.
Bank 3's ``addr1[6:2]`` stayed at about 900 um, because the placer put their drivers, the
arbiter's address registers, away from the gap's center side. Their slack moved by 0.4 ns with
the placement and stays above 3 ns, so nothing holds them nearer. Every figure through an SRAM pin
rests on its typical-only view and is an estimate.

Trunk pieces narrowed beside the straps
---------------------------------------

After the new clock tree, the trunk report failed one to three nets in each route, each with a
piece of met3 or met4 under the trunk width::

  clock_hub_west_0_1  level 5  sky130_fd_sc_hd__clkinv_2  rule clock_trunk  ...  FAIL
      off the rule: met4 0.09 um wide, 0.30 um long at 1196.48 819.37

The router had narrowed the wire to the default width (``TAPER`` in the DEF) where a jog or a via
lay within the double spacing of a met4 strap or of the via stack under it, 9 to 40 um from any
pin. Routing the trunk first, another seed and off-track wires left the same pieces. The ECO stage
now finds every piece of trunk wire under the trunk width that reaches farther than 2.5 um out of
the nearest pin of its net and is not inside a double-width shape of the same net. It routes those
nets again, up to five rounds, with the router's seed changed each round and the other trunk nets
held. A piece far from every pin gets a 3 um blockage on its layer, which goes once the round is
routed. A first version, which judged pin access by overlap and held nothing, moved other trunk
nets aside and left three nets off the rule on the new tree, one with 4.8 um of narrowed met3 into
a pin. With the kept version the rounds found thirteen pieces, then two, then none, and the trunk
report passed with the ECO's router check clean.
