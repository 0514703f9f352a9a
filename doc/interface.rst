=======================
Markdale-LFC interface
=======================

Markdale-LFC takes four streams of lidar ranges, 16 channels each, and returns one stream of
coded column packets from which a decoder rebuilds every range exactly. This document gives
everything that can be seen at the block's ports and registers. You can write a testbench or a
decoder from it alone. Names in ``code`` are port, register or field names.

All times are in core clock cycles (``clk``, 103 MHz, 9.708 ns) unless a unit is given.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pixK_valid``, ``pixK_ready``
     - in, out
     - ``clk``
     - pixel stream K (K = 0 to 3) handshake
   * - ``pixK_data[63:0]``
     - in
     - ``clk``
     - four 16-bit ranges, channel 4j+i of the beat in bits [16i+15:16i]
   * - ``pixK_first``
     - in
     - ``clk``
     - marks the first beat of azimuth 0
   * - ``coded_valid``, ``coded_ready``
     - out, in
     - ``clk``
     - coded stream handshake
   * - ``coded_data[63:0]``
     - out
     - ``clk``
     - one word of a column packet
   * - ``coded_last``
     - out
     - ``clk``
     - marks the last word of a packet
   * - ``motion_valid``, ``motion_ready``
     - in, out
     - ``clk``
     - motion word handshake
   * - ``motion_data[31:0]``
     - in
     - ``clk``
     - motion word, one for every 1,024 columns
   * - ``ring_clk``
     - in
     -
     - register ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - ``ring_clk``
     - ring bytes from the previous node of the chip
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - ``ring_clk``
     - ring bytes to the next node of the chip
   * - ``jtag_tck``, ``jtag_trst_n``, ``jtag_tms``, ``jtag_tdi``
     - in
     - ``jtag_tck``
     - IEEE 1149.1 test access port, 25 MHz
   * - ``jtag_tdo``
     - out
     - ``jtag_tck``
     - changes on the falling edge of ``jtag_tck``
   * - ``test_mode``
     - in
     - static
     - 1 in scan shift and scan capture
   * - ``scan_en``
     - in
     - ``clk``, in the window of the test description's scan procedure
     - 1 in scan shift, 0 in capture
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - shift phase
     - scan chains, see `Scan access`_
   * - ``scan_phase[1:0]``
     - out
     - ``clk``
     - the shift phase that the next ``clk`` edge belongs to, see `Scan access`_

Every input on ``clk`` is sampled on the rising edge. A transfer on a valid/ready port takes
place in a cycle in which both are high. ``valid`` never waits for ``ready``. Once ``valid``
is high, the sender holds it and the data until the transfer. The block obeys the same rule on
``coded_`` and expects it on ``pix``\ K and ``motion_``.

Pixel streams
=============

A column is the 16 ranges of one azimuth of one partition's channels. It arrives on ``pixK_``
as four beats, beat j carrying channels 4j to 4j+3. Partition K serves block channels 16K to
16K+15, and channel c below means partition channel c (0 to 15). A revolution has 1,024
azimuths (0 to 1023) in order. The first beat of azimuth 0 has ``pixK_first`` high. Every other
beat has it low.

Pacing
------

``pixK_ready`` accepts at most one beat every 16/LANES cycles, which is every 8 cycles with the
two coder lanes built (LANES = 2). A partition therefore takes one column every 64/LANES
cycles, 32 at two lanes, while its packets leave at that rate. A source that is always valid
sees ``pixK_ready`` high in one cycle of eight. ``pixK_ready`` is low in other cycles, during a
core reset, while the partition waits for its motion word (see `Motion words`_), from a BIST
request to the end of the run at any beat of a column (see `Memory BIST`_), and when coded words
back up from ``coded_ready``.

Framing
-------

After a core reset, and after a BIST run, partition K accepts and drops beats until one has
``pixK_first`` high. That beat starts revolution 0 at azimuth 0. From then on the partition
counts beats and azimuths itself. ``pixK_first`` is examined only on a beat that the
partition counts as beat 0 of a column:

- at azimuth 0 with ``pixK_first`` high, or at any other azimuth with it low, the beat is taken
  as expected;
- at another azimuth with ``pixK_first`` high, the partition resynchronizes: the beat starts a
  new revolution at azimuth 0, and the history is invalid as after a reset;
- at azimuth 0 with ``pixK_first`` low, the beat is dropped, and beats are dropped until one
  with ``pixK_first`` high, which starts, at azimuth 0 and with the history invalid, the
  revolution that the partition was about to start.

``pixK_first`` on beats 1 to 3 is ignored. A dropped beat is accepted at the handshake but
produces nothing.

Motion words
============

``motion_data`` holds one motion word for every 1,024 columns:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [7:0]
     - ``shift``
     - azimuth shift s in eighths of a step, two's complement. Values below -32 are taken as -32
       and values above +32 as +32.
   * - [23:8]
     - ``distance``
     - d, two's complement, scales the cosine table into the per-column range offset
   * - [31:24]
     -
     - ignored

Each partition counts the columns that it codes, from column 0, which the first ``pixK_first``
after a core reset or a BIST run starts. Dropped beats are not counted. The n-th word accepted
after that event (n = 0, 1, ...) applies to columns 1,024(n+1) to 1,024(n+1) + 1,023 of every
partition, and columns 0 to 1,023 need no word. While ``pixK_first`` marks only azimuth 0 and
no beat is dropped, these columns are revolution n+1. The block holds at most two words.
``motion_ready`` is low while it holds two. A word is released when every partition has taken
beat 0 of the last column of the word, 1,024(n+1) + 1,023, and ``motion_ready`` then rises
within 24 cycles unless BIST is requested. A partition that reaches column 1,024r, with
r >= 1, stops taking beats until the word for it is held. When that word is taken while the
partition waits, its ``pixK_ready`` is high again at most 12 cycles after the cycle of the
transfer on ``motion_``, unless coded words back up from ``coded_ready`` or BIST is requested.
The 12 cycles hold with all four partitions waiting for the same word.

With ``zero_motion`` set in the top's ``CTRL`` register, every column uses s = 0 and d = 0,
``motion_ready`` is high, and words are accepted and dropped. Change ``zero_motion`` only
before any partition has taken beat 0 of column 1,023 after a core reset or BIST run. Setting
it drops the words held, and words taken while it is set are not counted, so the first word
taken after it is cleared applies to columns 1,024 to 2,047.

Note that the source must restart its count with the event. A core reset or BIST run that the
source does not see shifts every later word by the number of words that were held. This is an
open item of the design review.

Resynchronization
-----------------

A resynchronization (see `Framing`_) restarts the azimuth count of its partition alone and
leaves the column count as it is. The partition therefore goes on using the word of the
columns that it is in, and its word changes at column 1,024r whatever its azimuth, so one of
its revolutions can use two words. For example, a partition that resynchronizes at column 300
uses no word up to column 1,023 and word 0 from column 1,024 to 2,047, as the other partitions
do. Its temporal predictor stays off for 1,028 columns after the resynchronization (see
`Predictions`_).

Since every partition takes the word of the same column numbers, and the fixed packet order
keeps the partitions within a few columns of each other, the two words that the block holds
serve every partition, whatever ``pixK_first`` marks arrive.

Coded stream
============

The coded stream is a sequence of column packets. A packet is a header word followed by its
payload words, and ``coded_last`` is high on its last word. Words leave on ``coded_`` in a
fixed order: the packet of partition 0 for its next column, then partition 1, 2, 3, and again
partition 0. A partition whose packet is not ready holds the others back, so the order never
depends on timing.

While ``coded_ready`` is high the block sends one word every cycle, as long as it has words.
The output FIFO holds 512 words, and the merger and packers hold more ahead of it.

Header
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [63:62]
     - ``partition``
     - partition number K
   * - [61:52]
     - ``azimuth``
     - the column's azimuth
   * - [51]
     - ``temporal``
     - 1 when the temporal predictor and the choice bin are in use for this column
   * - [50:46]
     - ``words``
     - words in the packet, header included (2 to 31)
   * - [45:38]
     - ``lane0_bits``
     - bits of lane 0's arithmetic code
   * - [37:30]
     - ``lane1_bits``
     - bits of lane 1
   * - [29:22]
     - ``lane2_bits``
     - bits of lane 2, 0 when LANES = 2
   * - [21:14]
     - ``lane3_bits``
     - bits of lane 3, 0 when LANES = 2
   * - [13:0]
     -
     - zero

Payload
-------

The payload is a bit string, packed into the words after the header from bit 63 down, so that
its first bit is bit 63 of word 1. It holds, in this order and without gaps:

#. the code of lane 0, then lane 1, up to lane LANES-1, each of the length in the header;
#. the raw bits of channels 0 to 15, in channel order;
#. zeros up to the end of the last word.

Coding
======

Each column is coded from its 16 ranges x[c], the previous column of the same revolution, the
stored previous revolution, and the motion values of the column.

Predictions
-----------

Spatial. Let above = x[c-1] of the same column when c > 0, and left = x[c] of the previous
column when the azimuth is above 0. The spatial prediction is (above + left) >> 1 when both
exist, above or left when only one exists, and 0 at channel 0 of azimuth 0.

Temporal. For a column at azimuth a with shift s, let pos = (8a + s) mod 8192, i = pos >> 3,
f = pos & 7 and i1 = (i + 1) mod 1024. Let k = i - a, brought into the range -4 to +4 modulo
1024. P0 is the range of channel c in the column taken 1024 - k columns before this one, and P1
the range in the column taken 1023 - k columns before it, so that the two lie 1,019 to 1,028
columns back along the stream, at azimuths i and i1. This is the previous revolution at the
shifted azimuth. At azimuths 0 to 3 with a negative shift it is the column a whole revolution
before, not the one a few columns ago at the end of the current revolution. The interpolated
range is ((8 - f) * P0 + f * P1) >> 3. The offset is o = (d * cos[a]) >> 15, an arithmetic
shift, with cos[a] the signed 16-bit entry a of the cosine table, so o lies between -32,767
and +32,768. The temporal prediction is the interpolated range plus o, limited to 0 and 65535.

Temporal enable. A partition counts the columns that it has coded since the last core reset,
BIST run, resynchronization or dropped azimuth 0. The temporal predictor is used for a column
when that count is 1,028 or more, the top's ``cos_valid`` or ``zero_motion`` is set, and the
partition's ``temporal_off`` is clear. Started at azimuth 0, the count reaches 1,028 at azimuth
4 of revolution 1, the first column whose reads find only written data for any shift.

Residual and choice. A residual is r = (x - p) mod 65536, read as a 16-bit two's complement
number. With the temporal predictor in use, a pixel takes the temporal residual when its
magnitude is smaller than the spatial one's, and the spatial one otherwise (ties go to spatial).
Without it, every pixel is spatial.

Binarization
------------

Each pixel gives up to four context-coded bins, in this order, and then raw bits:

.. list-table::
   :header-rows: 1

   * - bin
     - present
     - value
     - context
   * - choice
     - temporal in use
     - 1 for temporal
     - 0 + last_choice[c]
   * - nonzero
     - always
     - 1 when r is not 0
     - 2 + last_nonzero[c]
   * - sign
     - r not 0
     - 1 when r < 0
     - 4
   * - large
     - r not 0
     - 1 when m >= 16
     - 5 + last_large[c]

Here m = \|r\| - 1, from 0 to 32767. The raw bits of a pixel are none for r = 0, m[3:0] when
large is 0, and otherwise n - 5 in four bits followed by the n - 1 bits of m below its leading
one, where n is the bit length of m (5 to 15). Raw bits go most significant first.

The history bits of channel c are taken from its pixel in the previous column of the same
revolution: last_choice is its choice (0 for spatial), last_nonzero its nonzero bin, and
last_large is 1 when its r was not 0 and m >= 16. They are 0 at azimuth 0.

Context model
-------------

Each channel has seven contexts, numbered as in the table. A context holds a most probable
bin value mps and the probability of the other value in units of 1/1024, p. At azimuth 0 of
every revolution, every context is set to mps = 0 and p = 256. After coding bin b:

- if b = mps, p becomes p - (p >> 4);
- otherwise, if p >= 448, mps is inverted and p is unchanged;
- otherwise p becomes p + ((512 - p) >> 3).

Arithmetic coder
----------------

Channel c is coded by lane c mod LANES, and a lane codes its channels in increasing order,
each pixel's bins in the order above. A lane starts each column with range R = 510 and
low L = 0, and counts the bits it has shifted, S = 0. For each bin b with context (mps, p):

#. q = max(1, ((R >> 3) * p) >> 7)
#. if b = mps, R becomes R - q; otherwise L becomes L + R - q and R becomes q;
#. while R < 256, R and L double and S grows by 1.

L is an integer without limit here. At the end of the column the lane's code is
V = (L + 127) >> 7, written in S + 2 bits, most significant first. Its length S + 2 goes into
the header. A decoder that reads those bits followed by seven zeros finds a value in the final
interval [L, L + R) of every step, which is what makes the code decodable.

Throughput bound
----------------

A column of one partition takes 64/LANES cycles. The four packets of an azimuth must fit in
64/LANES words for the coded port to keep up at one word per cycle. That is 32 words at two
lanes, about 28 bits per pixel with the headers, which is more than the 16 raw bits a pixel
needs, so at two lanes only ``coded_ready`` can slow the block. At four lanes the bound is 16
words, about 12 bits per pixelwith the headers. Above the bound, ``pixK_ready`` slows and nothing is lost.

Register ring
=============

The ring carries frames of five bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high, and at least one cycle with it low between frames. The chip's ring
enters the block on the west edge, passes partition 0, partition 1, the top, partition 2 and
partition 3, and leaves on the east edge. Each node delays every byte by exactly one
``ring_clk`` cycle, so a frame leaves five cycles after it enters, with its gaps.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - bit 7 write (1) or read (0), bits [6:4] node (0 to 3 partition K, 4 the top), bits [3:0] zero
   * - 1
     - register address
   * - 2
     - data [15:8]: write data, or on return the read data
   * - 3
     - data [7:0]
   * - 4
     - status: bit 7 ``ack``, bit 6 ``err``, others zero. The sender sends zero.

The node named in byte 0 acts on the frame and sets ``ack``. It sets ``err`` instead, with
``ack`` clear, when the address is not in its map for that access (a read of a write-only
register or a write of a read-only one counts as unmapped), or the register belongs to the core
side while the core is in reset or still busy with the previous core-side write. A write with
``err`` has no effect. A core-side write that starts 12 or more ``ring_clk`` cycles after the
start of the previous one is not refused as busy, unless either frame comes between a BIST
request and the end of its run. A read returns its data in bytes 2 and 3, and a read that gets
``err`` returns 0 there. Other nodes pass the frame unchanged. A frame that comes back with
neither ``ack`` nor ``err`` named no node of this block. A frame shorter than five bytes has no
effect and gets no status byte. Its bytes pass every node unchanged, except that a read frame
of three or four bytes takes the named node's read data in bytes 2 and 3, as a full read would.

A frame longer than five bytes acts as a frame of its first five bytes. The node named in
byte 0 acts on them and answers in byte 4 as above. Every later byte passes every node
unchanged and is never taken as the start of a frame, so the frame comes back with all its
bytes. A new frame starts only after a cycle with ``ring_in_valid`` low, and the next frame is
served as usual.

Top registers (node 4)
----------------------

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - side
     - meaning
   * - 0x00
     - ``ID``
     - R
     - ring
     - 0x4C46
   * - 0x01
     - ``CTRL``
     - RW
     - ring
     - bit 0 ``zero_motion``, other bits read 0; reset 0
   * - 0x02
     - ``STATUS``
     - R
     - ring
     - bit 0 ``cos_valid``, bit 1 core in reset, bit 2 BIST running, bits [5:4] motion words held (0 to 2)
   * - 0x03
     - ``COS_ADDR``
     - W
     - core
     - bits [9:0], the cosine table address for the next ``COS_DATA`` write, other bits
       ignored; 0 after a core reset, kept through a BIST run
   * - 0x04
     - ``COS_DATA``
     - W
     - core
     - writes cos[``COS_ADDR``] and increments ``COS_ADDR`` (modulo 1024)
   * - 0x05
     - ``COS_VALID``
     - W
     - core
     - bit 0 = 1 sets ``cos_valid``, bit 0 = 0 clears it

``cos_valid`` is cleared by a core reset and at the end of every BIST run, since BIST
overwrites the table. A write to ``COS_DATA`` while the motion unit reads the table is
delayed by the block, never lost. The table entry read for a column is then the old or the new
value, so load the table before setting ``cos_valid``.

Partition registers (node K)
----------------------------

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - side
     - meaning
   * - 0x00
     - ``ID``
     - R
     - ring
     - 0x5000 + K
   * - 0x01
     - ``CTRL``
     - RW
     - ring
     - bit 0 ``temporal_off``, other bits read 0; reset 0
   * - 0x02
     - ``STATUS``
     - R
     - ring
     - bit 0 temporal predictor in use for the column in progress, bit 1 core in reset,
       bit 2 waiting for ``pixK_first``. Between columns bit 0 shows the last or the next
       column. While the partition waits for ``pixK_first``, bit 0 reads 0 after the first
       cycle of the wait in which ``pixK_ready`` is high.

Ring-side bits that the core reads, and status bits that the ring reads, pass through two-flop
synchronizers and are one to three cycles of the receiving clock old. A ``CTRL`` write takes
effect from some column after the write. The header's ``temporal`` bit always says what was
used.

JTAG
====

The TAP follows IEEE 1149.1 with a four-bit instruction register. Test-Logic-Reset, entered by
``jtag_trst_n`` or five TCK cycles with ``jtag_tms`` high, selects ``IDCODE``. The instruction
and the BIST request are updated on the falling edge of TCK in Update-IR and Update-DR, and
the TAP keeps its state for as long as TCK is stopped low.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x14C46001: version 1, part 0x4C46, manufacturer field 0x000 until chip integration assigns one
   * - ``MBIST_START``
     - 1000
     - 1 bit. Update-DR with a 1 requests a BIST run, on the falling edge of TCK.
   * - ``MBIST_STATUS``
     - 1001
     - 21 bits, captured in Capture-DR: bit 20 running, bit 19 done, bits [18:0] fail
   * - ``BYPASS``
     - 1111, and every unlisted code
     - 1 bit, captures 0

The fail bits are, from bit 0: partition K bank j at bit 4K + j, then ``u_cosine`` at bit 16,
``u_fifo_low`` at bit 17 and ``u_fifo_high`` at bit 18. The status is cleared by
``jtag_trst_n`` and by the next request. ``running`` is set when the test starts, after the
block has drained, and is cleared when every SRAM has been tested. ``done`` is set one core
cycle later. Between the request and the start of the test, both read 0. Capture-IR loads 0001.

Memory BIST
===========

A request closes every ``pixK_ready`` and ``motion_ready`` and waits until the block is idle.
Within six core cycles of the falling edge of TCK in Update-DR, every ``pixK_ready`` and
``motion_ready`` is low, whatever beat of a column the partition is at, and stays low until the
run ends. A column that a partition has taken whole is still coded. A column of which it has
taken only some beats is cut: its packet is never made, and what the partition holds of it is
dropped. The partitions need not be at the same azimuth when the request comes. The merger
sends packets in the fixed order up to the first packet that a partition will never make,
because the column was cut or never begun, and drops every later packet whole. The output
buffer drains through ``coded_ready``, so the stream ends on a packet boundary, possibly inside
an azimuth. BIST then tests all 19 SRAMs at core speed.
The test is March C- with solid data backgrounds:

  up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

"up" is the full-period sequence of the address width n: the address starts at 0 and each
next address is {a[0] ^ a[t] ^ (a[n-1:1] == 0), a[n-1:1]}, with t = 3 for 1,024 words and t =
4 for 512 words. This is the full-period LFSR address order of the reference thesis on VLSI
memory test (section 4.2, table 4.1). "down" is the same sequence reversed. The 2P FIFO SRAMs
are tested through their write port and read port.

A run of the idle block has a fixed length, which you can use to place test patterns. The
block is idle when every partition waits for ``pixK_first``, after a core reset or an earlier
run, and the block holds no coded word and no motion word. ``pixK_ready`` is then high in every
other cycle until the request closes it. The last cycle in which ``pixK_ready`` is high before
the run and the first cycle in which it is high again after the run are exactly 10,253 core
cycles apart. Of these, 10,240 are the March C- operations on 1,024 words. The figure does not
depend on where the request lands in the core or TCK cycle, and the testbench's
``bist_traffic`` run checks it for two request phases.

At the end of a run, ``done`` is set, each failing SRAM's fail bit is set, ``cos_valid`` is
cleared, the output buffer is empty, and every partition starts again as after a core reset:
it waits for ``pixK_first``, its history is invalid and the motion word count restarts. The
beats of a cut column that the source offers after the run are dropped with the others before
``pixK_first``.
``motion_ready`` rises again, so a word that was on offer during the run is taken as the first
word after it and applies to revolution 1. Ring registers keep their values.

Resets
======

Each reset is asserted asynchronously and released on its own clock. In test mode the
synchronizers are bypassed, so the reset pins act directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``rst_n``
     - 200 ns (4 ``ring_clk`` cycles)
     - every core-side flop: framing, history count, contexts, motion words, output buffer,
       ``cos_valid``, the BIST state and results, a pending core-side ring write
     - ring registers, the TAP, the SRAM contents (taken as invalid)
   * - ``ring_rst_n``
     - 200 ns (4 ``ring_clk`` cycles)
     - ring registers to their reset values, a frame in flight
     - everything on the core side
   * - ``jtag_trst_n``
     - 160 ns (4 ``jtag_tck`` cycles)
     - the TAP state, instruction, and the BIST status view
     - everything else; a BIST run in progress completes

While ``rst_n`` is low, and for up to three core cycles after it rises, ``pixK_ready``,
``motion_ready`` and ``coded_valid`` are low. The ring nodes answer core-side registers with
``err`` while ``rst_n`` is low and for up to four ``ring_clk`` cycles after it rises, so a
frame that starts after ``rst_n`` rises is answered by the core. The first transfer after a
reset may come in the first cycle that ``ready`` is high.

While ``ring_rst_n`` is low, ``ring_out_valid`` is low and ring input is ignored. A frame
that starts before the fourth rising edge of ``ring_clk`` after ``ring_rst_n`` rises is
ignored whole and is not passed on. A frame that starts on the fourth edge is either served or
ignored whole, so start the first frame on the fifth edge or later. A ring reset alone in the
middle of a frame loses that frame. A core-side write whose status byte has passed the top
node may have taken effect. Write ``COS_ADDR`` again before you repeat a ``COS_DATA`` write.

After ``jtag_trst_n`` rises, hold ``jtag_tms`` high for three ``jtag_tck`` cycles. The TAP
ignores ``jtag_tms`` on the first two rising edges of ``jtag_tck`` after the release, because the
release passes a two-flop synchronizer, and follows it from the third edge. It therefore stays
in Test-Logic-Reset through the three cycles whatever ``jtag_tms`` is on the first two.

The minimum for ``rst_n`` covers the slower clock: the ring side sees the core reset through a
synchronizer that the reset sets at once, and a pending core-side write is dropped on the ring
side before the core leaves reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - bank read and delayed write of the same bank
     - never in the same cycle, by the fixed slot schedule; a read of an azimuth always returns
       the previous revolution's range
   * - ring write to a partition's ``CTRL`` while the core uses it
     - takes effect at a column boundary; the header's ``temporal`` bit tells which
   * - ``COS_DATA`` write while the motion unit reads the table
     - the write waits for a free cycle and is never lost; a read of that entry gets the old or
       the new value
   * - core-side ring write while the previous one is pending or the core is in reset
     - ``err`` returned, no effect
   * - core-side ring write after a BIST request
     - ``ack`` returned, and the write waits until the run has ended and ``cos_valid`` has been
       cleared, then takes effect; later core-side writes get ``err`` while it waits. A write
       whose frame is on the ring when the request is made may instead take effect before the
       run, which then overwrites the table and clears ``cos_valid``.
   * - motion word against requests
     - a partition at column 1,024r waits for the word of that column; a third word waits on
       ``motion_ready``
   * - packets of the four partitions
     - fixed order 0, 1, 2, 3, never by arrival
   * - BIST request against traffic
     - input and motion words stop at any beat; columns taken whole are coded, a column cut
       inside is never made into a packet, packets drain in the fixed order up to the first one
       that will never be made, and later ones are dropped whole; BIST starts when idle
   * - ``MBIST_START`` during a run
     - ignored. So is a request whose Update-DR comes within six running TCK cycles of the
       previous request's, because the TAP still waits for the previous acknowledge. When
       ``rst_n`` was low after that Update-DR, a request within seven running TCK cycles after
       ``rst_n`` rises may be ignored for the same reason.
   * - ``MBIST_START`` and a core reset
     - The core takes a request three or four core cycles after the falling edge of TCK in
       its Update-DR. A core reset ends the request in every phase, whether TCK runs or is
       stopped, and ``MBIST_STATUS`` then reads 0. A request that the core has not taken
       when the reset comes starts no run. This includes a request whose Update-DR comes
       while ``rst_n`` is low or less than two core cycles after it rises, while one that
       comes three or more core cycles after the rise is taken, except that it may be ignored
       as above. A reset while the block
       drains for a run opens the ports as after any core reset, and no run follows. A reset
       during the test ends the test, and no run follows.

Scan access
===========

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) the block divides ``clk`` by four into
four shift clocks, a core cycle apart. Chains 4K to 4K+3 belong to partition K and shift on
phase K. Chains 16 to 19 belong to the top and shift on phases 0 to 3. ``scan_phase`` gives
the phase whose shift edge comes with the next rising edge of ``clk``. Change ``scan_in[4K+3:4K]``
and ``scan_in[16+K]`` in a cycle in which ``scan_phase`` is not K, and strobe the matching
``scan_out`` bits in the cycle before ``scan_phase`` equals K again. A core reset sets the
phase counter to 0 in every mode, so ``scan_phase`` is known from the reset on. The counter
counts only while ``test_mode`` is 1 and holds its value otherwise.

In scan capture (``test_mode`` = 1, ``scan_en`` = 0) each fall of ``scan_en`` gives every
level two ``clk`` pulses, for launch and capture, two core cycles after the fall.
