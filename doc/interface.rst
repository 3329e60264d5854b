==========================================
Temporal noise reducer ports and registers
==========================================

The block takes a pixel stream and a vector stream on its west edge and sends
the filtered pixels out on its east edge. It reads the previous output frame
through the frame-store port on the north edge and is programmed through the
register port on the south edge. Everything but the register port runs on
``clk``. This document gives what is seen at those ports and registers. The
arithmetic that turns inputs into outputs is in *Temporal noise reducer
specification*, section Arithmetic, cited below as "the specification".

The wide-search derivative (``tnr_wide``) has revision B's ports, registers and
timing with a wider horizontal vector range, ±52 pixels against B's ±20. Where
it differs, the sections below say so.

Revision C has revision B's ports, registers and function. It differs from B in
its ``ID`` and in the reset of the register port, where ``rst_n`` also resets
the port's ``cfg_clk`` side (section Resets). Everything else said of revision
B holds for C as well.


Ports
=====

Every output comes from a register and every link input lands in a register.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 8 10 49

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     - south
     -
     - main clock, 143 MHz (7.0 ns)
   * - ``rst_n``
     - in
     - 1
     - south
     -
     - reset of the ``clk`` domain, active low, and in revision C also of the
       ``cfg_clk`` side of the register port
   * - ``cfg_clk``
     - in
     - 1
     - south
     -
     - register port clock, 27 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - south
     -
     - reset of the ``cfg_clk`` side of the register port, active low
   * - ``vid_in_valid``
     - in
     - 1
     - west
     - ``clk``
     - a pixel is offered
   * - ``vid_in_ready``
     - out
     - 1
     - west
     - ``clk``
     - the block takes a pixel in this cycle
   * - ``vid_in_first``
     - in
     - 1
     - west
     - ``clk``
     - the pixel is pixel 0 of a frame
   * - ``vid_in_data``
     - in
     - 20
     - west
     - ``clk``
     - [9:0] luma, [19:10] chroma
   * - ``mv_in_valid``
     - in
     - 1
     - west
     - ``clk``
     - a vector is offered
   * - ``mv_in_ready``
     - out
     - 1
     - west
     - ``clk``
     - the block takes a vector in this cycle
   * - ``mv_in_first``
     - in
     - 1
     - west
     - ``clk``
     - the vector is vector 0 of a frame
   * - ``mv_in_data``
     - in
     - 18
     - west
     - ``clk``
     - {y[7:0], x[9:0]}, signed quarter pixels
   * - ``vid_out_valid``
     - out
     - 1
     - east
     - ``clk``
     - a pixel is offered
   * - ``vid_out_ready``
     - in
     - 1
     - east
     - ``clk``
     - the receiver takes a pixel in this cycle
   * - ``vid_out_first``
     - out
     - 1
     - east
     - ``clk``
     - the pixel is pixel 0 of an output frame
   * - ``vid_out_parity``
     - out
     - 1
     - east
     - ``clk``
     - n & 1 on each pixel of output frame n, the buffer that the writer
       must store it in
   * - ``vid_out_data``
     - out
     - 20
     - east
     - ``clk``
     - [9:0] luma, [19:10] chroma
   * - ``fs_req_valid``
     - out
     - 1
     - north
     - ``clk``
     - a read request is offered
   * - ``fs_req_ready``
     - in
     - 1
     - north
     - ``clk``
     - the store takes the request in this cycle
   * - ``fs_req_addr``
     - out
     - 21
     - north
     - ``clk``
     - {parity, line[10:0], beat[8:0]}
   * - ``fs_rsp_valid``
     - in
     - 1
     - north
     - ``clk``
     - a response beat, with no ready
   * - ``fs_rsp_data``
     - in
     - 80
     - north
     - ``clk``
     - four pixels, pixel k at [20k+19:20k]
   * - ``reg_req``
     - in
     - 1
     - south
     - ``cfg_clk``
     - a register access is requested
   * - ``reg_write``
     - in
     - 1
     - south
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - south
     - ``cfg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - south
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - south
     - ``cfg_clk``
     - one-cycle pulse that ends a transfer
   * - ``reg_rdata``
     - out
     - 16
     - south
     - ``cfg_clk``
     - read data, valid in the acknowledge cycle and held until the next one
   * - ``test_mode``
     - in
     - 1
     - south
     -
     - 0 in functional use, 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - 0 in functional use, 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 9
     - south
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - south
     -
     - scan chain outputs, 0 until the chains are stitched in the layout

The supplies ``VDD`` and ``VSS`` are pins on TopMetal1 and do not appear in the
RTL. The timing of each interface at its pins is given in the specification,
section Timing budgets.


Picture format and order
========================

A pixel is 20 bits, luma in [9:0] and chroma in [19:10], both unsigned. The
chroma is 4:2:2: a pixel at even x carries the Cb of pair x/2 and the next pixel
carries the Cr of the same pair. The frame-store beats use the same pixel
format.

The width W is a multiple of 8 from 64 to 1920 and the height H a multiple of
16 from 32 to 1088, both taken from the registers when a frame starts (section
Registers). A 1080p picture is sent as 1920 x 1088. A frame has N = W x H
pixels, in stripes of 16 lines, and each stripe in columns of 8 pixels. A column
is sent line by line, 8 pixels a line:

- stripe s = 0 to H/16 - 1, top to bottom
- column c = 0 to W/8 - 1 within the stripe, left to right
- line l = 0 to 15 within the column, top to bottom
- pixel i = 0 to 7 within the line, left to right

The pixel is at x = 8c + i and y = 16s + l, and its position in the frame is
n = ((s x W/8 + c) x 16 + l) x 8 + i. Positions 64b to 64b + 63 form block b,
the 8x8 block of column c with lines 0 to 7 or 8 to 15. A frame has B = N/64
blocks and one vector per block, sent in block order. For example, in a
1920-wide frame the first 128 pixels are x = 0 to 7 on lines 0 to 15, the
129th is (8, 0), and block 1 is x = 0 to 7 on lines 8 to 15.

A vector is x (10 bits) and y (8 bits), signed, in quarter pixels. The block
clamps x to ±80 and y to ±28 and counts the vectors that it clamped. The
wide-search derivative clamps x to ±208 instead, so that a vector reaches 52
pixels to either side.


Links
=====

Transfers
---------

The pixel input, the vector input, the pixel output and the frame-store
requests are valid/ready links on ``clk``. An element is transferred at the
rising edge that ends a cycle in which valid and ready are both high. Once a
sender raises valid it holds valid and the data until the transfer (the block
drops valid only when ``rst_n`` is asserted). A sender must not wait for
ready before raising valid, and ready may be high without valid.

Frames and first flags
----------------------

The source sets ``vid_in_first`` on pixel 0 and ``mv_in_first`` on vector 0 of
each frame. The block counts positions from the frame's sizes, and the flags
matter only after ``rst_n``, when each input link is in discard mode. From the
release of the reset, the link takes and drops each element without its first
flag. The first element with its flag ends discard mode. It is taken at once,
like the dropped ones, and waits inside the block as element 0 of the first
frame until that frame can start. During a frame and between frames the first
flags are ignored, and discard mode does not return until the next ``rst_n``.

The block numbers its frames from 0 after ``rst_n``. Output frame n carries
``vid_out_first`` on its pixel 0 and ``vid_out_parity = n & 1`` on each pixel,
in the order of the input. Frame 0 is passed through, so its output pixels
equal its input pixels.

Frame start
-----------

No frame starts until ``CTRL.enable`` is set. Apart from the first pixel after
``rst_n``, which discard mode takes early, the first pixel of a frame is
accepted only when the previous frame's last pixel has been transferred on
``vid_out``, the noise estimator is ready and the frame's first reference has
been formed. After ``rst_n`` the estimator is ready once it has cleared its 256
histogram words, about 260 cycles after the release. The first reference needs
vector 0 of the frame and the frame's first four columns from the frame store
(eight in the wide-search derivative), which the block starts to fetch only
after the previous frame's last pixel has been transferred on ``vid_out``
(section Frame-store port).

Between frames the estimator scans the histogram while the block fetches those
columns. When ``vid_out_ready`` stays high, the store takes each request at once
and answers within its maximum time, and vector 0 is offered in time, the first
pixel of a frame is accepted within 1,024 cycles of the acceptance of the
previous frame's last pixel.

Vector timing
-------------

Pixel 64b is accepted only after vector b has been accepted, apart from the
first pixel after ``rst_n``, which discard mode takes at once, and no earlier
pixel waits for vector b. The vector link must not wait on the pixel links. A
source offers vector b without waiting for pixel 64b, or any later pixel, to be
accepted, and without waiting for any pixel on ``vid_out``. A late vector holds
the pixel input and costs throughput but nothing else. Likewise the pixel
source must not wait on ``vid_out``, because a pixel reaches ``vid_out`` only
after the nine pixels behind it in its frame have been accepted. In turn the
receiver on ``vid_out`` must take the last pixel of a frame without waiting for
the next frame, which starts only after that transfer.

Latency and throughput
----------------------

The latency is 20 cycles and does not vary. A pixel accepted in cycle a is on
``vid_out`` (``vid_out_valid`` high) from cycle a + 20, when the nine pixels
that follow it in the frame were accepted in cycles a + 1 to a + 9 and
``vid_out_ready`` stayed high. After ``vid_out_ready`` has been low, a pixel
accepted before the input's next cycle without a transfer can leave one cycle
later. A frame's last nine pixels have no followers.
Once the last pixel is in they drain one stage a cycle without input, so they
too leave 20 cycles after acceptance when nothing stalls. A gap in the input
holds only the pixels that still wait for followers. A pixel whose nine
followers have been accepted goes on to ``vid_out`` whatever the input does.

The one exception is the first pixel after ``rst_n``. Discard mode takes it
before its reference exists, and it waits inside the block until its frame
starts, so it can reach ``vid_out`` later than 20 cycles after its acceptance.

When both input links always have data, ``vid_out_ready`` stays high and the
frame store answers within its maximum time, the block accepts at least 0.99
pixels per cycle, counted from the first to the last pixel of each frame. At
1080p60 the input needs 0.88 pixels per cycle.


Frame-store port
================

The block reads the previous output frame through the frame store, which keeps
two frame buffers. The chip's writer stores output frame n in buffer
``vid_out_parity`` (n & 1), at line y and beat x/4, with pixel k of the beat at
bits [20k+19:20k].

A request names ``{parity, line, beat}``. The line is a picture row (0 to H-1),
the beat is x/4 for the four pixels x = 4 x beat to 4 x beat + 3 (0 to W/4-1),
and the parity is the buffer, (n - 1) & 1 for the requests that serve frame n.
The store answers each accepted request with exactly one beat, ``fs_rsp_valid``
high for one cycle with the four pixels on ``fs_rsp_data``. Each of its pixels
must be the last one that was transferred on ``vid_out`` to that buffer, line
and x before the request was accepted. Responses come in request order, with no
ready, in a cycle from the one after the acceptance to 192 cycles after it. The
block issues a request only when it has a prefetch-buffer entry free for the
response, so it can always take a response.

For each column (s, c) of a frame the block requests the rows
``max(0, 16s-8)`` to ``min(H-1, 16s+23)``, beats 2c and 2c+1 of each row, row
by row, and the columns in frame order. The block makes the first request for
frame n + 1 only after the last pixel of frame n has been transferred on
``vid_out``, so every pixel that it asks for has been sent, whatever the frame
size. For frame 0 the requests name buffer 1, which holds no output of this
reset. Frame 0 is passed through and frames 0 and 1 take ``NOISE_MANUAL``'s
level, so what the store returns then changes only frame 0's statistics
(section Statistics).

At full rate a column of 128 pixels needs 64 beats, so the store must deliver
0.5 beats per cycle while the block runs at full rate. While ``rst_n`` holds
the domain in reset, ``fs_req_valid`` is 0 and responses are dropped.

The wide-search derivative makes the same requests in the same order. It holds
more columns ahead of its reads, so its requests can run further ahead of the
pixels that need them, and how far is not specified.


Register port
=============

A transfer runs on ``cfg_clk``. The master raises ``reg_req`` together with
``reg_write``, ``reg_addr`` and (for a write) ``reg_wdata``, and holds all of
them until the cycle in which ``reg_ack`` is 1. ``reg_ack`` is high for one
cycle. For a read, ``reg_rdata`` carries the register's value in that cycle and
keeps it until the next read is acknowledged, since a write leaves it
unchanged, or until a reset of the port's ``cfg_clk`` side. A new transfer may start in the cycle after the acknowledge, so
``reg_req`` high in that cycle is a new request.

Inside the block the request crosses into ``clk`` by a four-phase handshake, the
access is performed there in one ``clk`` cycle, and the acknowledge crosses
back. The time from ``reg_req`` to ``reg_ack`` is not fixed. At the nominal
clock rates, ``reg_ack`` is normally high after the third ``cfg_clk`` edge that
follows the one that samples ``reg_req``, and back-to-back transfers complete
one every seven ``cfg_clk`` cycles, because the request and the acknowledge must
both return to 0 across the synchronizers before the next request is taken. The
phase of the two clocks can add an edge to either figure. The time grows when
the access has to wait. A ``HIST_DATA`` read waits for the noise estimator
(section Requests that meet), and any access waits while ``rst_n`` holds the
``clk`` domain in reset. ``cfg_clk`` may stop between transfers.


Registers
=========

Registers are 16 bits. Unlisted addresses read 0 and ignore writes, bits not
listed read 0, and writes to read-only registers are ignored. The curves take
``CURVE_DEPTH`` = 96 entries each, at 0x40 to 0x9F and 0xA0 to 0xFF.

.. list-table::
   :header-rows: 1
   :widths: 9 17 7 32 10 25

   * - Address
     - Name
     - Access
     - Fields
     - Reset
     - Notes
   * - 0x00
     - ``ID``
     - ro
     - [15:8] block, 0x7A; [7:0] stepping
     - 0x7A01 (A), 0x7A02 (B), 0x7A03 (C), 0x7A12 (wide search)
     - the stepping is set in metal
   * - 0x01
     - ``CTRL``
     - rw
     - [0] enable, [1] bypass, [2] noise_manual
     - 0x0000
     -
   * - 0x02
     - ``STATUS``
     - ro
     - [0] ready, [1] busy, [2] clamp_seen
     - 0x0000
     - [2] clears on read, not in revision A
   * - 0x03
     - ``WIDTH``
     - rw
     - [10:3] of the width
     - 0x0780
     - 1920
   * - 0x04
     - ``HEIGHT``
     - rw
     - [10:4] of the height
     - 0x0440
     - 1088
   * - 0x05
     - ``NOISE_MANUAL``
     - rw
     - [7:0] level
     - 0x0010
     -
   * - 0x06
     - ``NOISE_LEVEL``
     - ro
     - [7:0] level
     - 0x0010
     -
   * - 0x07
     - ``NOISE_EST``
     - ro
     - [7:0] estimate
     - 0x0000
     -
   * - 0x08
     - ``HIST_CTRL``
     - rw
     - [3:0] hist_shift, [15:8] percentile
     - 0x8006
     -
   * - 0x09
     - ``INDEX_SHIFT``
     - rw
     - [3:0] luma shift sy, [7:4] chroma shift sc
     - 0x009A
     -
   * - 0x0A
     - ``STAT_CLAMP``
     - ro
     - [15:0] clamped vectors
     - 0x0000
     -
   * - 0x0B
     - ``STAT_CHROMA_LO``
     - ro
     - [15:0] of the chroma count
     - 0x0000
     -
   * - 0x0C
     - ``STAT_CHROMA_HI``
     - ro
     - [4:0] = bits [20:16] of the chroma count
     - 0x0000
     -
   * - 0x0D
     - ``FRAME_COUNT``
     - ro
     - [15:0] frames completed
     - 0x0000
     - counts modulo 65,536
   * - 0x0E
     - ``HIST_INDEX``
     - rw
     - [7:0] bin
     - 0x0000
     -
   * - 0x0F
     - ``HIST_DATA``
     - ro
     - [15:0] count of bin ``HIST_INDEX``
     - 0x0000
     -
   * - 0x40 + i
     - ``LUMA_CURVE[i]``
     - rw
     - [7:0] factor
     - 0x0000
     - i < 96
   * - 0xA0 + i
     - ``CHROMA_CURVE[i]``
     - rw
     - [7:0] factor
     - 0x0000
     - i < 96

The stepping byte of ``ID`` tells a driver what it talks to. Its low nibble is
the function, 1 for revision A, 2 for revision B and 3 for revision C (B's
function with its own reset of the register port). Bit 4 is 1 where vectors
reach ±52 pixels (the wide-search derivative) and 0 where they reach ±20. Bits
5 to 7 read 0.

``CTRL.enable`` lets the block start frames. Clearing it stops the block after
the frame that it has already started. ``CTRL.bypass`` sets both factors to 0,
so the output equals the input. ``CTRL.noise_manual`` makes each frame use
``NOISE_MANUAL`` as its noise level, which frames 0 and 1 after ``rst_n`` use in
any case.

``STATUS.ready`` is 1 while the noise estimator is ready for a frame to start.
It is 0 during the clear after ``rst_n``, from a frame's last match error until
the scan of its histogram has ended, and for 14 cycles whenever the level in use
changes, after a scan or a write to ``NOISE_MANUAL`` or ``CTRL.noise_manual``,
while the estimator turns the new level into a gain. ``STATUS.busy`` is 1 from
the moment the block starts a frame until its last pixel has been transferred on
``vid_out``. While ``CTRL.enable`` stays set it can read 0 for two cycles
between frames. ``STATUS.clamp_seen`` is set by each clamped vector that the
vector link keeps (vectors dropped in discard mode do not count) and cleared by
a read of ``STATUS``, and reads 0 in revision A.

``WIDTH`` and ``HEIGHT`` read back as written. When the block starts a frame it
uses W = clamp(``WIDTH``, 64, 1920) and H = clamp(``HEIGHT``, 32, 1088), for
example 64 for a written width of 0 and 1920 for 2040.

``HIST_CTRL.hist_shift`` sets the bin of a block, min(255, S >> hist_shift),
where S is the sum of the block's 64 luma errors. ``HIST_CTRL.percentile`` sets
the estimate as the smallest bin i for which bins 0 to i hold more than
percentile/256 of the frame's blocks. Both fields, and the level from
``NOISE_MANUAL``, are taken when a frame's first pixel enters the pipeline
(normally the cycle after its acceptance), so a write applies from the next
frame. The shifts of ``INDEX_SHIFT`` scale the errors into the curve indices.
The exact use of each field is given in the specification, section
Arithmetic.

Statistics
----------

The statistics describe the latest completed frame. A frame is completed at
the edge that moves its last pixel from the blend's output samples into the
output register or its skid entry, which is no later than the edge that puts it
on ``vid_out``. ``STAT_CLAMP``, ``STAT_CHROMA_LO``, ``STAT_CHROMA_HI`` and
``FRAME_COUNT`` change together, only at that edge, and are 0 after ``rst_n``.

Frame 0 after ``rst_n`` is matched against buffer 1, which holds no output of
this reset, so the statistics that come from its match errors depend on what
the store held there. These are ``STAT_CHROMA_LO`` and ``STAT_CHROMA_HI`` after
frame 0, and ``NOISE_EST`` and ``HIST_DATA`` after its scan. The block does not
use them, and a testbench must not check them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Changes
   * - ``STAT_CLAMP``
     - at completion, to the number of clamped vectors among the frame's B
       vectors
   * - ``STAT_CHROMA_LO``, ``_HI``
     - at completion, to the frame's count of pixels with idxC > idxY (21 bits)
   * - ``FRAME_COUNT``
     - at completion, by one
   * - ``NOISE_LEVEL``
     - when a frame's first pixel enters the pipeline, to that frame's level
       (16 after ``rst_n``)
   * - ``NOISE_EST``
     - when a scan ends, to its estimate (0 after ``rst_n``)
   * - ``HIST_DATA``
     - when a scan ends, and when ``HIST_INDEX`` is written. It reads the bin of
       the latest scanned frame, and 0 before the first scan
   * - ``STATUS``
     - in any cycle, as its fields change


Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchronizer, so its domain leaves reset on the second rising edge of its clock
after the input rises. Both clocks must run while either reset is held. The
cycle counts and minimum lengths of this section and of section Register port
are for the rated clocks. The port works at any ratio at which ``clk`` is at
least as fast as ``cfg_clk`` and, in revision C, less than 128 times as fast,
which follows from the synchronizers' cycle counts given below. The testbench
runs the rated clocks only. No port
takes a transfer while the logic behind it is in reset. At power-up both resets
are asserted for at least their minimum lengths. Revision C takes them in any
order. The other revisions and derivatives need the power-up order given in
*Temporal noise reducer integration notes*, because of the fault described
below.

``rst_n`` alone
---------------

``rst_n`` resets the whole ``clk`` domain: the register file and curves to the
values in section Registers, the statistics, the frame count, the pixel and
reference pipelines, the fill and the estimator. The SRAM contents are not
reset. The window and prefetch buffer are not read before they are written,
and the estimator clears the histogram after the release.

While the domain is in reset, ``vid_in_ready``, ``mv_in_ready``,
``vid_out_valid`` and ``fs_req_valid`` are 0 and frame-store responses are
dropped. In A, B and the derivatives the ``cfg_clk`` side of the register port
goes on. A request waits and is performed once the domain is out of reset, on
the freshly reset registers (a write stays, a read returns the reset value). An
access that the ``clk`` side performed just before the reset can still be
acknowledged during it. Revision C resets the ``cfg_clk`` side too (section
Revision C below).

After the release both input links are in discard mode, the estimator clears
its 256 histogram words (``STATUS.ready`` is 0 meanwhile, about 260 cycles),
and ``CTRL`` is 0, so no frame starts until software sets ``CTRL.enable``. The
next output frame is frame 0 and is passed through, and frames 0 and 1 take
``NOISE_MANUAL``'s level.

The minimum length is 256 ``clk`` cycles. A response can come up to 192 cycles
after its request was accepted, so all responses to requests from before the
reset arrive while the reset holds and are dropped, and none arrives after it.

``cfg_rst_n`` alone
-------------------

``cfg_rst_n`` resets the ``cfg_clk`` side of the register port. ``reg_ack`` and
``reg_rdata`` go to 0 and the handshake returns to idle. Nothing in the ``clk``
domain is reset, so the registers, the statistics and the pixel traffic carry
on. While the side is in reset, ``reg_req`` is ignored.

A transfer in flight when the reset is asserted is not acknowledged. Inside
the block its access is either performed in full or not at all, not in part,
because the held address, data, write flag and read data have no functional
reset and change only while the handshake is idle. The master repeats the
transfer after the reset. A repeated write is harmless, but a ``STATUS`` read
in revision B may already have cleared ``clamp_seen``.

A ``HIST_DATA`` read that is still waiting for the histogram when the reset
comes is finished in ``clk`` but never acknowledged. A request raised after the
reset waits until that read has ended and is then performed in the usual way.

The minimum length is 4 ``cfg_clk`` cycles (148 ns). The ``clk`` side sees the
request fall within three ``clk`` cycles and drops its acknowledge, or marks a
waiting ``HIST_DATA`` read as abandoned, so the handshake is idle before the
``cfg_clk`` side leaves reset whenever three ``clk`` cycles are shorter than four
``cfg_clk`` cycles.

Both resets
-----------

With both resets asserted the block ends as after ``rst_n`` with the register
port idle. The two releases may come in either order.

First access after a reset
--------------------------

A request or link element offered in the first cycle after a reset input rises
is taken once the synchronizer has released the domain, under the rules above.
After ``rst_n`` that means discard mode on the links. A ``reg_req`` held from
the first cycle after ``cfg_rst_n`` rises is performed once.

Power-up fault of A, B and the derivatives
------------------------------------------

Revisions A and B and B's four derivatives (the fast grade and the compact,
low-power and wide-search derivatives of the integration notes) have a fault at
power-up. In them ``cfg_rst_n`` alone resets the ``cfg_clk`` side of the
register port, and until it is first asserted the side holds whatever state it
powered up in. That state can be a raised request with a write or a read held.
When ``rst_n`` ends before ``cfg_rst_n`` is first asserted, the request
synchronizer samples such a request on the third ``clk`` edge after ``rst_n``
rises, unless ``cfg_rst_n`` has cleared it by then. The block then performs the
held access on the fifth edge, although no master made it.

The access acts on the freshly reset registers, and it can hit any register,
``CTRL`` included. A write leaves its data in the register after the reset, a
read of ``STATUS`` clears ``clamp_seen``, and a ``HIST_DATA`` read holds up the
next access until the histogram has served it. The chip must therefore follow
the power-up rule of the integration notes with these revisions and
derivatives. The rule asserts ``cfg_rst_n`` before ``rst_n`` is released.

Revision C
----------

In revision C the first stage of the ``cfg_clk`` side's reset synchronizer
loads ``rst_n`` where B loads a constant 1. ``rst_n`` therefore resets the side
too, through both stages: the side enters reset on the second rising
``cfg_clk`` edge after ``rst_n`` falls and leaves it on the second rising edge
after ``rst_n`` rises, so ``reg_ack`` and ``reg_rdata`` change only after a
``cfg_clk`` edge. ``cfg_rst_n`` still asserts the side at once, and alone it
acts as in B. ``rst_n`` acts on the ``clk`` domain as in B.

While the side is in reset through ``rst_n``, ``reg_ack`` and ``reg_rdata`` are
0, the handshake is idle and ``reg_req`` is ignored. In the two ``cfg_clk``
cycles before it enters reset the side goes on, so a transfer whose access the
``clk`` side performed before the reset can still be acknowledged then. A
transfer that has not been acknowledged when the side enters reset is not
acknowledged during the reset. The master holds ``reg_req`` until the
acknowledge, so once the side has left reset it takes the transfer as a new
request. The block performs it once, on the reset registers, and acknowledges it
once.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - In flight when the ``cfg_clk`` side enters reset through ``rst_n``
     - Outcome in revision C
   * - A write
     - The reset undoes the write if the ``clk`` side had already performed
       it. The write performed after the reset is in effect afterwards.
   * - A read
     - The read performed after the reset returns the register's value after
       the reset.
   * - A ``HIST_DATA`` read waiting for the histogram
     - The reset ends the wait. The read performed after the reset waits until
       the estimator has cleared the histogram, and it returns 0.
   * - A transfer acknowledged before the side enters reset
     - Complete. Its access was performed before the reset, and the reset
       undoes it.

The ``cfg_clk`` side leaves reset on the second ``cfg_clk`` edge after ``rst_n``
rises, which at the nominal clock rates is after the ``clk`` domain has left
reset. The order of the two releases is free. The request synchronizer in
``clk`` is held in reset with the ``clk`` domain, so a request that the
``cfg_clk`` side takes first waits and is then performed once.

A ``reg_req`` offered in the first ``cfg_clk`` cycle after ``rst_n`` rises is
taken once the side has left reset, and it is performed once on the reset
registers. After ``cfg_rst_n`` alone the first access is as in B.

The minimum lengths are those given above. The 256 ``clk`` cycles of ``rst_n``
(1.79 us) cover the two ``cfg_clk`` cycles (at most 74 ns) that the side takes
to enter reset, and do so while ``clk`` is less than 128 times as fast as
``cfg_clk``.

At power-up the two resets may come in any order, each held for at least its
minimum length. Every order ends with the register port working, and no access
that no master made is performed after the side has entered reset through the
first ``rst_n``, or leaves any effect. From then on every request that the
``clk`` side sees was made by a master, and the ``clk`` side is itself held in
reset until ``rst_n`` rises. Before it, the ``clk`` side can perform accesses
from its own power-up state. These reach only the register file, the curves,
the statistics, ``STATUS``, the wait of a ``HIST_DATA`` read and the histogram.
``rst_n`` resets all of them, and the estimator clears the histogram after the
release. The port works afterwards because ``rst_n`` resets every state of the
handshake on both sides. A transfer that a master starts after ``cfg_rst_n`` and
before the first ``rst_n`` meets ``rst_n`` as in the table above.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A curve write while the blend reads that entry
     - Each pixel uses the old or the new entry, and once a pixel has used the
       new entry all later pixels do. Pixels that left on ``vid_out`` before
       ``reg_req`` rose used the old entry, and pixels accepted after
       ``reg_ack`` use the new one. Where the switch falls in between is free.
   * - A ``HIST_DATA`` read against the estimator's increments and scan
     - The increments, the clear after ``rst_n`` and the scan have priority and
       the read waits for a free histogram cycle. From a frame's last match
       error until its scan has ended no read is served, so a read that meets a
       scan is performed after it and returns the bin of the frame just scanned.
       Otherwise it returns the bin of the latest scanned frame. The current
       frame's increments go to the other half of each word and do not change
       ``HIST_DATA``.
   * - The fill and the reads on one window address
     - Never in one cycle. The fill starts writing a column only while at most
       four columns are open (started and not yet finished by the reads), so the
       column that it writes is at most four ahead of the column c being read.
       Its slot (the running column count modulo 8) is the one slot that the
       reads of column c, from c-3 to c+3, do not use. A column is read only
       once it is completely written, and the extra reads at the picture edges
       stay in the same slot and row pair. In the wide-search derivative the
       limit is eight open columns, the slot is the count modulo 16, and the
       reads of column c span c-7 to c+7.
   * - A response write and the window writer's read on one prefetch-buffer
       address
     - Never in one cycle. An entry is reserved for a response when the
       request is issued, only after the window writer has read the entry's
       previous beat, and the response comes at least one cycle after the
       request. The writer reads an entry only in a cycle after its response
       was written.
   * - A ``STATUS`` read and a new clamped vector in one cycle (revision B)
     - The set wins. The read returns the old value and ``clamp_seen`` is 1
       afterwards, so the next read returns 1. A clamped vector sets
       ``clamp_seen`` at the ``clk`` edge after the one that transfers it. In
       revision A the bit reads 0.
   * - ``WIDTH`` or ``HEIGHT`` written during a frame
     - Each frame uses one size throughout. A write applies from the first frame
       that the block starts after it. The block starts frame n + 1 in the cycle
       after the last pixel of frame n has been transferred on ``vid_out``, so a
       write near that transfer applies to frame n + 1 or n + 2, and which one
       is free. To change the size at a known frame, follow the procedure of
       *Temporal noise reducer integration notes*, section Starting the block.
   * - ``CTRL.enable`` cleared during a frame
     - The frame that the block has started completes. That is the frame being
       sent, or the next one when the clear comes after the last pixel of the
       frame being sent has been transferred on ``vid_out``. No further frame
       starts. When it is set again the next pixel is taken as pixel 0 of a
       new frame. A vector that the link has already taken for a frame that
       did not start (at most one) stays in the block and is vector 0 of the
       next frame; otherwise the next vector is.
   * - ``CTRL.bypass`` or ``INDEX_SHIFT`` written during a frame
     - The same as a curve write, with the register's value in place of the
       curve entry.
   * - ``NOISE_MANUAL``, ``CTRL.noise_manual`` or ``HIST_CTRL`` written during
       a frame
     - The noise level and the histogram settings of a frame are fixed when
       its first pixel enters the pipeline, so the write applies from the next
       frame whose first pixel enters after it. A write that changes the level
       in use just before a frame starts holds the frame's first pixel while
       the gain is calculated (section Registers).
   * - ``STAT_CHROMA_LO`` and ``STAT_CHROMA_HI`` read across a frame completion
     - The two reads can come from different frames. ``FRAME_COUNT`` changes
       at the same edge, so reading it before and after shows whether the pair
       is whole.
   * - A register access across ``rst_n`` (A, B and the derivatives)
     - The master gets one acknowledge for the transfer. An access performed
       before the reset is undone by it unless it is performed again after it,
       which happens when its acknowledge had not yet crossed back. A write that
       meets the reset may therefore be in effect afterwards or not, and a read
       returns the value from before or after the reset. The held data does not
       mix two transfers.
   * - A register access across ``rst_n`` (revision C)
     - Acknowledged once. A transfer acknowledged before the ``cfg_clk`` side
       enters reset, up to two ``cfg_clk`` cycles after ``rst_n`` falls, is
       complete, and the reset undoes its access. Any other is not
       acknowledged during the reset. With ``reg_req`` held it is performed once
       after the reset, so a write is in effect afterwards and a read returns
       the value after the reset.
   * - A request at the release of ``rst_n`` (revision C)
     - The ``cfg_clk`` side and the ``clk`` domain may leave reset in either
       order. A request that the ``cfg_clk`` side takes first waits for the
       ``clk`` domain, so it is performed once either way.
   * - A request that the ``cfg_clk`` side holds from power-up, at the release
       of ``rst_n``
     - In A, B and the derivatives it is performed on the fifth ``clk`` edge
       unless ``cfg_rst_n`` has cleared it first (section Resets). In revision C
       ``rst_n`` has cleared it, and it is never performed.
   * - A register access across ``cfg_rst_n``
     - Not acknowledged. In ``clk`` it is performed in full or not at all.
   * - A frame-store response during ``rst_n``
     - Dropped. No response to a request from before the reset arrives after
       it.
   * - A first flag during a frame
     - Ignored.

