SAFT engine plan
================

The SAFT engine is one flat block, ``saft``, on sky130hd at 82 MHz (12.2 ns) with about 36,000
standard cells and ten SRAM macros. It rebuilds a C-scan volume one scan line at a time. For every
raster position and depth it sums 29 interpolated samples from the A-scans inside a disk of radius
3 positions, weights them by distance class, and streams out the voxels of each column followed by
the column's peak. The data formats, the registers and the behaviour at the ports are those of the
SAFT engine interface, which you should read first.

Units
-----

Input lines are written into a ring of line banks, one line a bank. While an output line is
computed, seven aperture rows read seven banks and the eighth bank fills with a later line. The
delay generator turns the on-axis time and the host's delay tables into a sample index and a
fraction for each class and depth. Each of the 29 streams fetches the words that its class needs
from the bank of its row and keeps them in a buffer of four words. The interpolation head steps
through the output line, one voxel a cycle, when the active streams hold their words and the
output has room. The interpolators, the class sum and the output follow the head as a pipeline
without stalls.

The layout scripts find objects by the instance names below, so they are fixed.

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 46

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_reset_core``
     - ``saft_reset_sync``, 16 stages
     - clk_core
     - Core reset ``rst`` from ``rst_core_n``
   * - ``u_reset_reg``
     - ``saft_reset_sync``, 3 stages
     - clk_reg
     - Register port reset ``reg_rst`` from ``rst_reg_n``
   * - ``u_core_reset_seen``
     - ``saft_sync``, 2 stages
     - clk_reg
     - ``rst_core_n`` low, seen in clk_reg. Blocks acknowledges.
   * - ``u_reg_reset_seen``
     - ``saft_sync``, 2 stages
     - clk_core
     - ``rst_reg_n`` low, seen in clk_core. Blocks new accesses.
   * - ``u_reg_port``
     - ``saft_reg_port``
     - clk_reg
     - Front end of the register handshake
   * - ``u_regs``
     - ``saft_regs``
     - clk_core
     - Core side of the handshake, register file, host port of the tables
   * - ``u_sequencer``
     - ``saft_sequencer``
     - clk_core
     - Volume and line order, bank rotation, row-to-bank map
   * - ``u_delay_gen``
     - ``saft_delay_gen``
     - clk_core
     - Time accumulator, class sweep, record stream, tables ``g_table[t].u_table``
   * - ``u_line_banks``
     - ``saft_line_banks``
     - clk_core
     - Banks ``g_bank[b].u_bank``, fill path, bank-port address select, read registers
   * - ``u_stream_fetch``
     - ``saft_stream_fetch``
     - clk_core
     - Streams ``g_stream[s].u_stream``, row arbiters ``g_row[r].u_arbiter``, ``u_crossbar``,
       interpolation head, output credits
   * - ``g_interp[s].u_interp``
     - ``saft_interp``
     - clk_core
     - One interpolator a stream
   * - ``u_class_sum``
     - ``saft_class_sum``
     - clk_core
     - Class sums, weights, rounding, shift and saturation
   * - ``u_output``
     - ``saft_output``
     - clk_core
     - Voxel packing, column peak, output FIFO

The macros, clock gates and synchronizers sit behind wrappers. ``saft_sram_512x32`` holds a
``sky130_sram_2kbyte_1rw1r_32x512_8`` and ``saft_sram_256x32`` a
``sky130_sram_1kbyte_1rw1r_32x256_8``, each as ``u_sram``. ``saft_clock_gate`` holds a
``sky130_fd_sc_hd__sdlclkp_1``. The wrappers turn ``test_mode`` into a forced-off chip select.

.. list-table::
   :header-rows: 1

   * - Macros
     - Size (um)
     - Port 0
     - Port 1
   * - 8 line banks, 512 x 32
     - 683.1 x 416.5
     - Fill writes, aperture reads
     - Aperture reads
   * - 2 delay tables, 256 x 32
     - 479.8 x 397.5
     - Host writes and reads
     - Delay generator reads

A macro registers its address at a rising edge and drives its read data after the following
falling edge. The read register that takes the data at the next rising edge stands beside the
macro port.

Line banks and sequencing
~~~~~~~~~~~~~~~~~~~~~~~~~

Input line L is stored in bank L mod 8. During output line y, row r serves dy = r − 3, reads bank
(y + dy) mod 8 on both ports, and is valid while 0 ≤ y + dy ≤ N − 1. Output line y starts once input
line min(y + 3, N − 1) is complete, output line y − 1 has finished and the stream fetch is idle.
Input line L may fill once output line L − 5 has finished (lines 0 to 7 need not wait), because its
bank last held line L − 8, which output line L − 5 reads last. During output line y the free bank
therefore takes line y + 4. The filling bank writes on port 0 and is never an aperture bank, so
fill and aperture reads never meet on a bank. ``ain_ready`` falls at the edge that takes the last
word of a line and rises again when the next line may fill. The volume ends when output line N − 1
has finished and the output FIFO is empty.

Delay generator
~~~~~~~~~~~~~~~

Times are 23 bits, 15 integer and 8 fraction bits. At START the delay generator sweeps z = 0 to 63
once, builds the held time of each class, and derives for class c, with s_c(z) the sample index of
the held time:

- first(c) = s_c(0) >> 2, the first word that the class reads,
- last(c) = min(s_c(63) + 1, 63) >> 2, the last word,
- empty(c) = s_c(0) > 63, a class whose samples all lie beyond the record.

Held times never decrease and do not depend on the position, so the streams of a class read the
same contiguous words first(c) to last(c) at each position, at most 16 of them. After the sweep
the delay generator emits one record per depth, z = 0 to 63 and again from 0, until the volume
ends. A record holds, per class, the sample index (0 to 63, or 64 for any index past the record)
and the 4-bit fraction. The head takes a record each time it advances. The tables are read on
port 1, and the host uses port 0.

Request path and fixed latencies
--------------------------------

A word request of a stream passes these edges.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 0
     - The stream's request flop holds valid, bank address {x + dx, word} and slot number.
   * - 1
     - The row arbiter grants up to two of its row's request flops, round robin, one to each
       port of the row's bank. The bank-port select passes the granted addresses to the SRAM
       address pins. A granted flop reloads at this edge.
   * - 1.5
     - The SRAM drives the data after the falling edge.
   * - 2
     - The read register beside the macro port takes the data.
   * - 3
     - The crossbar register of row r, port p takes the read register of bank ``row_bank[r]``.
   * - 4
     - The tag selects the stream and slot, and the slot is written.

The block implementation specification fixes two latencies, and the request path meets both.

Arbitration and address select take one cycle, from the stream request flops to the SRAM address
pins. There is one arbiter per aperture row (seven), in front of the bank-select mux. The
row-to-bank map is fixed during an output line, so this is the same one-cycle path as an arbiter
per bank, with fewer muxes. Port 1's address pins ``addr1[8:2]`` face the center band and are
driven from the center side of the gap east of each bank.

A request lands in its buffer at edge 4, within the specification's limit of 5 cycles without
contention. One register stage may therefore be added on the crossbar bus where distance needs
it. The stream rules below do not depend on the latency.

The SRAM read has half a cycle, 6.1 ns, from the falling edge to the read register. The macro's
clock-to-output at the slow corner, derated as described in Timing set-up, is about 1.0 ns, and the
read register stands within about 100 um of the port, so about 4 ns remain after setup and
uncertainty. This figure rests on the typical-only SRAM view and is an estimate.

Stream buffers
--------------

At head position x, stream s with offset (dx, dy), row r and class c is active when row r is
valid, 0 ≤ x + dx ≤ 31 and class c is not empty. With s the current record's index of its class,
it needs word s >> 2 when s ≤ 63 and word (s + 1) >> 2 when s + 1 ≤ 63. A word past the record
reads as zero without a fetch.

Each stream has four slots. A slot is FREE, FLIGHT (requested, not yet written) or FULL, and
carries a tag of head position and word number with its 32 data bits. The needed words may sit in
any slot, so readiness and the selection of a and b search all four slots by tag.

Stale words are dropped each cycle. A slot is stale when its tag position is below the head's x,
or equal to it with a word below min(s, 64) >> 2 of the current record. A stale FULL slot is freed
at once. A stale FLIGHT slot is freed when its word arrives, and the data is discarded. A request
that turns stale before it is granted is withdrawn and its slot freed. Without these rules a
stream keeps a word of the previous position, or a word that a forward jump of a class time has
passed, in one of its slots, and the engine hangs.

The request pointer (px, pw) of a stream starts at the first active position of the line, word
first(c). It requests the words first(c) to last(c) in order and then moves to the next active
position. Requests for the next position go out while the head finishes the current one, but
the pointer never runs more than one position ahead of the head (px ≤ x + 1). It never falls
behind the head's need either. Each cycle (px, pw) becomes the larger of itself and
(x, min(s, 64) >> 2) in position-then-word order, moving to the next position when the word
passes last(c). A request loads the stream's request flop and turns a FREE slot into FLIGHT.

At the end of an output line all slots become stale. The stream fetch is idle when no slot is
FLIGHT and no tag is in the request path. The next line starts only then, because the row-to-bank
map changes between lines. ``line_start`` clears the slots and restarts the pointers.

Head and output credits
-----------------------

The head holds the position x (0 to 31) and depth z of the current output line. It advances when a
record is valid, a line is active, each active stream holds the words that it needs, and the
output credits allow it. On an advance it loads the interpolation registers with a = S(s) and
b = S(s + 1) of each stream under the zero rules of the SAFT engine interface, the fractions, x
and z. It steps z, and x after z = 63. After x = 31, z = 63 it reports the end of the line and
waits for the next line start.

The output credit counter starts at the output FIFO depth, 16 words. An advance at depth z
reserves one word when z is even and one more when z = 63 for the peak word, and it is allowed only
when the counter holds that many. Each word that leaves the FIFO returns one credit. The pipeline
behind the head cannot stall, so these credits are what keep the FIFO from overflowing.

Behind the head, each interpolator computes p = 16a + f·(b − a) as a signed 12-bit value in one or
two stages. The class sum adds the streams of each class, multiplies by the class weight, adds the
classes to a 26-bit voxel, then rounds, shifts and saturates in about four stages. The output packs
two voxels a word, tracks the column peak and pushes the peak word after z = 63. These stages are
tagged by valid and clock-gated by it.

Sizing
------

The aperture radius is the RTL parameter ``RADIUS``. It is planned at 3 and allowed at 2, and
everything below follows from it in the parameter package.

.. list-table::
   :header-rows: 1

   * - Quantity
     - RADIUS 3, planned
     - RADIUS 2, allowed
   * - Aperture rows and row arbiters
     - 7
     - 5
   * - Line banks
     - 8
     - 6
   * - Streams and interpolators
     - 29
     - 13
   * - Classes
     - 7
     - 4
   * - Delay tables
     - 2
     - 1
   * - SRAM macros
     - 10
     - 7
   * - Fill of line L waits for output line
     - L − 5
     - L − 4

The cell estimate at RADIUS 3 is below. At RADIUS 2 the stream fetch, interpolators and class sum
shrink with the stream count, and the floorplan is derived again by the same method with six
banks and one table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Stream fetch (3,700 buffer flops, crossbar, arbiters)
     - 14,000
   * - Interpolators
     - 7,500
   * - Class sum and scaling
     - 3,500
   * - Delay generator
     - 1,200
   * - Line bank fill path and read registers
     - 1,500
   * - Output
     - 1,500
   * - Sequencer, registers, register port
     - 2,000
   * - Clock gates, buffers and ties after synthesis
     - 4,800
   * - Total
     - 36,000

.. note::

   RADIUS is chosen from the first synthesis, as the value that comes nearest 36,000 cells with
   ten macros. The cell counts of that synthesis and the choice are recorded in the run records.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Domain
     - func
     - shift
   * - ``clk_core``
     - Engine, line banks, tables, core side of the register port
     - 12.2 ns
     - 40 ns
   * - ``clk_reg``
     - Front end of the register port, asynchronous to ``clk_core``
     - 40 ns
     - 40 ns

No flip-flop has an asynchronous reset. Each reset pin is sampled by a chain of plain flops in its
own domain, and the synchronized reset (``rst`` in clk_core, ``reg_rst`` in clk_reg) is active high
and acts only at clock edges, when it asserts and when it releases. A reset that acted between
edges could clear the flops that drive a macro's address while its chip select is still active,
and write a wrong SRAM word. The clocks run during reset. What each reset does at the ports, and
its minimum length of 320 ns, are given in the SAFT engine interface, section Resets.

Register handshake
~~~~~~~~~~~~~~~~~~

The clk_reg front end has three states. In IDLE it captures ``reg_write``, ``reg_addr`` and
``reg_wdata`` into holding flops on a new request, raises its internal request and moves to WAIT.
It does not capture while the synchronized acknowledge is still high, while ``reg_ack`` is high,
during its own reset, or while the core reset is seen. In WAIT it loads ``reg_rdata`` from the
core's read holding flops when the synchronized acknowledge rises, raises ``reg_ack``, drops the
request and moves to DONE. In DONE it lowers ``reg_ack`` when ``reg_req`` falls. The core side
synchronizes the request, performs the access with the held address and data, loads its read
holding flops on a read, and raises its acknowledge until it sees the request fall. ``reg_ack`` and
``reg_rdata`` come from clk_reg flops, so the port's budget is met on clk_reg alone.

The holding flops on both sides have no reset, and their clock gates open only for a new access.
A reset of either domain therefore cannot change the data while the other domain samples it.

Reset chains
~~~~~~~~~~~~

The core reset chain has 16 stages, because the acknowledge must be blocked in clk_reg before the
core reset acts. The clk_reg front end sees ``rst_core_n`` low through two flops and ignores the
acknowledge from then on. While blocked it keeps its request high, so an access that was not yet
acknowledged is performed once after the core reset and acknowledged then. Counted from the pin,
``reg_ack`` can rise at the 3rd clk_reg edge at the latest (when the first flop misses the change),
at most 3 × 40 = 120 ns, and is blocked from the 4th, at most 160 ns. Two conditions follow.

- ``reg_ack`` must not rise while the core is in reset, so the core reset must act after 160 ns.
- An access acknowledged at the 3rd edge must not be performed again. Its request falls at the
  same edge, and the core sees that within three clk_core cycles, by 156.6 ns. The core's
  acknowledge must clear normally before the reset acts. A reset that cleared it while the
  request was still high would leave the core free to perform the access again.

A chain of n stages acts at the n-th clk_core edge, at least (n − 1) × 12.2 ns after the pin.
Fifteen stages give 170.8 ns and would meet both conditions by 10.8 ns. The 16th stage gives
183.0 ns, 23 ns of margin for the skew of the reset pin between the two domains and the difference
in clock insertion delay.

The register port chain has 3 stages, because the core must stop starting accesses before the
register port's reset acts. The core sees ``rst_reg_n`` low through two flops, at most
3 × 12.2 = 36.6 ns after the pin. A chain of n stages acts at least (n − 1) × 40 ns after the pin.
Two stages give 40 ns, only 3.4 ns after the core's block and less than the clock insertion
difference between the domains. Three stages give 80 ns, 43.4 ns of margin.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk_core`` 12.2 ns, ``clk_reg`` 40 ns
   * - shift
     - 1
     - 1
     - both 40 ns

Clock gating
~~~~~~~~~~~~

Every data register group of 8 bits or more that loads under an enable sits behind
``saft_clock_gate``, whose test enable is ``scan_en``. In front of resettable flops the gate's
enable includes the domain reset, so a reset loads them. The register handshake's holding flops
are the exception described above. Control state (state machines, counters and single-bit flags)
runs on the ungated clock. The pipeline stages behind the head are gated by their valid bit.

Scan
~~~~

Every flip-flop is a scan flop, including the reset chains, so test patterns control the
synchronized resets directly. The flops are swapped for scan flops after the floorplan and
stitched by location after a first global placement into 16 chains: chains 0 to 14 on
``clk_core`` and chain 15 on ``clk_reg``. The RTL ties ``scan_out`` to zero until the chains are
stitched. Both clocks shift at 40 ns. ``scan_en`` selects shift in the scan flops and opens the
clock gates, and it is buffered as a tree. In test mode the SRAM chip selects are held off, so
shifting never writes or reads a macro.

Floorplan
---------

The core is a 1.6:1 rectangle, wider than tall, sized so that the synthesized cell area plus the
macros fill 46% of it at the start. Start utilization is measured the same way by the floorplan
check. Taps and the scan flop swap add about 1.7 points to the placed figure.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Macro area, 8 x 683.1 x 416.5 um + 2 x 479.8 x 397.5 um
     - 2.658 mm²
   * - Cell area, synthesized (provisional)
     - 0.42 mm²
   * - Core area, (cells + macros) / 0.46
     - 6.690 mm²
   * - Core width, √(1.6 × core area)
     - 3,272 um
   * - Core height, width / 1.6
     - 2,045 um

The cell area was taken at RTL freeze (see RTL freeze below). It is taken from synthesis as the sum of the
synthesized cells' areas, before taps and the scan swap, and the core is derived again from it by the
table above. The figure 0.42 mm² is the planned one, from about 36,000 cells of 11.7 um² on average.

The banks form two rows across the core, and the logic fills the band between them, where the
data flows from the west edge to the east edge.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Region
     - Size
     - Contents
   * - South outer band
     - 100 um high
     - Port 1 read registers of banks 0 to 3. ``csb1``, ``addr1[1:0]`` and ``clk1`` reach the
       center through the bank gaps.
   * - South row
     - 416.5 um high
     - Banks 0 to 3, mirrored so that port 0 faces north
   * - Center band
     - 1,012 um high
     - From west to east: fill path, both tables with the delay generator and register file,
       arbiters and crossbar at the die center, streams and interpolators, class sum, output
   * - North row
     - 416.5 um high
     - Banks 4 to 7, unmirrored so that port 0 faces south
   * - North outer band
     - 100 um high
     - Port 1 read registers of banks 4 to 7
   * - West channel
     - 250 um wide
     - Clock entry, clk_reg logic, register port pins
   * - Bank gaps
     - 72.4 um wide
     - One east of each bank, the last against the east edge. Drivers of ``addr1[8:2]`` on
       their center side.

Vertically, 2 × 100 + 2 × 416.5 + 1,012 = 2,045 um. Horizontally, 250 + 4 × 683.1 + 4 × 72.4 =
3,272 um. Each bank has a gap on its east side because port 1's ``addr1[6:2]`` lie low on the
macro's east side and ``addr1[8:7]`` on its port 0 edge. Driving them from the outer band would add
about 1.1 mm to the one-cycle address path. The macros block met1 to met4, so wires between the
bands run in the bank gaps and the west channel.

Macros stand on the placement grid with a 10 um halo. Soft blockages keep the placer out of the
mouths of the bank gaps. Pins are placed by script on their edges, found by name, as listed in the
SAFT engine integration notes, section Pins and clocks.

Clock plan
----------

``clk_core`` enters at the southwest corner. Its sinks fall into two groups. About 10,400
registers and their clock gates sit in the center band, in a region of about 1.2 x 0.9 mm east of
the tables. The 20 SRAM clock pins and the 264 port 1 read registers of the outer bands are few
and spread over the whole die, up to 5.1 mm Manhattan from the pin (``clk1`` of bank 7). The tree
has one branch for each group, and every sink hangs on a leaf cell: a copy of a clock gate
(``sdlclkp``) with at most 10 registers within 100 um, a ``clkbuf`` with up to 16 ungated
registers, or a ``clkbuf`` beside an SRAM clock pin. Gated registers so see no extra level.

The register branch is an inverter trunk and an inverter H-tree:

* ``T1`` at the clock pin and ``T2`` halfway, both ``clkinv_16``, carry the clock without taps up
  the west channel and along the lane south of the tables to the middle of the register region,
  2.64 mm in all. A second ``T2`` beside the first drives the east half of the H-tree, and a third
  the macro branch, so that each last trunk stage drives one long wire.
* Four ``clkinv_16`` at the hub each drive one arm of the first level. Levels ``L1``, ``L2`` and
  the taps are ``clkinv_16``, four arms each, at a quarter, an eighth and a sixteenth of the
  region, so that all 64 tap points lie the same wire length from the hub. The region spans the
  3% to 97% quantiles of the leaf positions.
* Each tap sits in the middle of its leaves, about 28 on average. A tap point with fewer than 8
  leaves gives them to the nearest tap.

``T1``, ``T2``, the hub, ``L1``, ``L2`` and the tap are six inverters, so the leaf cells receive
the clock uninverted. A ``clkinv_16`` has about half the delay of a ``clkbuf_16`` at the slow corner
(0.23 ns against 0.42 ns at 0.1 pF).

The macro branch starts at its own last trunk stage. The SRAM pins and leaves in the bank rows
and outer bands are grouped by the nearest mouth of a bank gap or the west channel, the outer band
apart from the inner edge, twelve groups in all. Each group has a wire of its own: a ``clkbuf_16``
(``M0``) beside the hub and a buffer (``M1``) in the middle of the group. A group farther than
1.2 mm from the hub gets an inverter halfway and an inverter in place of ``M1``, which keeps the
transition on the long wire under 0.5 ns. SRAM clock pins inside the register region hang on
taps.

Both branches are balanced by cell size. With the tree placed and every trunk net under its
double rule, the mean arrival at the sinks of each tap, second-level node, ``M1`` and leaf cell is
measured on placement parasitics. Each cell that lies more than 0.06 ns off the target tries every
size of its kind and keeps the one nearest the target, within a transition of 0.3 ns where it
drives clock pins, 0.2 ns for a leaf cell, and 0.45 ns where it drives only clock buffers and
inverters. The weakest leaf buffers are the kit's clock delay buffers, so a leaf near the root can
wait for the far ones without adding insertion. The target is the median tap, and 0.08 ns later
for the macro branch, because routing adds about 0.1 ns more to the tap nets than to the macro
branch's long wires. Leaves of taps that come late by more than 0.08 ns move, three a round, to an
early tap within 60 um more wire. ``clk_reg`` gets its own small tree from the tree builder.

The budget below was set before the tree was built, for the latest register path at the slow
corner (ss_100C_1v60) with the late derate of 1.092, from the kit's slow Liberty at an input
transition of about 0.25 ns and double-width met3 or met4 at about 0.15 fF/um. The last column is
the latest arrival at each stage's output on the routed layout of run signoff_record. The first
budget's macro branch, three buffer levels shared by quadrants, was dropped after review (R16) in
favour of one wire per group.

.. list-table::
   :header-rows: 1
   :widths: 14 14 32 12 14 14

   * - Stage
     - Cell
     - Load
     - Wire
     - Budget
     - Routed arrival
   * - ``T1``
     - ``clkinv_16``
     - wire and three ``T2``, 0.24 pF
     - 1,320 um
     - 0.36 ns
     - 0.66 ns
   * - ``T2``
     - ``clkinv_16``
     - wire and two hub inverters, 0.24 pF
     - 1,320 um
     - 0.40 ns
     - 1.12 ns
   * - Hub
     - ``clkinv_16``
     - one arm and ``L1``, 0.12 pF
     - 520 um
     - 0.33 ns
     - 1.48 ns
   * - ``L1``
     - ``clkinv_16``
     - H of 300 x 225 um, four ``L2``, 0.27 pF
     - 750 um
     - 0.38 ns
     - 1.87 ns
   * - ``L2``
     - ``clkinv_16``
     - H of 150 x 110 um, four tap inputs, 0.21 pF
     - 380 um
     - 0.35 ns
     - 2.27 ns
   * - Tap
     - ``clkinv_16``
     - about 28 leaf cells (31 on this path), 0.2 pF
     - 500 um
     - 0.33 ns
     - 2.75 ns
   * - Leaf
     - ``sdlclkp_4``
     - 10 registers, 0.04 pF
     - 150 um
     - 0.55 ns
     - 3.35 ns
   * - Insertion
     -
     -
     -
     - 2.70 ns
     - 3.35 ns

The budget missed by about 0.65 ns. The port's driving cell takes 0.26 ns before ``T1`` that the
budget left out, and routed double-width wire with its via stacks to every gate came out about
0.1 ns slower a stage than 0.15 fF/um predicted. The result keeps 0.15 ns of the specification's
3.5 ns. Skew came to 0.50 ns against the 0.6 ns limit, from a spread of tap arrivals of 0.22 ns
and leaf cells of 0.35 to 0.6 ns.

Sign-off also holds the transition at every clock pin to 150 ps at the typical corner, which
bounds the fanout and the wire of each leaf net.

Trunk nets run on met3 and met4 only, at double width and double spacing (0.6 um and 0.6 um).
Every net that drives a clock buffer or a clock gate counts as trunk, so the rule covers the root,
the trunk, the H-tree and also the nets from the taps down to the last buffer level. The nets
from the last buffers and the clock gates to the sinks are not trunk. The clock-trunk report
finds trunk nets by connectivity, from the clock ports through the buffers and gates, and lists
each one's layers and width. None may leave met3 and met4 or fall below double width. The way
into each cell pin is the exception, because the clock pins of the cells are on li1 and met1. The
report takes wire within 2.5 um of a pin's bounding box as that way in, and states how much
there is and how far it reaches. Beside the via stacks of the met4 straps the router sometimes
narrows a trunk wire to the default width, and the ECO stage routes such a net again under a
small blockage over the narrowed piece. ``clk_core`` and ``clk_reg`` enter on met4 on the south
edge in the west channel, between two straps, and ``clk_reg`` gets its own small tree under the
same rule.

Power plan
----------

Met1 follow-pin rails, met4 vertical straps and met5 horizontal straps cover the core. Met5 crosses
the macros and connects to the met4 ring edges of each macro. The supply pins are the met5 strap
ends on the west and east edges, where sign-off feeds the grid. Routing stays on met1 to met5.

The met5 straps are 1.6 um wide at a pitch of 150 um for each net. The static drop on each rail is
limited to 3% of 1.8 V, 54 mV. A strap of length L fed at both ends, with its load I spread along
it, drops I·R/8 at its middle, where R = ρ·L/w. With the kit's met5 sheet resistance of 0.0285 Ω
per square (0.0358 at its maximum corner), a strap across the 3,272 um core has R = 58 Ω (73 Ω).

The block's power is taken as 100 mW: the ten SRAMs at the specification's 6 mW each, and the
logic at an assumed 40 mW with its clock tree, about 1.1 uW a cell at 82 MHz. The activity of
testbench run workload will replace the assumption. A macro row is 416.5 um high and holds 2.8 straps of each
net, which carry its four banks' 24 mW, 4.8 mA a strap on each rail. The center band's 6.7 straps carry the
logic, 3.3 mA a strap.

.. list-table::
   :header-rows: 1

   * - Strap
     - Current
     - Drop, nominal
     - Drop, maximum sheet resistance
   * - Across a macro row
     - 4.8 mA
     - 35 mV
     - 44 mV
   * - Across the center band
     - 3.3 mA
     - 24 mV
     - 30 mV

The worst strap leaves 10 mV for met4, the vias and the rails. The drop grows with the pitch, so
the pitch must stay at or below 150 um.

Timing set-up
-------------

Two set-up scripts apply the derates and the transition limits, and the SDCs of both modes source
them.

.. list-table::
   :header-rows: 1

   * - Corner
     - Checks
     - Cell derate, early and late
     - Net derate, early and late
   * - ss_100C_1v60
     - setup and hold
     - 0.95 and 1.092
     - 0.95 and 1.05
   * - ff_n40C_1v95
     - hold
     - 0.95 and 1.05
     - 0.95 and 1.05

The late cell derate at the slow corner is 1.05 × 1.04, the 5% OCV with the 4% end-of-life aging
derate. It also reaches the late clock in hold checks at the slow corner, which is more pessimistic
than required and is accepted. The fast corner carries no aging. Clock uncertainty is 0.4 ns for
setup and 50 ps for hold on both clocks in both modes. The maximum transition is 1.0 ns on data
nets and 0.5 ns on clock nets.

The SRAM Liberty views are typical only (tt, 1.8 V, 25 C). The derate set-up script first moves
their delays to the corner by the kit's typical-to-corner cell ratio and then derates them like the
cells. The ratio is the geometric mean, over eight common cell arcs (inverter, buffer, nand, nor,
and, mux, xor and the flip-flop's clock to output) at 0.1 ns input transition and 10 fF load, of
the corner's delay over the typical delay. It is 1.696 for ss_100C_1v60 and 0.687 for
ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM derate, early
     - SRAM derate, late
   * - ss_100C_1v60
     - 0.90
     - 1.696 × 1.092 = 1.852, also on the macros' setup checks
   * - ff_n40C_1v95
     - 0.687 × 0.95 = 0.653
     - 1.10

The early factor at the slow corner and the late factor at the fast corner stay at least 10% off
the typical view, so hold remains pessimistic. Figures that rest on the SRAM views are estimates.

The SRAM views limit the transition at the address and mask pins to 0.04 ns, the
largest transition at which the macros were characterized. No cell of the kit meets it, so these pins
are listed as macro pins in the sign-off configuration and held to the SDC's 1.0 ns data limit.

Throughput
----------

One output line is 32 × 64 = 2,048 voxel cycles. The center row's seven streams need
7 × slope / 4 words a cycle while their samples are in range, where the slope is the rise of a held
class time per depth step. The two ports of a bank carry that at full rate up to a slope of 8/7,
about 1.14, and the four-word buffers absorb somewhat more. A cycle model of the rules above gives
these line times.

.. list-table::
   :header-rows: 1

   * - Slope (samples per depth)
     - Cycles per line, model estimate
   * - 1.0
     - 2,060
   * - 1.25
     - 2,150
   * - 1.5
     - 2,270
   * - 2.0
     - 2,530

The figures are model estimates until the testbench measures them. The specification's limit of
2,400 cycles a line is therefore guaranteed only while every held class time rises by at most 1.25
samples a depth, as the SAFT engine interface, section Throughput, states. Testbench run workload
(STEP = 1.0, water-path tables) and testbench run slope125 print the measured line time as
``FIGURE line_cycles``. The peak word adds no cycles, because the output carries 0.52 words a
cycle.

RTL freeze
----------

RTL freeze is declared at the commit "Declare RTL freeze". The frozen netlist has 38,981 standard cells
(SRAMs aside) with 424,166 um² of cell area, and the ten macros take 2,657,733 um². At 46% start utilization and
1.6:1 they give the outline below, which the floorplan keeps from now on whatever the netlist
(settings ``frozen_core_width`` and ``frozen_core_height``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 3,274.28 x 2,045.44 um
   * - Die
     - 3,309.24 x 2,067.20 um, 6,840,861 um²
   * - Start utilization
     - 46.02%

Later changes to the frozen design need a reason from a report, a review or a failing test, and
are made as ECOs.

ECO for release 1.1
-------------------

Release 1.1 adds the depth gate of the column peak (register GATE, see the interface document,
sections "Output stream" and "Registers"). The change reached the specification after RTL freeze,
so it is built into the signed-off 1.0 layout as an ECO rather than by a new layout. The 1.0 RTL,
testbench and flow scripts stay as they are, so that make still rebuilds the 1.0 database, and
the change lives in eco/: the RTL and testbench changes as patches that make applies to a copy in
``build/eco/src``, and the ECO's own scripts.

Start database
~~~~~~~~~~~~~~

The ECO starts from the 1.0 final database (stage ``12_finish``, with fill), which make rebuilds
from the checkout at 8 threads. At a fixed thread count the flow repeats exactly, so the rebuilt
database is the one that release 1.0 signed off, and the ECO run record compares the two.

Finding the patch
~~~~~~~~~~~~~~~~~

The patched RTL is synthesized with the unchanged synthesis script. A script then compares the
1.0 and 1.1 netlists endpoint by endpoint. The endpoints are the flop D pins, the clock gates'
enables, the SRAM inputs and the output ports, and each endpoint's fan-in cone stops at flop
outputs, SRAM outputs and input ports, which are named by their register, macro pin or port in
both netlists. Two cones with the same structure are equal. Every other pair is compared by a SAT
proof, and an endpoint whose cones differ, or whose proof does not end, takes its cone from the
1.1 netlist. Registers and clock gates that only the 1.1 netlist has take theirs too. The proof
is one miter with an equality output for each endpoint, swept by SAT, and an output counts as
equal only when the sweep proves it constant. The script fails if a 1.0 register is missing from
the 1.1 netlist or is clocked from another gate there. No tool computes the patch.

Synthesis restructures much of the design when the RTL changes, even where the function stays:
of the 12,297 shared endpoints, 7,416 have cones of another structure in the 1.1 netlist. The
sweep proves 7,386 of them equal, so 30 endpoints change (16 ``peak_magnitude`` bits, the enable
of the peak's clock gate, ``dropped_flag`` and 12 ``access_rdata`` bits), and 14 are new.

Inserting the patch
~~~~~~~~~~~~~~~~~~~

The cone cells are copied into the database under new names (``eco_`` and a number), and their
leaves join the database nets of the same register, macro pin or port. Each changed endpoint is
then moved to the copied cone, which includes every copy of a clock gate that the clock tree
made. Cells whose outputs no longer drive anything are removed, repeatedly, with their nets.
The new flops are scan flops (``sdfxtp_1``). The removed cells are listed under ``except`` of the
``[frozen]`` table, and ``make eco-check`` fails when that list and the patch stage's list differ.

Placement
~~~~~~~~~

Every 1.0 cell keeps its place and orientation. The fill is removed, the 1.0 cells are locked,
and each new cell is placed at the centre of the pins that it connects to within its unit, the
unit being that of the registers whose cones it belongs to. A few rounds of this bring cells that
only meet other new cells next to them. So the GATE flops and the read-back logic land in the
register file beside the write-data flops and the read-data register, and the gated-peak logic in
the output unit beside the peak registers. The legalizer then moves only the new and resized
cells into free sites near those points, and the fill goes back. Pins, outline, macros and the
power grid do not change.

Clock and scan
~~~~~~~~~~~~~~

The GATE flops sit behind their own clock gate (``sdlclkp_4``), split like every other gate so
that no copy drives more than 10 registers. The gates hang on the tap net that drives the nearest
1.0 clock gate of the register file, an H-tree tap, so no clock cell changes. The clock report
must stay within 3.5 ns of insertion and 0.6 ns of skew at ss with the aging derate. Each new
flop joins a ``clk_core`` chain at the point that adds the least wire, never next to a
synchronizer stage, and at most six new flops go to one chain. The GATE flops then join the two
chains that pass through the register file, which grow from 716 to 722 flops while the others
keep 716 or 717. Spreading them one to a chain would have kept the chains within one flop, at
the price of up to 1 mm of scan wire for each flop across the center band. The chain list is
rewritten, and the scan shift simulation runs on the ECO netlist.

Routing and timing repair
~~~~~~~~~~~~~~~~~~~~~~~~~

Routing is incremental. Only the wires of nets whose pins changed or moved are removed, and
global and detailed routing route those nets again. The tap net that the new gates join is one of
them, and it is routed again under its trunk rule on met3 and met4. Every other trunk net is held,
and the trunk report must pass. After routing, timing is measured on the extracted parasitics of
the patched layout, and setup, hold and transition misses are repaired with every 1.0 cell held
(``dont_touch``), so repair can only buffer nets and size the new cells, and only new cells move.
The changed nets are routed again, and the router repairs their antennas. The tightest new path
is the peak's clock-gate enable, from the voxel register through the magnitude, the compare and
the gate test to ``u_gate_peak``, which is checked at the gate's clock pin, about 0.5 ns before
the registers' clock. The GATE flops reach the output unit across about 900 um with several
nanoseconds to spare.

What stays untouched
~~~~~~~~~~~~~~~~~~~~

The ECO keeps the 1.0 cells' places and orientations, the pins and the outline, the macros and
the power grid, the clock tree's cells with their places and sinks (except the new gates and
flops), and the 1.0 flow scripts. Sign-off's ``[frozen]`` table holds the 1.1 layout to the 1.0
database on placement, pins, outline, ports and clock tree, and its equivalence check proves the
patched layout against the 1.1 RTL's netlist.

Spare cells and metal-only ECOs
-------------------------------

Release 1.2 puts spare cells into the base layers of the 1.1 layout, so that a fix found after
the masks are made changes only the metal masks. It adds no function: every spare's inputs are
held by a tie cell and its output is open, so the 1.2 layout is equivalent to the 1.1 netlist. A
scripted metal-only ECO then builds a functional patch from these spares alone, and a rehearsal
patch of the 1.1 RTL, which is not a release, proves the flow on the 1.2 layout.

Spare types
~~~~~~~~~~~

Late fixes of this RTL are inverted or added conditions, changed compares, reset values, one more
flag or mux input, and now and then one more register. After restructuring by synthesis such
fixes map onto a few inverting gates, so each cluster holds the types below. Every gate can drive
the new wire to the farthest logic of its cluster at the slow corner, which is why the two-input
gates other than nand2 come in drive 2 or 4. The buffer drives a long new net across a unit, the
delay cell mends a hold miss, and the flop is the design's own scan flop, so that a new register
joins a scan chain like every other. A double cluster adds a clock gate for a new group of
registers.

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - In a single cluster
     - In a double cluster
   * - inverter
     - ``inv_2``
     - 2
     - 4
   * - nand2, nor2
     - ``nand2_2``, ``nor2_4``
     - 2 each
     - 4 each
   * - a21oi, o21ai
     - ``a21oi_2``, ``o21ai_2``
     - 1 each
     - 2 each
   * - mux2
     - ``mux2_2``
     - 1
     - 2
   * - xor2, xnor2
     - ``xor2_2``, ``xnor2_2``
     - 1 each
     - 2 each
   * - buffer
     - ``buf_8``
     - 1
     - 2
   * - delay
     - ``dlygate4sd3_1``
     - 1
     - 2
   * - scan flop
     - ``sdfxtp_1``
     - 1
     - 2
   * - clock gate
     - ``sdlclkp_4``
     - 0
     - 1
   * - tie
     - ``conb_1``
     - 1
     - 1

Clusters and spacing
~~~~~~~~~~~~~~~~~~~~

The clusters stand on a lattice of 200 um squares over the core, one in every square that holds
logic cells. Each is aimed at the free sites nearest the logic cell closest to the square's
centre, so that it lands on free rows among the logic rather than beside a macro. A logic cell is
then at most 141 um from a cluster in a straight line and 200 um along the routing grid. Wire
resistance matters little over such a distance (about 10 ps), so the distance is set by the load
that a spare gate can drive at the slow corner within the 1.0 ns transition limit less a fifth.
At 0.2 fF per um and an input transition of 0.3 ns the slow Liberty gives about 535 um for
``inv_2``, 465 um for ``nand2_2`` and ``mux2_2``, 380 um for ``nor2_4`` and 170 to 185 um for
``a21oi_2``, ``o21ai_2``, ``xor2_2`` and ``xnor2_2``. The mapping of a fix holds each net within
its driver's reach and puts a spare ``buf_8`` on a longer one.

A square that holds registers of the sequencer, the register file, the register port, the output
unit or the reset chains, or control registers (valid, grant, pointer, state and record fields)
of the stream fetch and the delay generator, gets a double cluster, because fixes are likeliest
there. On the 1.1 layout this gives 138 clusters, 40 of them double, with 2,670 spare cells
including 138 ties and 29,035 um2. That is 4.9% of the cell area and 5.3% of the layout's other
logic cells.

The outer bands between the banks and the core edge, which hold the port 1 read registers and
the port buffers, are covered by the wiring of the macro pins. The legalizer keeps spares out
from under routed wire, so the clusters aimed at those bands stand in the mouths of the bank gaps
instead, up to about 360 um from the farthest read register. A fix there takes the cluster's
buffer. Release 1.2 (commit 1a3add4, run ``release_1_2``) was built with these
counts, and its run record gives the distances as built.

Insertion
~~~~~~~~~

The spare stage starts from the 1.1 final database. It takes the fill out, locks every 1.1 cell,
places each cluster's cells at its target and lets the legalizer move only the spares into free
sites nearby, then puts the fill back around them. Every 1.1 cell keeps its place and orientation,
and the stage fails if one moved. A tie cell is padded by one site on each side, like every tie
of the flow. The spares are named ``spare_`` with their cluster and type, for example
``spare_c07_04_nand2_1``, and the tie ``spare_c07_04_tie``. Each cluster's tie drives every input
of its spares from its LO output, flop and gate clocks included. The spares are connected first and
then made ``dont_touch``, which a metal-only ECO clears on the spares it uses. The tie nets are
routed incrementally, with every trunk net held. Where a spare stands under a 1.1 wire the
router moves that wire, which is allowed in release 1.2 since only the cells are frozen.

Spare flops
~~~~~~~~~~~

The spare flops' clock pins are tied low, not hung on leaves of ``clk_core``. The 1.2 clock tree
is then the 1.1 tree exactly, with no sinks, skew or clock power added for flops that may never be
used. When a fix uses a spare flop, its clock pin joins in metal a leaf net of ``clk_core``
that fits the flop: an ungated leaf for a register with its enable in logic, or the output of a
spare clock gate for a new group. The leaf is the nearest one with at most 15 sinks whose arrival
lies within about 0.1 ns of the registers that the flop talks to, which for a register at a port
are the other port registers, and it gains at most about 50 um of wire. The clock report must
still show at most 3.5 ns of insertion and 0.6 ns of skew at ss with the aging derate. A used flop joins a ``clk_core`` scan chain in
metal: its scan input takes the net between two neighbouring flops of a chain, never next to a
synchronizer stage, its output drives the next flop's scan input, and its scan enable joins that
flop's. The chain list is rewritten and the scan shift simulation runs on the patched netlist.

Mapping a fix onto spares
~~~~~~~~~~~~~~~~~~~~~~~~~

The patch is found as for release 1.1: the new RTL is synthesized with the unchanged script, and
the endpoints whose cones differ are found by structure and by SAT. Each changed cone is then cut
to the fewest gates. Walking back from the endpoint, a net of the new cone that random simulation
and a SAT proof show equal to a net of the layout, or to its complement, becomes an input of the
patch, and the walk stops there. Among equal nets the nearest is taken. The gates that remain
are mapped again by synthesis with only the spare types allowed, at a cost per type that
reflects how many of that type are free near the patch. Each mapped gate takes the free spare of
its type nearest to the centre of the pins it connects, the gates with the fewest choices first,
and a net beyond its driver's reach takes a spare buffer. A used spare's inputs leave its tie net
and join the patch nets. The 1.1 cells that the patch replaces stay in place and drive nothing.
The stage times the patch on extracted parasitics and fails with a list of the misses when a
type runs out within reach or a path misses, rather than reach far.

Routing and antennas without cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the patch nets, the tie nets that lose pins and the nets whose loads moved are routed again,
incrementally. The router moves held wires too, so every trunk net is made a special net with its
wires as special wires while the patch is routed, and gets its own wires back after. A check
after each stage fails if a trunk wire differs. No cell is added, removed, moved or resized, fill
included, so antenna repair cannot use a diode: the diode cell is barred and the router mends an
antenna with a metal jumper. A net that still breaks a rule is routed again with its layer range
raised, so that its long runs lie on upper metal, for up to three rounds. A miss after that is
listed.

What stays untouched
~~~~~~~~~~~~~~~~~~~~

The spare stage changes no 1.1 cell, pin, port, the outline, the power grid or the clock tree.
The metal-only ECO changes no cell of any kind and no base layer, nor the power grid and the clock
trunks. Sign-off holds each to its start: release 1.2's ``[frozen]`` table starts from the 1.1
final DEF and keeps ports, placement, pins, pin order, outline and clock tree, and the
rehearsal's starts from the 1.2 final DEF and keeps base layers, ports, pins, pin order, outline,
the clock tree but for the spare flop that it uses, and met5 and via4, which hold only the power
grid.

Rehearsal
~~~~~~~~~

The rehearsal patch ``eco/rehearsal/rtl.patch`` makes three changes of the kinds that late fixes
take: the column peak keeps the larger depth on a tie, GATE resets with START = 1, and a sticky
STATUS flag (STALL, bit 4) records every cycle in which ``vox_valid`` is high and ``vox_ready``
low, cleared by a write of 1. The flag needs a spare flop on a scan chain. The testbench checks
the rehearsal with ``eco/rehearsal/tb.patch`` (the verification document, section on the
rehearsal). It showed the limit of the flow. The layout keeps ``magnitude > peak`` as one net,
but the new ``>=`` compare shares no net with it, so the whole 16-bit compare is rebuilt from
spares on the enable of the peak's clock gate, which had 0.19 ns of slack. No choice of spares
closes that path (run ``metal_eco_rehearsal``). A fix on such a path needs a patch that reuses
the old compare and adds only the equality of the two words, or a register stage, and a fix
that cannot meet timing from spares needs new base layers.

Release 1.3
~~~~~~~~~~~

Release 1.3 (commit f837430, run ``release_1_3``) is the first metal-only release. It starts
from the 1.2 final database and changes
only signal metal and vias, for two changes of the specification: the column peak keeps the
larger depth on a tie, and STATUS gains the sticky STALL flag (bit 4). The flag is built (run
``release_1_3``). The tie rule is not: four forms of one structure were built on extracted
parasitics, and each misses both setup and the transition limit, because the output unit has too
few spares near it (run ``peak_tie_tries``). The two other structures were judged without a
build. The interface document keeps the 1.2 tie rule, and the tie rule stands open with the
base-layer change that it needs. Release 1.4 showed that it needs none (section Release 1.4).

STALL takes a spare flop on an ungated leaf of ``clk_core``, as the section on spare flops gives,
and its set, clear and read-back come from the cut cones of the 1.3 netlist, mapped onto 31
spares in 11 clusters between the east port and the register file, with 2 more buffers from the
slew repair.

Forming the tie rule
^^^^^^^^^^^^^^^^^^^^

The 1.2 layout loads the peak when ``magnitude > peak_magnitude``, and the enable of the peak's
clock gate had 0.19 ns of slack at ss with the aging derate. Its required time is 13.84 ns
(clock at the gate 14.57 ns, less 0.40 ns of uncertainty and 0.41 ns of setup, plus 0.08 ns of
reconvergence pessimism). The path runs from ``sv_voxel`` through the carry chain of the
magnitude's negation, 1.1 ECO cells (``or3_1``, ``or4_1``, ``or4b_2``) that take 7.7 ns, then
through the compare to the enable gate ``eco_151`` (``a21oi_1``), whose inputs are the late compare
``eco_net_71``, an early term ``eco_net_90`` and the inverted valid.

The tie rule was to be formed so that the late compare meets no new gate:

* The enable becomes ``valid && !(keep_compare && keep_other && !(in_gate && equal))``, which is
  the old enable OR a tie inside the gate. Only ``eco_151``'s early input A2 is rewired, to a
  spare ``a21oi_2`` that forms ``keep_other && !(in_gate && equal)``. The three copies of the peak's
  clock gate keep their enable net.
* ``equal`` is the equality of the magnitude and the peak. It comes either from the voxel and peak
  registers without the negation (a negative voxel matches when voxel + peak is 0, which holds
  when bit 0 of voxel and peak agree and each higher bit of voxel ^ peak equals bit i-1 of
  voxel | peak) or from the layout's own magnitude nets, one XOR a bit and an AND tree of 15
  gates.
* The carry chain is rebuilt as trees of spare ``nor2_4``, ``nand2_2`` and ``inv_2`` that drive
  the loads of the old chain nets, so that the magnitude nets arrive some 3 ns earlier.

The structure is written in layout nets (``eco/peak_tie/peak_structure.v``) and proved: the patch
search maps it with the cut cones of the other endpoints and proves by SAT every output and every
register that a rewired pin reaches against the netlist of the STALL and tie patches together,
before layout.

The budget below is from the slow Liberty with the 1.092 late derate (``eco/stage_budget.py``),
at 0.22 fF per um, along the latest bit of the structure as try 4 built it: the carry tree, the
layout's ``o21ai_0``, ``buf_1`` and ``xor2_1`` of the magnitude, a repeater, the XOR at 100 um, the
AND tree, the new ``a21oi_2`` and ``eco_151`` with its 21 fF of GATE pins and wire:

.. code-block:: text

   stage                                   load fF  delay ns  arrival ns  transition ns
   start                                                           4.360          0.300
   nor2_4 A to Y, 100 um                      26.4     0.445       4.805          0.310
   nand2_2 A to Y, 20 um                      13.2     0.266       5.071          0.155
   nor2_4 A to Y, 20 um                        8.9     0.248       5.319          0.144
   inv_2 A to Y, 20 um                        13.2     0.167       5.487          0.114
   nor2_4 A to Y, 20 um                        8.8     0.229       5.715          0.144
   nand2_2 A to Y, 100 um                     27.0     0.277       5.992          0.241
   o21ai_0 A2 to Y, 20 um                      8.5     0.602       6.594          0.545
   buf_1 A to X, 20 um                         8.8     0.436       7.030          0.186
   xor2_1 A to X, 152 um                      55.8     1.601       8.632          1.774
   a21oi_2 A1 to Y, 150 um                    42.1     1.519      10.150          0.918
   xor2_2 A to X, 100 um                      26.4     0.928      11.078          0.583
   nand2_2 A to Y, 100 um                     30.8     0.517      11.595          0.320
   nor2_4 A to Y, 100 um                      26.4     0.454      12.049          0.311
   nand2_2 A to Y, 100 um                     30.8     0.380      12.430          0.284
   nor2_4 A to Y, 100 um                      26.9     0.442      12.871          0.313
   a21oi_2 A2 to Y, 60 um                     15.5     0.518      13.389          0.354
   a21oi_1 A2 to Y, 0 um                      21.0     0.835      14.224          0.739
   required 13.840 ns, slack -0.384 ns

The budget misses by 0.38 ns, and the layout's magnitude gate (``xor2_1``) reaches 1.77 ns of
transition against the 1.0 ns limit, because it drives the repeater 85 um away on top of its own
net. A first budget, written before the tries, took 0.2 fF per um, 10 fF on ``eco_151``, no
repeater and no ``buf_1``, and gave 1.7 ns to spare. The review of this section found it about
1.4 ns too hopeful (finding P5). The equality needs 16 XOR-type spares and some 20 other gates next
to the output unit. The two clusters within 100 um of the peak registers, ``c09_02`` and
``c09_03``, are double clusters of 30 spares each, 60 in all with 44 logic gates, of which 4 are
``xor2_2``, 4 ``xnor2_2`` and 4 ``mux2_2``. Two-gate XORs (nor2 with a21oi, nand2 with o21ai)
would give 8 more, but take the nand2 and nor2 that the carry and AND trees need. The next
clusters stand 162 to 236 um from the nearest peak register, farther than the peak flops reach
with their present load (about 185 um of new wire) and far beyond the layout's X1 magnitude gates
(59 to 116 um). Repeaters at the weak nets use up the near clusters, which pushes the carry trees
out and lengthens the late path instead, and try 4's repeaters, multi-input spares with every
input on the weak net, load it more than the XOR that they shield.

Both other structures need the same equality. Loading only the depth registers on a tie, behind
their own clock gate, changes which registers the enable reaches but not the logic that forms it.
Deciding one cycle later needs the magnitude, its depth and the qualifier held for a cycle, about
23 spare flops on new clock leaves where the near clusters hold 4, besides the equality. The
interface would let the peak word come later, but the output buffer takes one word a cycle, and a
peak word one cycle later would be pushed in the same cycle as the next column's first pair.

A tie rule built in metal therefore needs a base-layer change first: about 40 cells of equality
logic, or a cluster with 16 XOR-type spares, placed among the output unit's peak registers.

That conclusion was wrong. Every structure above added a tie term beside the layout's compare,
and so needed the equality. The 1.3 analysis did not consider changing the compare itself:
``>=`` differs from the layout's ``>`` only in the first term of its ripple and in the term that
folds the top bit, and release 1.4 builds the rule that way in metal alone (section Release 1.4).

Changes to the metal-only flow
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 changed the flow that the rehearsal ran. The rehearsal's record stays as the flow was
then, and its patches now build in ``build/rehearsal``.

* The patch search takes structures written in layout nets (a file ``*_structure.v`` beside the
  patches). A structure's output drives named pins, or takes over every load of a layout net, and
  its cone replaces the cut cone of the endpoint that it covers. Its gates may be given as spare
  types, which the mapping keeps.
* Before layout the search proves by SAT every output of the mapped patch against the new netlist,
  or against the layout net that it replaces, and every register that a rewired pin reaches.
* A gate named as a repeater takes the free spare nearest to its input net, ahead of the others.
* Among layout nets equal to a net of the patch, those whose driver reaches less than 150 um rank
  last. The first build of STALL tapped two X1 drivers of the 1.1 ECO for its read-back, one of
  them at 2.00 ns of transition, and with this rule it takes equal nets with stronger drivers.
* The mapping takes the least area by default. The rehearsal mapped for a 2.0 ns period, which
  ``METAL_MAP_PERIOD=2.0`` still gives.
* ``make metal-check`` fails a report without its list of misses, no longer takes the heading of
  that list for a miss, and is seen to fail on a report with one (``make metal-check-bad``).

Outer bands
^^^^^^^^^^^

Release 1.2 leaves 500 logic cells of the outer bands farther than 150 um from every cluster,
the farthest 361 um (402 um along the routing grid), because the legalizer kept spares out from
under the SRAM pin wiring there. A fix in a band takes its cluster's ``buf_8``: from an ``xor2_2``
through the buffer and 361 um of wire costs 0.81 ns at ss with the aging derate, against 1.38 ns
and a 1.42 ns transition for the ``xor2_2`` driving the wire itself (``eco/stage_budget.py``). The
band's read registers are ``sdfxtp_1``, which reach about 270 um less their present load, so a
fix that reads one of them from a cluster beyond that taps the buffered net that the register
already drives toward the centre (``read_data[17]`` drives a ``clkbuf_4`` 10 um away, for
example), which the patch search's choice among equal nets can take.

Release 1.4
~~~~~~~~~~~

Release 1.4 (commit d35336c, run ``release_1_4``) builds the tie rule that release 1.3 left open:
within the gate, a magnitude equal to the peak loads the peak, so the larger depth is kept. It
starts from the 1.3 final database and changes only signal metal and vias (met1 to met4, mcon to
via3). The patch takes 20 spares and rewires four pins, and the late paths of the peak's enable
gain slack. The structure that closed the rule is try 2 below: the two changed terms of the
layout's compare, with the top term fed from a new tree of the voxel bits.

Changed terms
^^^^^^^^^^^^^

The 1.1 ECO built ``magnitude > peak_magnitude`` as a ripple from bit 0. Each stage gives "not
greater so far" from the peak bit, the complement of the magnitude bit and the stage below
(``eco_108``, a ``maj3_1``, is the stage of bit 1). The stage of bit 0 is ``eco_107``
(``nand2b_1``), and synthesis folded the top bit into ``eco_123`` (``a211oi_1``), whose input C1
is ``peak_magnitude[15]``. A peak with its top bit set can only be 0x8000, and no magnitude
exceeds it, so the top bit stops the lower compare. ``magnitude >= peak_magnitude`` differs in
these two terms alone:

.. list-table::
   :header-rows: 1

   * - Pin
     - 1.3 function
     - 1.4 function
   * - ``eco_108`` C (``eco_net_11``)
     - ``!(m0 & !p0)``, from ``eco_107``
     - ``p0 & !m0``
   * - ``eco_123`` C1
     - ``p15``
     - ``p15 & !m15``

Here m is the magnitude and p the peak. Magnitude bit 0 is voxel bit 0 (``net12382``), and
``!m15`` is ``eco_net_262``, the ``or4b_2`` (``eco_74``) at the end of the 1.1 carry chain. With
both changes the enable equals that of ``>=`` for every voxel and every 16-bit peak, peaks above
0x8000 included. With the first change alone, a voxel of -32768 fails to tie a peak of 0x8000,
since the top bit still stops the compare. Before layout the patch search proves by SAT that, with
both changes, the enable of each of the three copies of the peak's clock gate and the D input of
``peak_magnitude[15]`` equal the 1.4 netlist's, and that the tree below equals ``eco_net_262``.

``eco_net_262`` arrives at 12.14 ns at ss in the 1.3 layout, 1.70 ns before the enable is
required, and the enable's path from it had 0.19 ns of slack. An AND on that net in front of C1
adds two gates, which that slack cannot take (try 1 below). The release structure therefore
forms ``!m15`` afresh from the voxel bits. -32768 is the sign with all 15 lower bits clear, so
``!m15`` is a NAND of the sign and a 15-input NOR: four levels of ``nor2_4`` and ``nand2_2`` after
the layout's voxel buffers, five on the sign's path with its inverter. The tree's output takes
over every load of ``eco_net_262`` (``eco_75`` B2 in the compare and ``eco_286`` B on the way to
``peak_magnitude[15]``) and feeds the new AND of the top term. The structure is
``eco/release_1_4/peak_structure.v``.

``eco_107`` and ``eco_74`` are left with no load. They keep their place and their inputs, since
tying the inputs off would rewire more pins and floating inputs are not allowed, and their
outputs keep no wire, so they leave no floating metal. Their inputs still load
``peak_magnitude[0]`` (``eco_107`` A_N) and ``eco_net_280`` (``eco_74`` C, on the enable's worst
path), about 1.4 fF each with a short wire.

Spares
^^^^^^

The metal-only stage assigns the spares by slack and by the fewest choices within each type's
reach. The inverter of ``peak_magnitude[0]`` is named as a repeater, so it takes the free
``inv_2`` nearest to the X1 peak flop, about 76 um away (every free ``inv_2`` of ``c09_02`` and
``c09_03`` stands 72 to 87 um from it). Distances are from each gate's target, the mean of its
pins, as the metal-only report gives them.

.. list-table::
   :header-rows: 1

   * - Function
     - Type
     - Spares (cluster, um from target)
   * - ``!p0``, repeater at the peak flop
     - ``inv_2``
     - c09_02 (85)
   * - ``p0 & !m0`` to ``eco_108`` C
     - ``nor2_4``
     - c10_02 (197)
   * - Sign inverted
     - ``inv_2``
     - c10_03 (122)
   * - Voxel bit pairs, none set
     - ``nor2_4`` × 7
     - c09_02 (72, 75, 86), c09_03 (126, 132, 145), c10_02 (223)
   * - Bit 14 clear and sign set
     - ``nor2_4``
     - c10_03 (226)
   * - Quads, any set
     - ``nand2_2`` × 4
     - c09_02 (1, 42), c09_03 (85, 95)
   * - Halves, none set
     - ``nor2_4`` × 2
     - c09_02 (66), c09_03 (140)
   * - ``!m15``, in place of ``eco_net_262``
     - ``nand2_2``
     - c09_02 (77)
   * - ``p15 & !m15`` to ``eco_123`` C1
     - ``nand2_2``, ``inv_2``
     - c09_02 (57, 30)

In all, 11 ``nor2_4``, 6 ``nand2_2`` and 3 ``inv_2``: 16 in the two clusters next to the peak
registers and 4 in ``c10_02`` and ``c10_03``, some 200 um out. The structure needs no XOR-type
spare, of which those clusters hold too few for the word equality of the 1.3 tries. After 1.4,
``c09_02`` and ``c09_03`` have no ``nor2_4`` and one ``nand2_2`` left, and still hold 6 ``inv_2``
and 4 each of ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2``, ``xnor2_2`` and ``buf_8``. A later
fix near the output unit takes its NAND and NOR functions from those or from farther clusters.

Budget and arrivals
^^^^^^^^^^^^^^^^^^^

The budget is from the slow Liberty with the 1.092 late derate (``eco/stage_budget.py``), at
0.22 fF per um, with the routed length of each net of the built patch. It takes the worse of rise
and fall at every stage, so it lands above the extracted arrival, by 0.4 to 0.8 ns on the top
term's paths and by 2.3 ns on the first term's ripple of 15 stages. The extracted arrivals decide.
They come from ``make metal-1.4-timing``, which reports the worst path through each rewired pin
and to the enable, on the 1.4 layout and, with the same script, on the 1.3 layout. The enable is
required at 13.84 ns when it rises and 13.78 ns when it falls (0.41 and 0.48 ns of setup at the
clock gate). The run record, section Budgets, gives the first term's stages.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget, ns
     - 1.4 extracted, ns
     - 1.3 extracted, ns
   * - ``sv_voxel[0]``, first term, ripple to the enable
     - 13.17
     - 10.85 (slack 3.00)
     - 10.50 (slack 3.34)
   * - ``sv_voxel[15]``, tree, top term at ``eco_123`` C1, to the enable
     - 9.46
     - 8.51 (slack 5.33)
     - 5.52 (slack 8.59), from ``peak_magnitude[15]``
   * - ``sv_voxel[15]``, tree, ``eco_75`` B2, to the enable
     - 9.00
     - 8.25 (slack 5.60)
     - 13.65 (slack 0.19), from ``sv_voxel[2]`` through the carry chain
   * - ``sv_voxel[15]``, tree, ``eco_286`` B, to ``peak_magnitude[15]`` D
     -
     - 7.24 (slack 7.15)
     - 12.65 (slack 1.74), from ``sv_voxel[2]``

The budget of the top term to C1, stage by stage:

.. code-block:: text

   stage                                   load fF  delay ns  arrival ns  transition ns
   start                                                           3.860          0.300
   buf_4 A to X, 769 um                      240.5     1.097       4.957          1.032
   inv_2 A to Y, 10 um                        10.9     0.418       5.376          0.258
   nor2_4 B to Y, 203 um                      49.1     0.556       5.932          0.515
   nand2_2 B to Y, 30 um                      15.3     0.400       6.331          0.209
   nor2_4 B to Y, 175 um                      42.9     0.487       6.819          0.458
   nand2_2 B to Y, 99 um                      35.1     0.499       7.318          0.334
   nand2_2 B to Y, 15 um                       7.8     0.257       7.575          0.128
   inv_2 A to Y, 75 um                        18.9     0.192       7.767          0.148
   a211oi_1 C1 to Y, 5 um                      2.8     0.341       8.108          0.307
   o21ai_0 A2 to Y, 15 um                      5.7     0.512       8.621          0.401
   a21oi_1 A1 to Y, 0 um                      21.0     0.837       9.458          0.720
   required 13.840 ns, slack 4.382 ns

The voxel buffers stand some 500 um west of the output unit, and bit 15's buffer now drives
769 um of wire (485 um in 1.3), which the budget puts at 1.03 ns of transition and extraction at
0.81 ns, under the 1.0 ns limit. The first term's ``nor2_4`` stands 200 um out where ``eco_107``
stood beside ``eco_108``, so that path is 0.35 ns later than in 1.3 and keeps 3.0 ns of slack.
The top term's paths are 5.4 ns earlier at ``eco_75`` than the carry chain's. The enable's worst
path is now the carry chain to magnitude bit 14 (``eco_69``, ``eco_76``, ``eco_77``) into
``eco_122``, with 0.25 ns of slack to the falling enable, against 0.19 ns in 1.3.

The block's other figures on extracted parasitics, 1.3 layout against 1.4, with the same script:
setup worst slack 0.008 and 0.001 ns (``u_class_sum.product[65]``, outside the patch), hold
worst slack 0.097 ns both. Voxel bit 0's buffer (``load_slew12871``) takes 0.79 ns against
0.68 ns and reaches 0.93 ns of transition on its 882 um net, and the voxel nets that gained a load
keep 0.25 ns of slack or more. The new paths hold with 0.59 ns at ff into ``peak_magnitude[15]``
D and 0.83 ns from ``peak_magnitude[15]`` to the enable. Sign-off's figures are in the run
record.

Tries
^^^^^

Three structures were planned. Two were built and judged with ``make metal-1.4-timing`` on
extracted parasitics (run ``release_1_4``), and the third was not needed:

* Try 1, the two changes with the AND of the top term on ``eco_net_262``
  (``eco/release_1_4/tries/top_and_structure.v``), missed setup by 0.218 ns on that net's path.
  Its budget from 12.14 ns gave -0.79 ns.
* Try 2, the release structure, failed its first build on transition: the inverter of
  ``peak_magnitude[0]`` went to ``c10_02``, 95 um from its target, and five pins of that net
  reached 1.03 ns against the 1.0 ns limit. Named as a repeater, the inverter took the nearest
  free ``inv_2``, the net kept to 0.63 ns, and ``make metal-check`` passed.
* The third structure, the tie of 0x8000 on ``eco_151``'s early input A2 with the top bit still
  stopping the compare, was not built.

Release 1.5
~~~~~~~~~~~

Release 1.5 sets DONE at the edge that clears BUSY. In releases 1.0 to 1.4 the sequencer cleared
``busy`` and raised the register ``volume_done`` at the same edge, and the register file set its
DONE flag from that register one edge later, so a STATUS read in the cycle between showed BUSY 0
with DONE 0. In release 1.5 ``volume_done`` is the register's former next state, high in the
cycle whose edge ends the volume (DRAIN with the output idle, or START with N = 0, and no ABORT in
that cycle), and the register is gone from the RTL.

The change is a metal-only ECO of the 1.4 layout that moves one pin and takes no spare. The DONE
flag's next state is ``_56542_`` (``o21a_1``), whose input A1 read ``u_sequencer.volume_done``
and now reads ``_30481_``, the output of ``_58208_`` (``a21oi_4``) at the removed register's D
input. That net is low in reset, as the flag's own gate is, and the two cells stand 17 um apart.
The structure is ``eco/release_1_5/done_structure.v``. Before layout the patch search proves by
SAT that the flag's D input equals that of the 1.5 netlist, and that the register
``u_sequencer.volume_done$_DFF_P_`` keeps only its scan chain's load, the SCD pin of the next flop
of its chain. The register stays in place with its clock, so the chains and the clock tree keep
every flop.

The stage reroutes two nets and adds no cell. With the same script on extracted parasitics, the
path through the moved pin keeps 4.32 ns of slack at ss, from ``u_stream_fetch.iv_valid`` by the
sequencer's end condition. The block's worst setup slack stays 0.001 ns
(``u_class_sum.product[65]``, outside the patch) and its worst hold slack 0.097 ns, as on the
1.4 layout. Sign-off's figures are in the run record.

Derivative saft_r2
------------------

``saft_r2`` is the engine at aperture radius 2, a block of its own for instruments that need less
area. It has the function of release 1.5 (release 1.4 in its own release 1.0), ``saft``'s ports,
clocks, modes and targets, and the differences that the SAFT engine interface gives in its section
Derivative saft_r2: 13 streams in four classes, five aperture rows, six line banks and one delay
table. It is built from the same RTL with the radius set by its design file, and by the same
layout scripts with its settings in ``flow/level_saft_r2.tcl``. This section gives its bank
rotation, sizes it, derives its floorplan, clock tree, power grid and spares by the methods above,
and budgets its two fixed latencies.

Bank rotation
~~~~~~~~~~~~~

Input line L is stored in bank L mod 6. While output line y is computed, aperture row r (dy = r − 2,
r from 0 to 4) reads bank (y + r − 2) mod 6, and the sixth bank takes the fill. Six is not a power
of two, so the rotation is kept out of the one-cycle path. The sequencer counts the fill bank and
the output bank with a wrap after bank 5. Once a line, when the next output line may start, it
computes two row maps with one addition and one conditional subtraction of 6 and loads them into
registers behind one clock gate: the bank of each row (``row_bank``) and the row of each bank
(``bank_row``). The line banks decode ``bank_row`` into one-hot row-select flops ahead of the
line's first request. The address select of each bank port is then an AND-OR of the rows' granted
addresses with those flops, and the crossbar selects each row's read data by comparing
``row_bank``, a register, with constant bank numbers. No adder or modulo stands before an SRAM
address pin or in the crossbar select. The RTL of the sequencer (``rtl/saft_sequencer.sv``, Row
maps), the line banks and the crossbar shows this, and the derivative's patch leaves those three
files unchanged.

Sizing
~~~~~~

The trial synthesis (run ``trial_synthesis_r2``, ``make r2-synth`` at commit 5d18e95) gives
19,789 standard cells, 5,951 registers and 219 clock gates, with 224,031 um² of cell area. The
netlist is flat, so cells were given to units by ``scripts/unit_cells.py``, which puts a cell
without a hierarchical name in the unit of the cells that it drives.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um²)
     - Share of area
   * - Stream fetch (52 slots, 5 arbiters, crossbar)
     - 11,024
     - 3,245
     - 120,403
     - 53.7%
   * - Interpolators (13)
     - 1,795
     - 442
     - 23,132
     - 10.3%
   * - Class sum and scaling
     - 1,874
     - 259
     - 19,439
     - 8.7%
   * - Delay generator
     - 1,542
     - 558
     - 18,061
     - 8.1%
   * - Line bank fill path, address select and read registers
     - 1,203
     - 490
     - 14,513
     - 6.5%
   * - Output
     - 1,180
     - 598
     - 16,396
     - 7.3%
   * - Sequencer, register file, register port, reset synchronizers
     - 1,154
     - 359
     - 12,024
     - 5.4%
   * - Scan outputs
     - 17
     -
     - 64
     - 0.0%
   * - Total
     - 19,789
     - 5,951
     - 224,031
     - 100%

That is 51% of the cells and 53% of the cell area of ``saft``'s frozen netlist, for 13 of 29
streams, because the output unit and the register file do not shrink with the radius. The six
banks and the table take 1,897,943 um², more than eight times the cell area, so the macros set the
outline.

Floorplan
~~~~~~~~~

The floorplan is derived as for ``saft``, by the same scripts, from the cell area and the macros
of the netlist. The netlist of the trial synthesis is the one frozen at the RTL freeze (section RTL
freeze below), so the outline below is frozen. ``flow/level_saft_r2.tcl`` keeps it for every later
netlist, and the layout of run ``r2_second_pass`` was built on it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Macro area, 6 x 683.10 x 416.54 um + 479.78 x 397.50 um
     - 1,897,943 um²
   * - Cell area, frozen netlist
     - 224,031 um²
   * - Core area, (cells + macros) / 0.46
     - 4,612,988 um²
   * - Core width, √(1.6 × core area), on the 0.46 um site grid
     - 2,716.76 um (5,906 sites)
   * - Core height, width / 1.6, on the 2.72 um row grid
     - 1,697.28 um (624 rows)
   * - Start utilization, aspect ratio
     - 46.02%, 1.601
   * - Die, with 17.48 um (38 sites) and 10.88 um (4 rows) around the core
     - 2,751.72 x 1,719.04 um
   * - Die area
     - 4,730,317 um² (69% of ``saft``'s)

Three banks stand in each row, with a gap east of each bank as in ``saft``. The columns are laid
from the east edge, so the west channel takes what is left, 450 um against 252 um in ``saft``.
Coordinates below are from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Region
     - Extent
     - Contents
   * - South outer band
     - y 10.9 to 108.8 um
     - Port 1 read registers of banks 0 to 2, held beside their bank
   * - South row
     - y 108.8 to 525.3 um
     - Banks 0 to 2 at x 467.36, 1,223.14 and 1,978.46 um, mirrored so that port 0 faces north
   * - Center band
     - y 525.3 to 1,191.4 um, 666 um
     - From west to east: the table, with the delay generator and register file, then arbiters
       and crossbar, streams and interpolators, class sum, output
   * - Table
     - x 467.4 to 947.1, y 658.2 to 1,055.7 um
     - ``u_delay_gen.g_table[0].u_table``, in the middle of the band's height, in line with bank 0
   * - North row
     - y 1,191.4 to 1,607.9 um
     - Banks 3 to 5 above banks 0 to 2, unmirrored so that port 0 faces south
   * - North outer band
     - y 1,607.9 to 1,708.2 um
     - Port 1 read registers of banks 3 to 5
   * - West channel
     - x 17.5 to 467.4 um
     - Clock entry, ``clk_reg`` logic, register port
   * - Bank gaps
     - 72.2 to 72.7 um
     - One east of each bank, the last against the east edge of the core

Vertically, 97.9 + 416.5 + 666.0 + 416.5 + 100.3 = 1,697.3 um. Horizontally, 449.9 + 3 × 683.1 +
72.7 + 72.2 + 72.7 = 2,716.8 um. The center band holds 0.22 mm² of cells in about 1.6 mm² beside the
table, so it is sparse, and the distance from the arbiters to the bank pins, not congestion, sets
the one-cycle path.

Pins are placed by the pin script, found by name, on the same edges as in ``saft``. The script
gives each group a segment of its edge, and the pin placer puts each pin within it nearest its
logic. After stitching, the scan ports move along the south edge below the ends of their chains.
The last column gives the span and layer that the pins took on the final layout of run
``r2_second_pass``.

.. list-table::
   :header-rows: 1
   :widths: 10 36 24 30

   * - Edge
     - Pins
     - Segment allowed
     - Placed
   * - South
     - ``clk_core``
     - x 20 um
     - x 19.8 um, met4
   * - South
     - ``clk_reg``
     - x 45 um
     - x 44.6 um, met4
   * - South
     - ``rst_core_n``, ``rst_reg_n`` and the register port, 79 pins
     - x 40 to 467 um, below the west channel
     - x 394.9 to 466.7 um, met2
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, 34 pins
     - x 487 to 2,732 um
     - x 486.4 to 2,513.7 um, met2
   * - West
     - ``ain_data[31:0]``, ``ain_valid``, ``ain_ready``, 34 pins
     - y 535 to 1,181 um, the center band
     - y 1,087.0 to 1,168.6 um, met3
   * - East
     - ``vox_data[31:0]``, ``vox_valid``, ``vox_ready``, 34 pins
     - y 535 to 1,181 um, the center band
     - y 571.5 to 676.3 um, met3

Clock plan
~~~~~~~~~~

``saft_r2`` uses the tree of ``saft`` as built (section Clock plan), not a tree centred on the die,
whose first-level nodes would stand inside banks 0, 2, 3 and 5 (design review, D2). An untapped
inverter trunk runs from the pin to the middle of the register region, an inverter H-tree fitted
to that region reaches 64 taps, and a macro branch gives each group of SRAM clock pins and outer
band registers a wire of its own from a ``clkbuf_16`` beside the hub. Both are balanced by cell
size to one target, on met3 and met4 at double width and spacing, with one leaf level. The region
and the groups are found from the placement. On the layout of run ``r2_second_pass`` the tree
stage found a register region of 1,157 x 599 um (x 630 to 1,787, y 561 to 1,160), a hub at
(1,208, 861), a trunk of 2,038 um in two inverters and nine macro groups.

The table stands inside the register region, and the tree is kept as built. As in ``saft``, the
tree stage moves a point that lands on a macro to the macro's edge and balances by cell size after
the moves. On run ``r2_second_pass`` it moved seven points off the table, by up to 207 um, and four
off banks 0 and 3, so the arms that were built differ from those of the budget below (design
review, F1). A register region fitted east of the table was tried and dropped, because it cost
0.064 ns of setup and made the trunk repair worse. The measured skew and SRAM input hold below
cover the moves.

The farthest sinks are the port 1 read registers of bank 5 in the north outer band, about 4.4 mm
Manhattan from the pin against 5.1 mm in ``saft``. The trunk shrinks less, to 2,038 um against
2,640 um, because it ends at the register region in the middle of the center band.

The budget below follows the rising edge at the pin through each inverter (section Budgets that
follow the edge), at ss with the 1.092 late derate, from the port's drive of 0.25 ns and 0.33 ns
of transition measured in ``saft``. Wire is taken at 0.20 fF per um and 0.078 ohm per um, the
values at which the same budget of ``saft``'s latest path gives 3.26 ns against 3.35 ns on the
routed layout of run ``signoff_record``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 34 12 20

   * - Stage
     - Cell
     - Load
     - Wire
     - Arrival at ss
   * - ``T1``
     - ``clkinv_16``
     - three ``T2``
     - 1,019 um
     - 0.73 ns (fall)
   * - ``T2``
     - ``clkinv_16``
     - two hub inverters
     - 1,019 um
     - 1.16 ns
   * - Hub
     - ``clkinv_16``
     - one ``L1``
     - 439 um
     - 1.44 ns
   * - ``L1``
     - ``clkinv_16``
     - H of 289 x 150 um, four ``L2``
     - 589 um
     - 1.77 ns
   * - ``L2``
     - ``clkinv_16``
     - H of 145 x 75 um, four taps
     - 295 um
     - 2.11 ns
   * - Tap
     - ``clkinv_16``
     - about 9 leaf cells
     - 200 um
     - 2.32 ns
   * - Leaf
     - ``sdlclkp_4``
     - 10 registers
     - 150 um
     - 2.83 ns (rise)

The macro branch to bank 5's outer band runs from ``T1`` through the macro trunk inverter
(1,019 um to nine ``M0``), ``M0`` (``clkbuf_16``, 1,145 um), an inverter halfway (``clkinv_16``,
1,145 um) and the group inverter (``clkinv_8``, 300 um to 7 leaves) to a ``clkbuf_4`` leaf at the
SRAM clock pin, and reaches it at 2.86 ns before balancing. The two branches therefore start
within 0.03 ns of each other, but balancing them to one target takes delay cells. On the final
layout of run ``r2_second_pass`` the table's group is driven by a ``clkdlybuf4s50_1`` of about
1.05 ns at ss, and 50 ``clkdlybuf4s15_1`` and ``clkdlybuf4s25_1`` stand among the leaves.

The budget lies under the extracted insertion at both points where it can be compared, by 0.09 ns
on ``saft`` (3.26 ns against 3.35 ns, run ``signoff_record``) and by 0.21 ns on ``saft_r2`` (2.83 ns
against 3.040 ns, run ``r2_second_pass``). It is therefore taken with 0.21 ns added, 3.04 ns, which
keeps 0.46 ns of the 3.5 ns limit.

The project's clock report (``make r2-checks`` on the final layout of run ``r2_second_pass``, with
its extraction at each corner and the aging derate at ss) gives the following over 5,878 sinks of
``clk_core``, the 14 SRAM clock pins included, and 87 of ``clk_reg``. The earliest ``clk_core``
sink is bank 2's ``clk1`` at every corner.

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Latest
     - Earliest
     - Median
     - Skew
   * - ``clk_core``, ss
     - 3.040 ns
     - 2.570 ns
     - 2.841 ns
     - 0.470 ns
   * - ``clk_core``, tt
     - 1.644 ns
     - 1.402 ns
     - 1.545 ns
     - 0.242 ns
   * - ``clk_core``, ff
     - 1.113 ns
     - 0.952 ns
     - 1.049 ns
     - 0.161 ns
   * - ``clk_reg``, ss
     - 1.586 ns
     - 1.541 ns
     - 1.563 ns
     - 0.045 ns

The insertion keeps 0.46 ns of the 3.5 ns limit and the skew 0.13 ns of the 0.6 ns limit. Hold at
the SRAM inputs, on the same layout, is +0.363 ns at ss and +0.133 ns at ff, both at the table's
``din0[13]`` (design review, D2). The routed trunk nets are longer than budgeted, 1,194 um for the
longer net that a ``T2`` drives and 537 um for a hub inverter's net, against 1,019 um and 439 um.
The trunk report gives 125 trunk nets, none off the rule. The SRAM clock pins are the earliest
sinks, which the budgets below take into account.

Power plan
~~~~~~~~~~

The grid is that of ``saft``: met1 rails, met4 straps every 54.28 um, met5 straps 1.6 um wide every
150 um for each net, fed from the west and east edges. Across the 2,716.76 um core a met5 strap has
48.4 ohm (60.8 ohm at the kit's maximum sheet resistance), and with its load spread along it drops
I·R/8 at its middle.

The seven SRAMs count at the specification's 6 mW each, 42 mW. The logic is taken at 28 mW,
1.41 uW a cell, which is what ``saft``'s logic drew in the workload of run ``signoff_record``
(about 55 mW for 38,981 cells beside the SRAMs). A macro row is 416.5 um high and holds 2.78
straps of each net, which carry its three banks' 18 mW. The center band's 666 um holds 4.44 straps,
which carry the logic and the table, 34 mW, as if all the logic stood there.

.. list-table::
   :header-rows: 1

   * - Strap
     - Current
     - Drop, nominal
     - Drop, maximum sheet resistance
   * - Across a macro row
     - 3.6 mA
     - 21.8 mV
     - 27.4 mV
   * - Across the center band
     - 4.3 mA
     - 25.7 mV
     - 32.3 mV

The worst strap keeps 22 mV of the 54 mV limit for met4, the vias and the rails, so the pitch of
150 um stays. The estimate rests on ``saft``'s measured power per cell. The sign-off drop check of
run ``r2_second_pass``, with the activity of ``saft_r2``'s own workload run, gives 1.23% of the
supply, 22.1 mV on VDD at bank 4 and 19.0 mV on VSS, under the 25.7 mV estimated for one strap
alone. The same run gives 103.6 mW at tt in the workload, 72.5 mW of it in the SRAMs, whose
figure rests on their typical-only view and is an estimate.

Spare cells
~~~~~~~~~~~

``saft_r2`` has spare clusters in its base layers from its first layout, placed after scan
stitching and before the clock tree, so that no routed wire keeps them out of the outer bands.
The types are those of section Spare types, the ones that the two metal-only ECOs of ``saft``
drew. The plan is held to three rules, which the spare report measures on the layout.

* Every logic cell, the outer bands and the bank gaps included, lies within 150 um of a cluster
  in a straight line. ``saft``'s release 1.2 left 500 cells of the outer bands beyond that, up to
  361 um away. Clusters are planned to reach 135 um from their targets, because the legalized
  cells of a cluster spread around it. The rule covers the cells that the clock tree and the
  repair stages add after the spare stage, so clusters are also planned at the clock pins, in
  the channels beside the banks and over the center band between the bank rows, where repair
  puts buffers on the long wires to the banks.
* Within 150 um of the output unit and of the register file the spares hold, type by type, at
  least twice what the metal-only ECO of ``saft`` drew there: release 1.4 took 11 ``nor2_4``,
  6 ``nand2_2`` and 3 ``inv_2`` next to the peak registers and left ``c09_02`` and ``c09_03``
  without a ``nor2_4``, and release 1.3 took 33 spares between the east port and the register
  file. The clusters there are rich, the rest lean.
* The spares take 5 to 7% of the area of the logic cells as placed after scan stitching, with
  fill, decap, tap and diode cells left out. This is the area that the spare stage and its report
  measure. It is larger than the synthesized cell area, because the scan swap and the placement's
  buffers add to it.

The die is sparse, so coverage needs more clusters for less logic than in ``saft``, which is why
most clusters are lean. The spare stage places them by these rules on the placement, and its
report gives the largest distance from a logic cell to a cluster and the spares by type near the
output unit and the register file beside the ECOs' draws. You can run it on any DEF of the level
with ``make r2-spare-report-check R2_SPARE_DEF=<def>``. On the final layout of run
``r2_second_pass``, after the clock tree and repair, it gives the following (design review, F7).

.. list-table::
   :header-rows: 1

   * - Figure
     - Final layout, run ``r2_second_pass``
   * - Clusters
     - 112, 14 rich and 98 lean
   * - Spares, ties included
     - 1,806, of which 112 ties
   * - Spare area
     - 19,339 um², 6.20% of 311,968 um² of the other logic cells
   * - Largest distance from a logic cell to a cluster
     - 141.6 um, 128.5 um in the outer bands
   * - Logic cells beyond 150 um
     - 0 of 25,640

Near the two units the spares hold, type by type, at least twice what ``saft``'s metal-only
changes drew there. The report counts the spares of clusters within 150 um of at least 20 cells
of the unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - NAND2
     - NOR2
     - Inverter
     - ``buf_8``
     - Scan flop
     - Clock gate
   * - Output unit (676 cells)
     - 30
     - 30
     - 24
     - 12
     - 12
     - 6
   * - Drawn there by release 1.4
     - 6
     - 11
     - 3
     - 0
     - 0
     - 0
   * - Register file (296 cells)
     - 38
     - 38
     - 32
     - 16
     - 16
     - 8
   * - Drawn there by release 1.3
     - 15
     - 7
     - 4
     - 6
     - 1
     - 0

Budgets that follow the edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of release 1.4 took the worse of rise and fall at every stage. No transition takes
the slow edge at every stage of a chain of inverting gates, so that budget of the first term's
ripple lay 2.3 ns above its extracted arrival and could not rank structures that differ by a few
tenths of a nanosecond. The budgets of ``saft_r2`` use ``scripts/edge_budget.py``, which carries
the rise and the fall separately, each through the arc that the Liberty gives for it (an
inverting arc turns a rising input into a falling output, and a non-unate arc takes both), and
takes the latest edge at the end. It still prints the worse-edge figure beside it.

Run on the stages of paths that were extracted, it lands within about 0.2 ns of the extraction.
The first two rows use the stages and loads of the run record of release 1.4, the others the
stages and extracted loads of the 1.0 layout of ``saft`` (route stage, maximum extraction) and, for
the clock, the stages of section Clock plan at 0.20 fF per um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path of ``saft``
     - Worse edge
     - Edge budget
     - Extracted
   * - First term of release 1.4 to the peak enable, arrival
     - 13.18 ns
     - 10.84 ns
     - 10.85 ns
   * - Try 1 of release 1.4, slack
     - -0.80 ns
     - -0.42 ns
     - -0.22 ns
   * - Arbitration to bank 0 ``addr0[7]``, slack
     - -0.23 ns
     - +1.57 ns
     - +1.51 ns
   * - Bank 0 read to ``read_data[19]``, slack
     - +3.37 ns
     - +3.49 ns
     - +3.47 ns
   * - Latest ``clk_core`` sink, arrival
     - 3.35 ns
     - 3.26 ns
     - 3.35 ns (run ``signoff_record``)

The budgets below are at ss with the 1.092 late derate on cells, 1.852 on the SRAM arcs and 1.05
on wire resistance, at 0.21 fF and 0.157 ohm per um of wire. They start at the launching clock
pin, so the required time counts the capture clock relative to it. The clock report of run
``r2_second_pass`` (section Clock plan) gives the SRAM clock pins as the earliest sinks, 2.570 ns
against 3.040 ns for the latest register. A capture pin may therefore see its clock up to 0.47 ns
before the launch pin, and 0.74 ns once the 0.27 ns of derate on the 2.1 ns of tree below the common
trunk (0.95 early against 1.092 late) is added. Both budgets take 0.74 ns. SRAM timing rests on the
typical-only view, so these figures are estimates.

The one-cycle path from a stream's request flop, an arbiter's grant flop or a row-select flop to
an SRAM address pin takes the latest path of the trial synthesis, after the scan swap, and the
longest route of any bank port. A port's route is the Manhattan distance from the farthest of
those flops to the farthest of its address pins, which the bank gaps allow. The routes below are
taken from the placement of a working build (commit a49698d, not recorded), where those flops lie
within x 1,077 to 1,490 and y 615 to 854 um. The last two columns give the worst extracted slack
to each port's address pins at ss with the aging derate, from the setup slacks of the func mode in
run ``r2_second_pass``.

.. list-table::
   :header-rows: 1

   * - Bank
     - Port 0 route
     - Port 1 route
     - Port 0 slack
     - Port 1 slack
   * - 0
     - 1,421 um
     - 1,060 um
     - +5.10 ns
     - +6.42 ns
   * - 1
     - 665 um
     - 1,478 um
     - +5.53 ns
     - +5.82 ns
   * - 2
     - 1,287 um
     - 2,116 um
     - +5.59 ns
     - +5.50 ns
   * - 3
     - 1,726 um
     - 1,366 um
     - +4.68 ns
     - +6.13 ns
   * - 4
     - 971 um
     - 1,748 um
     - +5.51 ns
     - +5.66 ns
   * - 5
     - 1,617 um
     - 2,447 um
     - +4.26 ns
     - +4.80 ns

Port 1 gives the longest routes east of the first column, because ``addr1[1:0]`` sit on the far
edge. The repair stage breaks a route into 250 um pieces with ``inv_2`` repeaters, as it did in
``saft``. The longest, to bank 5's ``addr1[0]``, is budgeted below in ten pieces. It is required
at 12.2 − 0.4 (uncertainty) − 0.191 (SRAM setup) − 0.74 = 10.87 ns::

   stage                                         load fF  rise ns  fall ns  tr rise  tr fall  worse-edge ns
   start                                                    0.000             0.250                   0.000
   sdfxtp_1 CLK to Q, 60 um                         41.3    1.209    0.990    0.616    0.365          1.209
   a22oi_1 A2 to Y, 10 um                            3.7    1.455    1.623    0.272    0.180          1.776
   o21ai_0 B1 to Y, 10 um                            4.4    1.844    1.742    0.165    0.174          2.069
   a21oi_1 B1 to Y, 10 um                            3.7    2.009    1.969    0.199    0.070          2.338
   a21boi_1 B1_N to Y, 50 um                        24.6    2.894    2.403    0.843    0.230          3.224
   nor2_1 B to Y, 10 um                              4.4    2.663    3.213    0.183    0.175          3.691
   a221o_2 C1 to X, 250 um                          57.0    3.263    4.180    0.468    0.323          4.707
   inv_2 A to Y, 250 um                             57.0    4.681    3.708    0.423    0.273          5.282
   inv_2 A to Y, 250 um                             57.0    4.184    5.104    0.420    0.268          5.839
   inv_2 A to Y, 250 um                             57.0    5.577    4.606    0.420    0.268          6.394
   inv_2 A to Y, 250 um                             57.0    5.079    5.998    0.420    0.268          6.950
   inv_2 A to Y, 250 um                             57.0    6.471    5.500    0.420    0.268          7.505
   inv_2 A to Y, 250 um                             57.0    5.973    6.892    0.420    0.268          8.061
   inv_2 A to Y, 250 um                             57.0    7.365    6.394    0.420    0.268          8.616
   inv_2 A to Y, 250 um                             57.0    6.867    7.786    0.420    0.268          9.172
   inv_2 A to Y, 250 um                             59.4    8.273    7.297    0.436    0.276          9.741
   latest edge rise at 8.273 ns, worse-edge bound 9.741 ns, difference 1.469 ns
   required 10.869 ns, slack 2.596 ns (worse-edge bound 1.128 ns)

The longest port 0 route, bank 3's at 1,726 um in seven pieces, keeps 3.97 ns. Extracted, bank 5's
port 1 keeps 4.80 ns, 2.20 ns above this bound, and no port keeps less than bank 5's port 0,
+4.26 ns.

The half-cycle SRAM read starts at the falling edge, 6.1 ns, with the macro's clock to output at
its load, and the read register within 100 um of the port. It is required at 12.2 − 0.4 − 0.53
(setup of ``sdfxtp_1``) − 0.74 = 10.53 ns. The data reaches the register at 7.03 ns, which keeps
3.50 ns. With no repeater between port and register, both edges of the read data take the same
arc, so the worse-edge figure is the same. The outer bands hold port 1's read registers beside
their bank, but no rule holds port 0's, and the placer puts them toward the crossbar (design
review, F4).

Run ``r2_second_pass``, timed by the sign-off command at ss with the aging derate, propagated
clocks and extracted parasitics, gives the extracted figures below. The one-cycle row budgets the
1,783 um route of bank 5's port 0 edge that the first budget took, beside the extracted worst path.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 18 20

   * - Path
     - Budget slack
     - Worse-edge slack
     - Extracted slack
     - Error of the budget
   * - Arbitration to SRAM address, one cycle, 1,783 um
     - +3.97 ns
     - +2.79 ns
     - +4.26 ns, bank 5 ``addr0[3]`` from ``g_row[2]``'s ``grant_first[1]``
     - −0.29 ns
   * - SRAM read to read register, half cycle
     - +3.50 ns
     - +3.50 ns
     - +2.98 ns, bank 0 ``dout0[11]`` to ``read_data[11]``
     - +0.52 ns
   * - ``clk_core`` insertion, latest sink
     - 2.83 ns
     - 2.89 ns
     - 3.040 ns
     - −0.21 ns

The edge budget of the one-cycle path lies 0.29 ns under the extracted slack, and the worse-edge
figure 1.47 ns under it. The 0.35 ns clock term taken before had hidden the error of the route
behind an opposite error of the clock term (design review, F5). The budget of the longest route,
+2.60 ns, is a bound that takes the farthest flop to the farthest pin of a port through ``inv_2``
repeaters, and the extracted worst of every port lies at least 1.66 ns above it.

The half-cycle budget is 0.52 ns optimistic for a reason of placement, not of the method. It takes
the read register within 100 um of the port, but on the final layout of run ``r2_second_pass`` the
port 0 read registers stand 22 to 889 um from their ``dout0`` pins (Manhattan, register origin to
pin centre), toward the crossbar, and the worst path reaches a register 680 um away behind three
repeaters that repair added. Bank 0's port 0 is the worst of the six, and bank 3's keeps +3.35 ns.
The table's read into the register file keeps +3.10 ns, and port 1's reads at least +4.37 ns. Since
every half-cycle read keeps more than 2.9 ns, no placement rule was added for port 0's read
registers, and the budget is taken with its error of 0.52 ns.

The budgets are reproduced by ``scripts/edge_budget.py`` with the slow Liberty of the kit and the
SRAM view, for example the longest one-cycle route above::

   python3 scripts/edge_budget.py \
     --liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
     --liberty build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
     --derate 1.092 --macro-derate 1.852 --wire-capacitance 0.21 --wire-resistance 0.157 \
     --net-derate 1.05 --start 0 --start-transition 0.25 --start-edge rise --required 10.869 \
     --end-load 6.89 --stage sdfxtp_1:CLK:Q:12:60 --stage a22oi_1:A2:Y:1:10 \
     --stage o21ai_0:B1:Y:1:10 --stage a21oi_1:B1:Y:1:10 --stage a21boi_1:B1_N:Y:6:50 \
     --stage nor2_1:B:Y:1:10 --stage a221o_2:C1:X:1:250 --stage inv_2:A:Y:1:250 \
     --stage inv_2:A:Y:1:250 --stage inv_2:A:Y:1:250 --stage inv_2:A:Y:1:250 \
     --stage inv_2:A:Y:1:250 --stage inv_2:A:Y:1:250 --stage inv_2:A:Y:1:250 \
     --stage inv_2:A:Y:1:250 --stage inv_2:A:Y:0:250

A stage is ``CELL:INPUT:OUTPUT:FANOUT:WIRE_UM``, with an optional sixth field of extra load in
fF, and the fanout counts inputs of the next stage's kind.

RTL freeze
~~~~~~~~~~

The RTL of ``saft_r2`` is frozen at commit f5b8d0b ("Declare RTL freeze of saft_r2"), after the
first full pass, which called for no RTL change. Its netlist is that of the trial synthesis, and
46% start utilization at 1.6:1 gives the outline below, written into the settings at commit 7ab775b.
``flow/level_saft_r2.tcl`` keeps the core as ``frozen_core_width`` and ``frozen_core_height``, so
that a later netlist changes the utilization and not the outline. The layout built on the frozen
outline is the one derived from the netlist, and run ``r2_second_pass`` signed it off.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells of the frozen netlist, SRAMs aside
     - 19,789
   * - Cell area of the frozen netlist
     - 224,031 um²
   * - Seven macros
     - 1,897,943 um²
   * - Core
     - 2,716.76 x 1,697.28 um
   * - Die
     - 2,751.72 x 1,719.04 um
   * - Die area
     - 4,730,316.75 um² (4,730,317)

Release 1.1 of saft_r2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 of ``saft_r2`` takes the change of ``saft`` release 1.5 (section Release 1.5) into its
release 1.0 layout in metal alone. ``make r2-1.0-layout`` rebuilds release 1.0 from the release
1.4 sources in ``build/saft_r2_1_0``, and the metal-only stages of ``saft`` run on its final
database with the level's synthesis as the new netlist. The structure
``saft_r2/release_1_1/done_structure.v`` moves pin B1 of ``_27934_`` (``a21oi_1``, in the DONE
flag's next state) from ``u_sequencer.volume_done`` to ``_15059_``, the ``nor2b_2`` output at the
removed register's D input, 6 um away. No spare is used and two nets are routed again. The path
through the moved pin keeps 3.95 ns of slack at ss, and the block's worst slacks in the ECO's
timing script stay those of 1.0 (0.497 ns of setup, 0.095 ns of hold).
