SAFT engine interface
=====================

The SAFT engine reconstructs a C-scan volume from A-scans that you replay into it from DRAM. For
every raster position (x, y) of a scan line and every depth z it sums 29 interpolated samples from
the positions inside a disk of radius 3 around (x, y), and it returns the voxels of each column
followed by the column's peak. You load two delay tables and a few registers through the register
port, start the engine, stream the volume in on the A-scan port and take the voxels from the
voxel port.

This document states what you see at the ports and in the registers. It is written so that a
testbench can be built from it alone. The derivative ``saft_r2``, the same engine at aperture
radius 2, differs only as section Derivative saft_r2 states.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - Engine clock, 82 MHz (12.2 ns). Enters at the southwest corner.
   * - ``rst_core_n``
     - in
     - async
     - Reset of the ``clk_core`` domain, asserted low.
   * - ``clk_reg``
     - in
     - 
     - Register port clock, 25 MHz (40 ns), asynchronous to ``clk_core``.
   * - ``rst_reg_n``
     - in
     - async
     - Reset of the ``clk_reg`` domain, asserted low.
   * - ``ain_data[31:0]``
     - in
     - clk_core
     - A-scan word, four signed 8-bit samples.
   * - ``ain_valid``
     - in
     - clk_core
     - ``ain_data`` holds a word.
   * - ``ain_ready``
     - out
     - clk_core
     - The engine takes the word at this edge.
   * - ``vox_data[31:0]``
     - out
     - clk_core
     - Voxel word (two voxels) or peak word.
   * - ``vox_valid``
     - out
     - clk_core
     - ``vox_data`` holds a word.
   * - ``vox_ready``
     - in
     - clk_core
     - You take the word at this edge.
   * - ``reg_req``
     - in
     - clk_reg
     - Register request, four-phase.
   * - ``reg_write``
     - in
     - clk_reg
     - 1 for a write, 0 for a read.
   * - ``reg_addr[9:0]``
     - in
     - clk_reg
     - Word address.
   * - ``reg_wdata[31:0]``
     - in
     - clk_reg
     - Write data.
   * - ``reg_ack``
     - out
     - clk_reg
     - Acknowledge, four-phase.
   * - ``reg_rdata[31:0]``
     - out
     - clk_reg
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``test_mode``
     - in
     - static
     - 0 in function. 1 in test, which holds every SRAM chip select off.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, also the clock gates' test enable. 0 in function.
   * - ``scan_in[15:0]``
     - in
     - clk_core, clk_reg
     - Scan chain inputs. Chains 0 to 14 are clocked by ``clk_core``, chain 15 by ``clk_reg``.
   * - ``scan_out[15:0]``
     - out
     - clk_core, clk_reg
     - Scan chain outputs. They read 0 until the chains are stitched in the layout.

Both streams transfer a word at a rising edge of ``clk_core`` at which valid and ready are both
high. A word that is offered stays on the bus with valid high until it is taken. Either side may
hold its signal low for any number of cycles.

Data formats
------------

Input volume
~~~~~~~~~~~~

A volume has N scan lines (register ``N``). A scan line holds 32 positions, and each position
holds one A-scan of 64 samples, sent as 16 words. Word k of a position carries sample 4k+i in bits
8i+7 to 8i, as a signed 8-bit value. The lines arrive in order, and within a line the positions
arrive in order, so line L, position p, word k is the input word number 512L + 16p + k. The engine
takes exactly 512N words for one volume.

Offsets and classes
~~~~~~~~~~~~~~~~~~~

Each offset (dx, dy) with dx² + dy² ≤ 9 is one sample stream, 29 in all. The streams are grouped
into classes by their squared distance r² = dx² + dy².

.. list-table::
   :header-rows: 1

   * - Class
     - r²
     - Streams
     - Extra delay
   * - 0
     - 0
     - 1
     - none
   * - 1
     - 1
     - 4
     - table 0, bits 9:0
   * - 2
     - 2
     - 4
     - table 0, bits 19:10
   * - 3
     - 4
     - 4
     - table 0, bits 29:20
   * - 4
     - 5
     - 8
     - table 1, bits 9:0
   * - 5
     - 8
     - 4
     - table 1, bits 19:10
   * - 6
     - 9
     - 4
     - table 1, bits 29:20

Delay tables
~~~~~~~~~~~~

Each table holds 256 words. The word at address {SET, z} (SET in bits 7:6, depth z in bits 5:0)
holds three extra delays E for depth z in its bits 9:0, 19:10 and 29:20. An extra delay is
unsigned with 6 integer and 4 fraction bits (0 to 63.9375 samples). Bits 31:30 are stored and
read back but not used.

Travel time
~~~~~~~~~~~

All times are in samples, unsigned, with 8 fraction bits. For depth z (0 to 63) and class c:

- the on-axis time is t0(z) = T0 + z·STEP, exact,
- the class time is tc(z) = t0(z) + 16·Ec(z), where E0 = 0 and Ec comes from the table,
- the held time is hc(0) = tc(0), and hc(z) = max(hc(z−1), tc(z)) for z > 0.

When tc(z) < hc(z−1) the engine uses the held time and sets STATUS.HELD. The class times are
recomputed for every position, so the flag sets again after you clear it while the volume runs.

The sample index is s = floor(hc(z) / 256) and the fraction is f = floor(hc(z) / 16) mod 16, the
upper four fraction bits.

Interpolation and sum
~~~~~~~~~~~~~~~~~~~~~

A stream with offset (dx, dy) that serves voxel (x, y, z) reads the A-scan of position x + dx of
line y + dy. Let S(i) be sample i of that A-scan, and S(i) = 0 when i > 63, when x + dx lies
outside 0 to 31, or when y + dy lies outside 0 to N−1. With s and f of the stream's class:

- a = S(s), b = S(s+1),
- p = 16a + f·(b − a), a signed 12-bit value, exact.

The voxel is

- V = Σc Wc · Σ p over the streams of class c, a signed 26-bit value, exact,
- Q = V when SHIFT = 0, and Q = floor((V + 2^(SHIFT−1)) / 2^SHIFT) otherwise (rounding half up),
- Q saturated to the signed 16-bit range −32768 to 32767.

Output stream
~~~~~~~~~~~~~

The engine produces N output lines, in order. Output line y is computed from input lines y−3 to
y+3 and holds the 32 columns x = 0 to 31 in order. A column is 33 words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:16
     - Bits 15:0
   * - j = 0 to 31
     - Q(x, y, 2j+1)
     - Q(x, y, 2j)
   * - 32 (peak)
     - bits 31:22 zero, bits 21:16 depth
     - magnitude

The peak word holds the largest magnitude of Q over the column's voxels whose depth lies in the
depth gate, START ≤ z ≤ END (register GATE), as an unsigned 16-bit value, and the largest depth z
in the gate at which it occurs. A column whose voxels in the gate all have one magnitude (all
zero, for example) therefore gives depth END. When START > END no depth is in the gate and the
peak word is 0. The gate selects only the peak, so the voxel words do not depend on it. At its
reset value (START 0, END 63) the gate holds all 64 depths. One volume gives 1056N words.

The magnitude of −32768 reads 0x8000, above that of any other voxel, and it ties only with
another voxel of −32768. Such a tie follows the same rule wherever it falls. Each column's peak
is found afresh from START, so a voxel of −32768 at START is the peak unless a later depth in the
gate also holds −32768, whatever the column before gave. A voxel of −32768 inside the gate or at
END takes the depth over from an earlier one. With voxels of −32768 at depths 10, 25 and 40 and
GATE at 10 to 40, for example, the peak word is 0x0028_8000, and with GATE at 10 to 39 it is
0x0019_8000. A voxel saturated to −32768 counts the same as an exact one.

A word that is ready to leave is offered whatever ``vox_ready`` does, so ``vox_valid`` never
waits for ``vox_ready``. You may hold ``vox_ready`` low until you see ``vox_valid``.

Registers
---------

The register port addresses 32-bit words. Fields not listed read as 0, and writing them has no
effect. Reset values apply after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - Address
     - Name
     - Reset
     - Fields
   * - 0x000-0x0FF
     - TABLE0
     - kept
     - Delay table 0 (classes 1 to 3), 32 bits a word.
   * - 0x100-0x1FF
     - TABLE1
     - kept
     - Delay table 1 (classes 4 to 6), 32 bits a word.
   * - 0x200
     - CTRL
     - 0
     - Bit 0 START, bit 1 ABORT. Write 1 to act. Reads as 0.
   * - 0x201
     - STATUS
     - 0
     - Bit 0 BUSY (read only). Bits 1 to 4 are sticky flags, each cleared by writing 1 to it (see
       the table below).
   * - 0x202
     - N
     - 0
     - Bits 9:0, lines in the volume.
   * - 0x203
     - T0
     - 0
     - Bits 15:0, on-axis time at z = 0, 8 integer and 8 fraction bits.
   * - 0x204
     - STEP
     - 0
     - Bits 15:0, on-axis time step per depth, 8 integer and 8 fraction bits.
   * - 0x205
     - SHIFT
     - 0
     - Bits 3:0, right shift of the voxel sum.
   * - 0x206
     - SET
     - 0
     - Bits 1:0, delay set, bits 7:6 of the table address.
   * - 0x207-0x20D
     - W0-W6
     - 0
     - Bits 7:0, unsigned apodization weight of class 0 to 6.
   * - 0x20E
     - GATE
     - 0x0000_3F00
     - Bits 5:0 START, bits 13:8 END, the first and last depth of the peak's depth gate.

Other addresses from 0x20F to 0x3FF read as 0 and ignore writes. Every access is acknowledged.

A flag of STATUS is set by its event and stays set until you write 1 to its bit. Writing 0, or 1
to another bit, leaves it as it is. Every flag reads 0 after a core reset, and the register port
reset leaves them as they are.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Bit
     - Flag
     - Set when
   * - 0
     - BUSY
     - A volume runs (read only, see Engine states).
   * - 1
     - DONE
     - The last word of a volume has been taken, or START was written with N = 0.
   * - 2
     - DROPPED
     - A write was dropped because the engine was busy.
   * - 3
     - HELD
     - The engine used a held class time.
   * - 4
     - STALL
     - At a rising edge of ``clk_core`` ``vox_valid`` was high and ``vox_ready`` low, so a word
       was offered and not taken. ``vox_ready`` low while no word is offered does not set it.

Release 1.0 of the block has no GATE register. It reads 0x20E as 0 and always takes the peak over
all 64 depths, which equals release 1.1 with GATE at its reset value. STALL is new in release
1.3. In releases 1.0 to 1.2 bit 4 of STATUS reads 0 and writing it has no effect. Releases 1.0
to 1.3 keep the smallest depth on a peak tie, and releases 1.4 and 1.5 keep the largest. The two
differ only in the peak words of columns whose largest magnitude in the gate occurs at more than
one depth. Releases 1.0 to 1.4 set DONE one ``clk_core`` cycle after BUSY falls, so a read of
STATUS in that cycle returns BUSY 0 with DONE 0, and they set it one cycle later after START with
N = 0 too. From release 1.5 BUSY falls and DONE is set at the same edge.

Engine states
~~~~~~~~~~~~~

The engine is idle after reset. Writing CTRL.START while it is idle starts a volume, and
STATUS.BUSY reads 1 from the acknowledge of that write until the last word of the volume has been
taken at the voxel port. Then BUSY falls and DONE is set, at the same ``clk_core`` edge. START with
N = 0 sets DONE and leaves the engine idle. START while busy is ignored. START and ABORT act one
``clk_core`` cycle after the cycle in which the write is made, so they see the engine as a read
made one cycle later does.

Writing CTRL.ABORT while busy returns the engine to idle and discards the rest of the volume.
Counting the ``clk_core`` edge that ends the cycle in which the write is made as the first, the
engine takes A-scan words up to the second edge and hands out voxel words up to the third, and
none later. Words still in the output buffer are dropped. Words taken up to then belong to the
discarded volume and leave DONE clear. The volume counts as finished, with DONE set and ABORT
without effect, only when its last voxel word was taken before the first edge. ABORT while idle
has no effect. START and ABORT written together act as ABORT.

ABORT and a core reset do not reach the A-scan source. Restart it before the next START, because
the engine takes the word on the bus as word 0 of the next volume. After ABORT or a core reset
the source may lower ``ain_valid`` without a transfer.

Accesses that meet
~~~~~~~~~~~~~~~~~~

- Writes to N, T0, STEP, SHIFT, SET, W0 to W6, GATE and both tables take effect only while the
  engine is idle. A write while busy is dropped and sets STATUS.DROPPED. CTRL and STATUS writes always
  take effect.
- Reads are always allowed. A table read while busy returns the stored word. The host and the
  delay generator use different ports of a table macro, and the host cannot write while the
  delay generator reads, so a read never meets a write.
- When the engine sets a STATUS flag in the same ``clk_core`` cycle as a write of 1 clears it,
  the flag stays set. A read of STATUS returns the flags as they stand at the start of the cycle
  in which it is made, so an event in that cycle shows from the next read on.
- The fill of line banks and the aperture reads never meet on a bank: the bank that fills holds
  no line that the current output line reads.
- Back-pressure on either stream only delays words. Output words come in the order above
  whatever the timing of ``ain_valid`` and ``vox_ready``.

Register port handshake
~~~~~~~~~~~~~~~~~~~~~~~

The register port is a four-phase handshake on ``clk_reg``:

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
2. The engine performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid from
   the edge at which ``reg_ack`` rises until ``reg_ack`` falls.
3. You lower ``reg_req``, and hold the address and data stable until then.
4. The engine lowers ``reg_ack``. You may raise ``reg_req`` for the next access at any edge after
   ``reg_ack`` has fallen.

At the rated clocks and outside resets, ``reg_ack`` rises at the 3rd ``clk_reg`` edge after the
first edge at which ``reg_req`` is high for an address of 0x200 and up, and at the 3rd or 4th for
a table word, never later. That is 5 or 6 ``clk_reg`` cycles from raising ``reg_req`` to seeing
``reg_ack`` high. The engine makes an
access to a register (0x200 and up) in one ``clk_core`` cycle. Requests raised at the same phase
of ``clk_reg`` against ``clk_core`` are made the same number of ``clk_core`` cycles after the
request, whether they read or write and whichever register they address.

Resets
------

Each reset pin may be asserted at any time, alone or together with the other, and the clocks
must keep running while it is asserted. Hold each reset low for at least 320 ns (8 ``clk_reg``
cycles). That covers both synchronizers of both domains and one full register handshake.

Edge counts below start at the pin change. Each can be one more when a synchronizer's first stage
misses the change.

Core reset
~~~~~~~~~~

The core reset takes effect at the 16th rising edge of ``clk_core`` after ``rst_core_n`` falls. From
that edge:

- ``ain_ready`` and ``vox_valid`` are low, the engine is idle, the volume is discarded, and
  registers CTRL to GATE take their reset values,
- the tables and the line banks keep their contents,
- no register access is acknowledged. ``reg_ack`` does not rise at or after the 4th rising edge of
  ``clk_reg`` after ``rst_core_n`` falls, which comes before the core reset takes effect, so
  ``reg_ack`` never rises while the core is in reset.

A word that the A-scan or voxel port transferred at an earlier edge was transferred normally.
The A-scan source must be restarted before the next START, as section Engine states gives for
ABORT, and it may lower ``ain_valid`` without a transfer.
The core leaves reset at the 16th rising edge of ``clk_core`` after ``rst_core_n`` rises. A register
access that was pending and not yet acknowledged when the core reset took effect is performed
after the core leaves reset, and then acknowledged. Its effect therefore lands on the reset
registers. An access that had been acknowledged is never repeated.

Register port reset
~~~~~~~~~~~~~~~~~~~

The register port reset takes effect at the 3rd rising edge of ``clk_reg`` after ``rst_reg_n``
falls. From that edge ``reg_ack`` is low and any pending access is abandoned. An access that
was not acknowledged when ``rst_reg_n`` fell may or may not have been performed, and it is
performed at most once. The engine, its registers and both streams are not affected. The port
takes a new request from the 3rd rising edge of ``clk_reg`` after ``rst_reg_n`` rises.

Test mode
---------

With ``test_mode`` high every SRAM chip select is held off, so scan shifting never writes or reads
a macro. ``scan_en`` selects shift in every scan flip-flop and opens every clock gate. Both must be
0 in function.

Throughput
----------

The engine produces one voxel per ``clk_core`` cycle while its inputs are ready, about 2,060
cycles per output line. It guarantees an output line within 2,400 cycles while every held class
time rises by at most 1.25 samples per depth, while the input lines that the output line needs
have arrived and ``vox_ready`` is high. Steeper class times still give the correct output,
more slowly.

The line time is measured from the first word of one output line to the first word of the next,
for every output line of a volume, the first included.

Derivative saft_r2
------------------

``saft_r2`` is the engine at aperture radius 2, a block of its own for instruments that need less
area. Its release 1.1 has the function of release 1.5 (the GATE register, STATUS.STALL, the
largest depth on a peak tie, and BUSY and DONE changing at the same edge), and its release 1.0
that of release 1.4. It has the same ports, pins, clocks, resets, modes, scan ports and port
timing as ``saft``, so the two are pin-compatible. This section states what differs. Whatever it
does not name is as the sections above give it for release 1.5.

Offsets and classes at radius 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each offset (dx, dy) with dx² + dy² ≤ 4 is one sample stream, 13 in all, in four classes.

.. list-table::
   :header-rows: 1

   * - Class
     - r²
     - Streams
     - Offsets
     - Extra delay
   * - 0
     - 0
     - 1
     - (0, 0)
     - none
   * - 1
     - 1
     - 4
     - (±1, 0), (0, ±1)
     - table 0, bits 9:0
   * - 2
     - 2
     - 4
     - (±1, ±1)
     - table 0, bits 19:10
   * - 3
     - 4
     - 4
     - (±2, 0), (0, ±2)
     - table 0, bits 29:20

The aperture has five rows, dy = −2 to 2, and the engine keeps six line banks. Output line y is
computed from input lines y − 2 to y + 2, and a line outside 0 to N − 1 reads as zero, as in
section Interpolation and sum. The voxel sums classes 0 to 3 alone:

- V = Σc Wc · Σ p over the streams of class c, for c = 0 to 3, a signed 26-bit value, exact.

Rounding, shift and saturation, the output stream, the peak word and its depth gate are those of
sections Interpolation and sum and Output stream. A volume of N lines gives N output lines and
1056N words, as in ``saft``.

There is one delay table, TABLE0, laid out as section Delay tables gives: 256 words at {SET, z},
with classes 1 to 3 in bits 9:0, 19:10 and 29:20 and bits 31:30 stored but not used. The times of
section Travel time apply to classes 0 to 3, and STATUS.HELD is set as described there.

Registers at radius 2
~~~~~~~~~~~~~~~~~~~~~

The register map keeps its addresses. The rows below differ from section Registers, and every
other register, CTRL, STATUS (with DONE, DROPPED, HELD and STALL), N, T0, STEP, SHIFT, SET and GATE,
is as given there.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - Address
     - Name
     - Reset
     - Fields
   * - 0x000-0x0FF
     - TABLE0
     - kept
     - Delay table 0 (classes 1 to 3), 32 bits a word.
   * - 0x100-0x1FF
     - (TABLE1 window)
     - 
     - Holds nothing. Reads as 0, and a write has no effect.
   * - 0x207-0x20A
     - W0-W3
     - 0
     - Bits 7:0, unsigned apodization weight of class 0 to 3.
   * - 0x20B-0x20D
     - (W4-W6)
     - 
     - Holds nothing. Reads as 0, and a write has no effect.

An address that holds nothing reads as 0 at any time, and a write to it has no effect, whether
the engine is busy or idle. Such a write sets no flag. STATUS.DROPPED is set only by a write while
busy to a register or table that exists (N, T0, STEP, SHIFT, SET, W0 to W3, GATE and TABLE0), as
section Accesses that meet states. Every access is acknowledged, as at any other address.

For example, while the engine is busy and DROPPED reads 0, a write of 0x5A to W5 (0x20C) or to
0x180 leaves DROPPED at 0, and both addresses read 0 afterwards. The same write to W2 (0x209) is
dropped, sets DROPPED, and W2 keeps its value.

Telling the parts apart
~~~~~~~~~~~~~~~~~~~~~~~

Software that serves both parts can tell them apart by W4:

1. Read STATUS until BUSY reads 0, and start no volume until step 3 is done.
2. Write a nonzero value to W4 (0x20B), for example 0x5A, and read W4 back. It reads 0 only on
   ``saft_r2``. On ``saft`` it reads the value written.
3. Write W4 with the weight that you use for class 4. On ``saft`` the probe value stays in W4
   until you do, and on ``saft_r2`` the write has no effect.

The probe must run while the engine is idle and with a nonzero value. On ``saft`` a write while
busy is dropped and sets DROPPED, so W4 keeps its old value, which is 0 after a core reset, and
the part reads as ``saft_r2``. You would then load only TABLE0 and W0 to W3, and every later volume
would run with classes 4 to 6 at weight 0. A probe value of 0 reads 0 on both parts. On
``saft_r2`` the probe reads 0 whether the engine is busy or idle, and leaves nothing behind.

Line order at radius 2
~~~~~~~~~~~~~~~~~~~~~~

Input line L is stored in bank L mod 6. Its bank last held line L − 6, which output line L − 4
reads last, so the engine takes the first word of line L only once it has computed output line
L − 4. Lines 0 to 5 fill without waiting. Output line y starts once input line min(y + 2, N − 1)
is complete and output line y − 1 has been computed. While output line y is computed the engine
can therefore take line y + 3. ``ain_ready`` falls at the edge that takes the last word of a line
and stays low until the next line may fill.

A line counts as computed when its last voxel has left the interpolation head, which may be
before its last words leave the voxel port. The two streams are coupled, so you must take voxel
words while you send lines. If you hold ``vox_ready`` low from the start of a volume, the engine
takes lines 0 to 5 (lines 0 to N − 1 when N ≤ 6) and then holds ``ain_ready`` low.

Throughput and resets at radius 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``saft_r2`` gives the guarantee of section Throughput. It produces an output line within 2,400
``clk_core`` cycles while every held class time rises by at most 1.25 samples per depth, while
the input lines that the output line needs (y − 2 to y + 2) have arrived and ``vox_ready`` is
high. The line time is measured as described there. Steeper class times still give the correct
output, more slowly.

Both resets act as section Resets gives, with the same minimum length of 320 ns and the same edge
counts. A core reset returns the engine to idle, discards the volume, gives CTRL to GATE their
reset values and keeps the contents of TABLE0 and the six line banks. The addresses that hold
nothing read 0 before, during and after either reset, and W4 reads 0 on ``saft_r2`` whatever was
written to it. In test mode every chip select of the seven SRAMs is held off, as section Test mode
gives.
