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
asks for would give these pins a short route and is worth restoring in the macro placement.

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
