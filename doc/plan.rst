====================================
Temporal noise reducer specification
====================================

The temporal noise reducer (``tnr``) filters the 1080p60 stream of the
frame-rate converter against the previous filtered frame. For each pixel it
fetches a motion-compensated reference from that frame, measures how well the
two match around the pixel, and mixes them with a recursion factor that falls
as the match gets worse. Still areas are smoothed over many frames and moving
ones are left alone. The previous frame comes back through the frame store, so
the recursion closes outside the block.

The block is hardened in IHP SG13G2 at 143 MHz (7.0 ns). Its size is the
synthesized count at curve depth 96, 19,650 cells and twelve macros (section
Curve indices and blend), against an early estimate of about 30,000. It holds twelve SRAM macros and is built flat as one level, because a metal-only
respin is simpler on one database. Revision A is closed with spare cells in
place and revision B is a metal-only change of A.
What is seen at the ports and registers is specified in *Temporal noise reducer
ports and registers*, which this document cites as "the interface".


Data flow
=========

Pixels enter on the west edge, one a cycle, and leave on the east edge 20
cycles later. The reference path walks the same positions a little ahead of
them. The address generator turns a position and its block's vector into four
bank addresses, the window cache returns a 2x2 neighbourhood of pixel pairs,
and the interpolator makes the luma and chroma reference, which waits in a
16-entry FIFO. The fill keeps the window supplied with the previous frame from
the frame store, through the prefetch buffer.

A pixel is accepted only once its reference is held, and it enters the pixel
path together with that reference. The match error sums its 3x3 luma and 3x1
chroma differences, and the blend scales the errors by the frame's noise gain
into curve indices, looks up the recursion factors and mixes. The noise
estimator histograms the block errors of each frame and sets the next frame's
noise level.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Unit
     - Module
     - Job
   * - input
     - ``tnr_input``
     - pixel and vector links, position counters, vector clamp, the 3x3 input
       neighbourhood
   * - fill
     - ``tnr_fill``
     - frame sequencing and picture size, frame-store requests, the 256 x 80
       prefetch buffer, window writes
   * - window cache
     - ``tnr_wcache``
     - four banks of pixel pairs, an address register and a read-data register
       for each macro
   * - address generator
     - ``tnr_agen``
     - walk of the frame's positions, reference position, clamp, bank addresses
   * - interpolation
     - ``tnr_interp``
     - select of the 2x2 luma and chroma neighbourhoods, bilinear
       interpolation, reference FIFO
   * - match error
     - ``tnr_match``
     - 3x3 luma and 3x1 chroma absolute differences, summed
   * - blend
     - ``tnr_blend``
     - curve indices, luma and chroma curves, mix, output link
   * - noise estimator
     - ``tnr_noise``
     - block error sums, histogram SRAM, scan, noise level and gain
   * - registers
     - ``tnr_regs``
     - register port, its crossing into ``clk``, register file, statistics

The package ``tnr_pkg`` holds the sizes shared by the units (``CURVE_DEPTH``,
``INDEX_BITS``, ``SCAN_CHAINS``, the register addresses and the link widths).


Picture order
=============

Pixels arrive in 8-wide columns of 16-line stripes (interface, section Picture
format and order), and the order suits the window. Moving on by one column
means moving the window by one 8-pixel slot, a stripe turn costs no more than a
column, and the 3x3 neighbourhood of the match error stays inside a 128-pixel
column, so a pixel's right and lower neighbours arrive 1 and 8 cycles after it.
An 8x8 block is 64 consecutive pixels, so one vector is needed every 64 cycles.
A 1080p picture is carried as 1088 lines, 68 stripes of 240 columns.

In what follows, ``W`` and ``H`` are the frame's width and height as the fill
sampled them, ``s``, ``c``, ``l`` and ``i`` are the stripe, column, line and
pixel in the line, ``x = 8c + i`` and ``y = 16s + l``. The position index is
``n = ((s*(W/8) + c)*16 + l)*8 + i`` and the block is ``b = n >> 6``. For
example, at 1920 wide the pixel at (100, 37) has s = 2, l = 5, c = 12, i = 4,
so n = 63,020 and b = 984.


Pipeline
========

The reference path and the pixel path are two pipelines with the FIFO between
them. The reference path has a separate enable and issues one position a cycle
while three things hold: the block's vector is there when a block starts, the
window has the columns that the position reads, and the FIFO has room for
everything in flight. It stops at the last position of a frame and starts the
next frame once the fill has offered it and its first columns are in the
window.

Cycles of the reference path, counted from the cycle in which a position is
issued (each row names the register loaded at the end of that cycle):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - reference position from the block's vector, clamp to the picture
   * - 1
     - bank addresses, one register per macro
   * - 2
     - the macros sample the addresses
   * - 3
     - read data into the registers beside the macros
   * - 4
     - select into the 2x2 luma and chroma neighbourhoods, edge repeat
   * - 5 to 6
     - bilinear interpolation, result into the FIFO

Cycles of the pixel path, counted in the same way from the cycle ``a`` in
which a pixel is accepted on ``vid_in``. The stage of a register is the cycle
in which it is loaded when nothing stalls:

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Stage
     - Part
     - Register loaded
   * - 0
     - input
     - the pixel into the two-entry input buffer, next to its reference in a
       buffer of its own (``tnr_input``)
   * - 1
     - front
     - absolute luma and chroma differences to the reference, the pixel and
       its position flags (``tnr_match``)
   * - 2 to 9
     - front
     - the differences move down a line of 18 stages, and at stage 9 the rows
       above and through the pixel are summed
   * - 10
     - front
     - sum of those two rows, and the pixel waits here to be handed over
   * - 11
     - back
     - row below added, ``errY`` and ``errC``
   * - 12
     - back
     - errors times the frame gain (``tnr_blend``)
   * - 13
     - back
     - shift and limit to the curve indices (``luma_index_q``,
       ``chroma_index_q``)
   * - 14
     - back
     - index comparison (``chroma_above_luma``), lookup index registers
       (``luma_lookup_q``, ``chroma_lookup_q``)
   * - 15
     - back
     - curve lookup, factors (0 in pass-through and bypass)
   * - 16
     - back
     - factor times the magnitude of ``ref - in``
   * - 17
     - back
     - rounded step
   * - 18
     - back
     - output samples
   * - 19
     - back
     - output register, with one skid entry behind it, so the pixel is on
       ``vid_out`` from cycle a + 20

The pixel at stage 9 sees its row above at stages 16 to 18 and its own row at
stages 8 to 10. When it moves to stage 10, the ninth pixel after it has entered
stage 1, so stages 1 to 3 hold the row below and the 3x3 neighbourhood is
complete.

The pixel path is split in two, and each part has its own enable, which gates
the clock of its registers (section Clock gates). The front (stages 1 to 10) advances when the head pixel of the input
buffer moves in with its reference, or while the tail of a frame drains, and
holds when the skid entry behind the output register is full. So a pixel
reaches stage 10 only as the ninth pixel after it enters. The back (stages 11
to 19) advances whenever the output has room and a pixel is in it or waits in
stage 10. Stage 10 hands each pixel to stage 11 exactly once, in the first
cycle in which the back moves. Both enables come from registers.

We split the path because one enable for all of it could not give a constant
latency. Take a pixel p accepted in cycle a whose nine followers came in cycles
a + 1 to a + 9. If the input then pauses, a single enable holds p in the
back stages for as long as the pause lasts. With the split, the pause holds
only pixels p + 1 to p + 9 in the front, and p goes on to the output. The
latency is then one constant, 20 cycles, whenever nothing stalls (interface,
section Latency and throughput). The frame's last nine pixels drain through
the front without input.

Pairing pixel n with reference n means that vector ``b`` is needed before pixel
``64b`` is accepted, and no earlier pixel waits for it. The first pixel of a
frame is held until the previous frame's last pixel has passed stage 18, the
noise estimator is ready and the frame's first reference is held. That reference
exists only after the previous frame's last pixel has been transferred on
``vid_out`` (section Window cache and fill), so a frame always starts on an
empty pipeline. The first pixel after ``rst_n`` is the exception to the latency:
discard mode takes it before its reference exists, so it waits in the input
buffer and can reach ``vid_out`` later than a + 20.


Arithmetic
==========

This section is the reference for the model and the testbench. Every value is
an integer, ``>>>`` is a shift that rounds toward minus infinity, and
``clamp(v, lo, hi)`` limits v to the range.

Vector clamp
------------

The vector link carries ``x_raw`` (10 bits) and ``y_raw`` (8 bits), signed, in
quarter pixels::

    vx = clamp(x_raw, -80, 80)
    vy = clamp(y_raw, -28, 28)
    clamped = (vx != x_raw) or (vy != y_raw)

That is ±20 pixels horizontally and ±7 vertically. The clamped vectors of a
frame are counted for ``STAT_CLAMP``. The wide-search derivative clamps
``x_raw`` to ±208 instead, ±52 pixels (section Wide-search derivative).

Reference
---------

The reference frame R is the previous output frame as the frame store holds it.
``RY(x, y)`` is the luma of R at (x, y) and ``RC(comp, q, y)`` the chroma of pair
q on line y (comp 0 is Cb, 1 is Cr). Each sample is clamped to the picture on
the grid of its component, with ``cx(v) = clamp(v, 0, W-1)``,
``cy(v) = clamp(v, 0, H-1)`` and ``cp(v) = clamp(v, 0, W/2-1)``.

Luma reference of the pixel at (x, y) with its block's vector::

    qx = 4x + vx     ix = qx >>> 2     fx = qx & 3
    qy = 4y + vy     iy = qy >>> 2     fy = qy & 3
    Y00 = RY(cx(ix), cy(iy))      Y01 = RY(cx(ix+1), cy(iy))
    Y10 = RY(cx(ix), cy(iy+1))    Y11 = RY(cx(ix+1), cy(iy+1))
    refY = ((Y00*(4-fx) + Y01*fx)*(4-fy) + (Y10*(4-fx) + Y11*fx)*fy + 8) >> 4

Chroma reference, with comp = x & 1 and the luma's ``iy`` and ``fy`` (4:2:2 has
full vertical chroma resolution)::

    qc = 8*(x >> 1) + vx     q = qc >>> 3     fc = qc & 7
    C00 = RC(comp, cp(q), cy(iy))      C01 = RC(comp, cp(q+1), cy(iy))
    C10 = RC(comp, cp(q), cy(iy+1))    C11 = RC(comp, cp(q+1), cy(iy+1))
    refC = ((C00*(8-fc) + C01*fc)*(4-fy) + (C10*(8-fc) + C11*fc)*fy + 16) >> 5

For example, the pixel at (100, 37) with the vector (-35, 10) has qx = 365,
ix = 91, fx = 1, qy = 158, iy = 39 and fy = 2. Its luma mixes columns 91 and 92
as 3 to 1 and lines 39 and 40 as 1 to 1. It is an even pixel, so its chroma is
Cb, with qc = 365, q = 45 and fc = 5, which mixes pairs 45 and 46 as 3 to 5.

Window reads
------------

The window is read at base pair ``q = (x >> 1) + (vx >>> 3)``. The luma samples
``ix`` and ``ix+1`` always lie in pairs q and q+1 (ix - 2q is 0 to 2), and so do
the chroma samples, so one cycle reads pairs q and q+1 on lines iy and iy+1.
After clamping, the two indices of a dimension are either adjacent, with one in
each bank of that dimension, or equal, when clamped at an edge. In the equal
case the bank of that index's parity reads it, the other bank reads the index
with its lowest bit inverted, and the select stage uses the first for both
samples. The extra read is always inside the picture and inside the same row
pair or pair slot, so no read ever leaves the picture.
The same holds for the wide-search derivative's window of 128 pixels.

Match error
-----------

For the pixel at (x, y) in column c of stripe s, neighbours are clamped to the
column, ``nx(d) = clamp(x+d, 8c, 8c+7)`` and ``ny(d) = clamp(y+d, 16s, 16s+15)``::

    errY = sum over dy, dx in {-1, 0, 1} of
           |inY(nx(dx), ny(dy)) - refY(nx(dx), ny(dy))|      (0 to 9207, 14 bits)
    errC = sum over dx in {-1, 0, 1} of
           |inC(nx(dx), y) - refC(nx(dx), y)|                (0 to 3069, 12 bits)

The reference of a neighbour is the one formed for that neighbour, with the
vector of its block.

Curve indices and blend
-----------------------

With D = ``CURVE_DEPTH`` (96, so 7-bit indices), the frame gain G (13 bits) and
the shifts ``sy`` and ``sc`` from ``INDEX_SHIFT``::

    idxY = min(D-1, (errY*G) >> sy)
    idxC = min(D-1, (errC*G) >> sc)
    kY = LUMA_CURVE[idxY]
    kC = CHROMA_CURVE[idxY]                 revision A
    kC = CHROMA_CURVE[max(idxY, idxC)]      revision B
    outY = clip(inY + ((kY*(refY - inY) + 128) >>> 8), 0, 1023)
    outC = clip(inC + ((kC*(refC - inC) + 128) >>> 8), 0, 1023)

Both factors are 0 while ``CTRL.bypass`` is set and in the first frame after
``rst_n``, which makes the output equal to the input. Revision A forms
``idxC`` only for the statistic ``STAT_CHROMA``, the count of pixels with
``idxC > idxY``.

For example, at noise level 16 the gain is 240. A pixel with errY = 30 and
errC = 90 at the reset shifts (sy = 10, sc = 9) gets idxY = 7 and idxC = 42.
Revision A reads both curves at entry 7, revision B reads the chroma curve at
entry 42, and the pixel counts toward ``STAT_CHROMA``. With kY = 128, inY = 500
and refY = 520 the output is 510, and with inY = 520 and refY = 500 it is also
510, because the shift rounds halves toward minus infinity in both
directions.

Each curve holds ``CURVE_DEPTH`` 8-bit entries in flip-flops, and the depth
moves the block's size more than anything else. It was planned at 64 and is
accepted from 32 to 96. The first synthesis at depth 64 gave 17,755 cells, so
the depth was raised to 96, the deepest accepted, and the synthesis at depth 96
gave 19,661 cells. With the tie cells of the metal-programmable ``ID`` bits
(section Revision B) synthesis reports 19,662 instances, which are 19,650
cells (4,695 of them registers) and the twelve macros, and this is the block's
size.

The figure of about 30,000 cells was an estimate made before the RTL. It is
further off than the curve depth can explain because the window, the prefetch
buffer and the histogram are all in macros, and the pipeline carries pixel
records of 10-bit samples rather than wide words. The difference is not made
up with logic. For a while the design held its pipeline and curve entries by
register enables in place of clock gates, which gave 25,812 cells (commit
6cfd002). That choice rested on a wrong reading of a testbench fault (run
record Testbench in the sign-off's simulator and the clock gates) and has been
undone.

Noise estimator
---------------

The estimator sums ``errY`` over the 64 pixels of each block (S, 20 bits) and
counts the block in bin ``min(255, S >> hist_shift)`` of a 256-bin histogram
held in the single-port SRAM. After the frame's last block it scans the bins.
With B = N/64 blocks in the frame and ``pct`` the percentile from
``HIST_CTRL``, the estimate is the smallest bin i with
``256 * (hist[0] + ... + hist[i]) > B * pct``. At 1080p B is 32,640, and at the
reset percentile of 128 the estimate is the bin of the median block.

A frame's noise level, hist_shift and percentile are fixed when its first
pixel enters the pipeline (stage 1). The level is ``NOISE_MANUAL`` when
``CTRL.noise_manual`` is set and in frames 0 and 1 after ``rst_n``, and
otherwise the estimate from the frame before. Frame 0 is matched against
whatever the store held, so its estimate is not used. The gain is
``G = floor(4096 / (level + 1))``, so level 0 gives 4096 and level 16 gives
240. A serial divider forms it in 13 cycles whenever the level changes.

Each histogram word holds two 16-bit counts, the even frames' in [15:0] and the
odd frames' in [31:16]. Frame n (counted by the estimator from 0 after
``rst_n``) increments half n & 1 by read-modify-write. The scan after frame n
reads half n & 1 and writes each word back with that half kept and the other
cleared, so the next frame starts on zero bins while ``HIST_DATA`` can still
read the bins of frame n. A bin cannot overflow, because a frame has at most
32,640 blocks. After ``rst_n`` the estimator first writes zero to all 256 words
(about 260 cycles), since the macro powers up with unknown contents.


Window cache and fill
=====================

The window holds 32 rows by 64 pixels of the previous frame as 32 rows of 32
pair slots. A pair (the luma of pixels 2q and 2q+1 with their Cb and Cr) is one
40-bit word. Bank (r, p) holds the rows of parity r and the pair slots of parity
p, at address ``{row[4:1], pairslot[4:1]}``. Rows are picture lines modulo 32,
``pairslot = 4*slot + (pair & 3)``, and ``slot`` is a running column count
modulo 8. The running count goes on across stripes and frames and is reset only
by ``rst_n``, so at any width the first slots of a new stripe are the ones that
the old stripe has finished with. Any 2x2 neighbourhood lies in pairs q and q+1
of lines iy and iy+1, which are in four different banks, so each bank is read
once a cycle, including at the wraps from row 31 and slot 31. The wide-search
derivative holds 128 pixels in 16 slots, with the fill's limits widened to
match (section Wide-search derivative).

A column at x = 8c reads pixels 8c-20 to 8c+28 (columns c-3 to c+3, seven
slots) on lines 16s-7 to 16s+23, and the eighth slot takes the fill's writes
for a column ahead. The fill requests, for each column, rows
``max(0, 16s-8)`` to ``min(H-1, 16s+23)`` and the two beats of the column on
each row (interface, section Frame-store port), which is 64 beats for a column
away from the top and bottom stripes. A beat lands in the prefetch buffer, a
circular 256-entry buffer, and the window writer copies beat j of row r of the
column with running count k into banks (r & 1, 0) and (r & 1, 1) at address
``{r[4:1], k[2:0], j}``. The even pair of the beat goes to the p = 0 bank and
the odd pair to the p = 1 bank.

Two counters keep the writes and the reads apart. The count of columns ahead
(0 to 8) rises when a column is completely written and falls when the address
generator reports that the last read of a column has been sampled by the
macros. The count of open columns rises when the writer starts a column and
falls with the same report. The writer starts a new column only while at most
four are open, and the address generator issues a position of column c only
while the count of columns ahead is at least ``1 + min(3, last - c)``, so the
columns up to c+3, or to the stripe's last one, are in. It asks for one column
more in the three cycles in which a finished column is still counted. A stripe
start needs four new columns (256 beats), which is the depth of the prefetch
buffer.

The fill starts a frame when ``CTRL.enable`` is set and the last pixel of the
frame that it started before has been transferred on ``vid_out``, and it
samples ``WIDTH`` and ``HEIGHT`` at that moment. The new frame reads rows of
that frame back from the store, so it must not ask for them before they have
been sent, and the store must answer each request with every pixel transferred
on ``vid_out`` before the request was accepted (interface, section Frame-store
port). An earlier start broke at the smallest size. At 64 x 32 the fill ran
about eight columns ahead of the pixel input, and the first stripe of frame
n + 1 reads rows 16 to 23 of frame n, some of which the block had not yet
sent.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 22 28 20

   * - Role
     - Wrapper
     - Macro
     - Instances
   * - window bank (r, p), pair bits [31:0]
     - ``tnr_sram_2p_256x32``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - ``u_wcache.u_bank{r}{p}_lo``
   * - window bank (r, p), pair bits [39:32] in word bits [7:0]
     - ``tnr_sram_2p_256x16``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - ``u_wcache.u_bank{r}{p}_hi``
   * - prefetch buffer, beat bits [31:0] and [63:32]
     - ``tnr_sram_2p_256x32``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - ``u_fill.u_prefetch_lo``, ``u_fill.u_prefetch_mid``
   * - prefetch buffer, beat bits [79:64]
     - ``tnr_sram_2p_256x16``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - ``u_fill.u_prefetch_hi``
   * - noise histogram
     - ``tnr_sram_1p_256x32``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``u_noise.u_histogram``

That is six two-port 256x32, five two-port 256x16 and one single-port 256x32.
The wide-search derivative's window banks are 512-word macros instead (section
Wide-search derivative).
Each wrapper in ``rtl/mem/`` instantiates its macro as ``u_macro``. In the
two-port wrappers port A writes and port B reads. The wrappers drive the enables
active high, set all bit-mask bits, tie the BIST pins to 0 and tie ``A_DLY``
and ``B_DLY`` to 1.

The pair word and its place in a frame-store beat (pixel k of a beat at bits
[20k+19:20k], luma in the low 10 bits of each pixel):

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Pair bits
     - Content
     - Even pair from beat
     - Odd pair from beat
   * - [9:0]
     - luma of pixel 2q
     - [9:0]
     - [49:40]
   * - [19:10]
     - luma of pixel 2q+1
     - [29:20]
     - [69:60]
   * - [29:20]
     - Cb
     - [19:10]
     - [59:50]
   * - [39:30]
     - Cr
     - [39:30]
     - [79:70]

Read data appears after the clock edge that samples the address, 5.3 ns later
at the slow corner, so each read lands in a register beside its macro and the
logic behind it waits a cycle. The macros have no collision logic, so the
design never reads and writes one address of one macro in the same cycle, and
the RTL asserts this for each two-port macro. How the fill and the reads are
kept apart is given in the interface, section Requests that meet.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 143 MHz (7.0 ns)
     - everything but the front of the register port
   * - ``cfg_clk``
     - 27 MHz (37.037 ns), asynchronous to ``clk``
     - the register port handshake

Each domain has an active-low reset, ``rst_n`` and ``cfg_rst_n``. Each is
asserted asynchronously and released through a two-stage synchronizer
(``tnr_reset_sync``), which passes the reset straight through while
``test_mode`` is high. What each reset does, what the ports show meanwhile and
the minimum lengths are given in the interface, section Resets.

The register file, the curves and the statistics are in ``clk``. A register
access crosses by a four-phase handshake. The ``cfg_clk`` side holds the
address, write data and write flag and raises a request, which a
``tnr_bit_sync`` brings into ``clk``. The access runs there, and the
acknowledge crosses back the same way while the ``clk`` side holds the read
data. The held address, data, write flag and read data have no functional reset
and change only while the handshake is idle, so a reset of either side cannot
change them under the other side's sampling. Each crossing path is bounded by a
maximum delay of one ``clk`` period with its hold check removed.

The modes are functional and scan shift. In shift both clocks run at 25 MHz
(40 ns), ``scan_en`` selects the scan input of every flop and ``test_mode``
bypasses the reset synchronizers.


Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Value
   * - ``clk``, functional
     - 7.0 ns, setup at slow (1.08 V, 125 C), hold at slow and fast
   * - ``cfg_clk``, functional
     - 37.037 ns, asynchronous to ``clk``
   * - both clocks, scan shift
     - 40 ns (25 MHz)
   * - clock uncertainty
     - ``clk`` 0.2 ns setup and 0.05 ns hold, ``cfg_clk`` 1.0 ns
   * - on-chip variation
     - 5% derate, early and late
   * - crossings
     - at most one ``clk`` period (7.0 ns), no hold check

The fast corner is 1.32 V at -40 C for the cells. The kit's fast SRAM view is
characterized at -55 C, and we time the macros with it at that corner because
no other is available.

Port delays are counted from the mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 14 14 24

   * - Interface
     - Side
     - Clock
     - Input delay
     - Output delay
     - Left for the block
   * - pixel and vector input
     - west
     - ``clk``
     - 3.2 ns
     - 3.5 ns
     - 3.6 ns in, 3.3 ns out
   * - pixel output
     - east
     - ``clk``
     - 3.2 ns
     - 3.5 ns
     - 3.6 ns in, 3.3 ns out
   * - frame store
     - north
     - ``clk``
     - 3.8 ns
     - 3.8 ns
     - 3.0 ns each way
   * - register port
     - south
     - ``cfg_clk``
     - 15 ns
     - 15 ns
     - 21.0 ns each way

The last column is the period less the delay and the setup uncertainty. Every
link input lands in a register and every output comes from one, so only a
register's setup or clock-to-output, buffers and the wire to the pin sit in
that time, at least 3.0 ns. The port registers are placed next to their pins
to keep that wire short.

The SRAM read sets the clock. From 6.8 ns (the period less 0.2 ns of
uncertainty) the macro's 5.3 ns access, derated by 5% to 5.57 ns, and the scan
flop's setup of about 0.3 ns at the slow corner leave about 0.9 ns for the wire
to the register and the skew. We therefore take the SRAM clock pins about
0.5 ns ahead of the register leaves, which raises that to about 1.4 ns. The
address and write paths pay for it. They start at a register beside the macro,
and the macro's address setup at the slow corner is below zero, so they have
most of a cycle. The early clock also helps the macros' address hold, which the
Liberty view gives as 0.34 ns at fast and about 0.9 ns (address) to 1.0 ns
(write data) at slow.

The hold before a frame's first pixel is the longer of two tasks that run side
by side after the previous frame's last pixel, and it must end within 1,024
cycles of that pixel's acceptance. The noise scan makes two accesses a bin on
the single-port macro, 512 cycles for 256 bins, and the divider then takes 13
cycles for the gain, so it ends about 540 cycles after the frame's last match
error, which follows the last pixel by 12 cycles. The fill starts the next
frame once the last pixel has been transferred on ``vid_out``, 20 cycles after
its acceptance when the output does not stall. The first four columns of the
top stripe have 24 rows each, 192 beats in all, requested one a cycle when the
store takes them at once, and the last response can come 192 cycles after its
request. With the window writer and the reference path this adds up to about
420 cycles. Both tasks end well within the bound. At 1080p60 a frame lasts
2,380,952 cycles of 7.0 ns for 2,088,960 pixels, a load of 0.88, so the hold
costs 0.04% of the frame. At the goal of 0.99 pixels per cycle within a frame,
the frame, the hold and the drain take 2,111,105 cycles, 88.7% of the frame
time.

The fill needs 64 beats for each column of 128 pixels, so at full rate the
store delivers one beat every two cycles and the window writer uses its banks'
write ports for 64 of each 128 cycles. Stripe s fetches rows 16s - 8 to
16s + 23, clipped to the frame, so each pixel of the previous frame is read
twice, apart from the first and last eight rows, which are read once. A 1080p
frame (1,088 rows) takes 240 columns x 2 beats x (2 x 24 + 66 x 32 rows) =
1,036,800 beats.


Parasitic estimates
-------------------

The sign-off extracts each layout at nominal with the technology LEF's via resistance and
times the slow corner at 1.12 times that capacitance and the fast corner at 0.88 times
it, with resistance unscaled. The platform's RC settings, which the flow takes by
default, are nominal and give each via a tenth of the LEF's resistance (2 ohm on Via1 to
Via4 against 20). ``make correlation`` measured what that did to closure on the seven
layouts of release 1.7. At revision A's worst endpoint the flow's final SPEF read 0.28 ns
more setup slack than the sign-off, and over the six levels timed that way 169 to 352 ps.
The slow corner's capacitance accounts for all of it and more, 0.32 ns on A's worst
path, while the vias move an endpoint by 6 ps on average in either direction. A trial of A with the LEF's vias alone
(run record Via resistance trial of revision A) cut the flow's mean optimism per endpoint
only from 46 to 41 ps.

A new layout therefore takes each corner's RC (``flow/scripts/corner_rc.tcl``). Every
stage's estimates use the platform's layer and wire values with the LEF's vias, and set
them apart for each corner with the sign-off's factors, so that repair sees setup at the
slow corner's capacitance and hold at the fast corner's. The router has no corner in its
extraction, so each corner's final SPEF is the nominal extraction with its units scaled,
which is also how the sign-off builds its own. The extraction takes the router's engine
that reads nearest the sign-off's extractor (tools/README.rst, section Corner RC). At
the fast corner this setting is the sign-off's own rule.

The global route's estimate of a long wire can still be higher than its extraction. On
the fast grade's route 4 the register port input ``reg_addr[1]`` read +0.171 ns of hold
at global routing and +0.034 ns once routed, because its input buffer's wire carried
0.134 pF in the estimate and 0.102 pF in the extraction. A layout with this setting
therefore repairs hold once more on the extracted corner wires after detailed routing
(``flow/scripts/route_repair.tcl``), up to 0.07 ns of slack, 20 ps above the fast
grade's aim of 0.05 ns at sign-off. The nets that this repair routes again are judged by
the final extraction, whose corner timing the flow reports, and by the sign-off.

Every level is built with the corner RC setting, and B and C, which change A's layout in
metal, take A's. In the clean rebuild of commit e217f62 the flow read every level's
worst fast hold within 3.3 ps of the sign-off. The worst setup endpoint of A, B, C and the
compact and low-power derivatives is the register port's read data, which the flow reads
25 to 33 ps pessimistic in A and those two derivatives and 32 ps optimistic in B and C.
The fast grade's and the wide-search derivative's worst setup lie within 3 ps (Status in
detail, section The flow's view of the slow corner).


Floorplan
=========

The window rows set the width of the core. A row holds two banks of one 256x32
and one 256x16 macro each, 2 x (702.83 + 419.95) = 2,245.56 um of macros. With a
channel of at least 120 um at the centre and a gap of 40 um at each end, the
core is about 2.45 mm wide (2,445.56 um before rounding to whole sites). The
north row, three prefetch macros and the histogram macro, is 2,242.25 um of
macros and fits the same width.

The height follows from the starting utilization of 54%, counted as cell and
macro area over core area on the floorplan's netlist with the scan flops in and
the spare clusters that placement will add. The twelve macros cover 0.915 mm2,
and at that width each 10 um of height holds 13,206 um2 of cells and macros at
54%, and the core takes the whole number of rows whose utilization comes
nearest 54%. The floorplan script then shares the rows left between the macro
rows out to the north band and the street by the flop area of their units, and
grows the height, never the width, until each band holds its logic at the
placement density.

The planned 30,000 cells would have given about two to one. The logic came out
smaller (section Curve indices and blend), while the width is fixed by the
window rows, so the core is lower and the aspect ratio is above 2. The first
placement, at depth 64, had a die of 2,467.7 x 1,035.7 um, a ratio of 2.38.
Route 4, with register enables and the bank gaps below, had a die of 2,474.4 x
1,107.5 um. With the clock gates in place of the enables, A's core has 277 rows,
54.1% at the floorplan (floorplan log at commit fbf75ad), and a die of 2,474.4 x
1,069.7 um, a ratio of 2.31.

The two halves of a window bank stand at least 3.36 um apart (3.41 and 3.73 um
after snapping to sites). The macros' n-wells reach their cell edges, and the
kit wants a p-well strip of 3.2 um between the wells of two macros (rules NBL.c,
NBL.d and NW.b1). The core grows by the two gaps, so the centre channel keeps its
120 um.

The macros lie in three rows, each with its pin edge (all pins are on one long
edge) facing the logic that it serves:

- The north row has its pins facing south (R0), with its tops within a row of
  the core's north edge. The three prefetch macros sit from the west and the
  histogram macro at the east end, and the width left over is shared out as
  three channels of about 40 um between them.
- The north band holds the fill, the noise estimator and the register file.
- The middle row has the banks of even rows, (0, 0) west and (0, 1) east, pins
  facing south (R0), with the 16-bit macros toward a centre channel that
  carries the fill's write data.
- The street holds the pixel path from the west pins to the east pins (input,
  address generator, select, interpolation, match error, blend and curves),
  with the bank address and read-data registers along both macro edges.
- The south row has the banks of odd rows, pins facing north (MX), with the
  south pins in a channel at its centre.

The macros close Metal1 to Metal4 over their whole area, so a pin above a macro
could reach the logic only by a detour around it. The frame-store pins
therefore stand over the three channels of the north row, a third over each,
with the request and response handshake in the middle channel between the data
bits.

Every macro has a halo of 40 um, in which no rows are made, so the gaps at the
ends of the core stay free. The two centre channels of the window rows keep
their rows for buffers and crossing wires, under a soft placement blockage. The
north row's channels are narrower than two halos and have no rows. The register
that takes a macro's read data is held to a strip four rows deep along the
macro's pin edge, just outside the halo, because the data arrive 5.3 ns after
the clock at the slow corner. The script finds these registers from the
macro's outputs, through buffers and inverters.

.. list-table::
   :header-rows: 1
   :widths: 12 63 25

   * - Side
     - Ports
     - Pins
   * - west
     - ``vid_in_*``, ``mv_in_*``, on Metal3 over the middle half of the
       street's height
     - 44
   * - east
     - ``vid_out_*``, on Metal3 over the middle half of the street's height
     - 24
   * - north
     - ``fs_*``, on Metal4 over the channels of the north row
     - 104
   * - south
     - on Metal4 in the centre channel: ``clk`` at the centre, ``reg_*``,
       ``cfg_clk`` and ``cfg_rst_n`` to its west, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in`` and ``scan_out`` to its east
     - 67

The clock enters at the south centre. The scripts find macros by query on
their masters and instance names.


Power grid
==========

The standard-cell rows have Metal1 rails. TopMetal1 straps, 2.2 um wide at a
50.4 um pitch, run north-south over the whole block, carry the block's supply pins (``VDD`` and ``VSS``), and reach
the rails through via stacks. The macros block Metal1 to Metal4 and have their
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) as upright Metal4 stripes
across their width, so Metal5 straps run east-west over each macro at a 20 um
pitch, take those pins and join them to the TopMetal1 straps above. Signals
route on Metal2 to Metal5, with Metal1 left to the cells, and over the macros
only Metal5 is free for them, between the straps. TopMetal2 is left to the chip.

The static IR drop is held within 2% of the supply on each rail, counted from
ideal sources at the block's TopMetal1 pins. The strap pitch was cut from
75.6 um to 50.4 um after the flow's estimate read 2.18% on VDD along the Metal1 rails between
straps (run record of route 3). The sign-off reads 0.07% on VDD and 0.06% on
VSS at the workload (whole sign-off run of A with ``--record`` at commit
fbf75ad). This is the block's share only.
The chip's drop from its pads to those pins adds to it, so the chip must keep
the drop of its grid within its budget less 2%. For example, a chip budget of
5% leaves 3% for the chip's grid up to our pins.


Test
====

The RTL has the scan ports (``test_mode``, ``scan_en``, nine ``scan_in`` and
nine ``scan_out``) with the outputs tied to 0, and the flow makes the chains.
The flip-flops are replaced by scan flops after the first floorplan, and the
chains are stitched by location after global placement, in a serpentine over
bands of ten rows. A chain holds flops of one clock domain. The ``clk`` flops,
the spare flops among them, fill chains 0 to 7 with about 600 each, and the 48
``cfg_clk`` flops form the last chain, 8. A chain does not end on the first
stage of a synchronizer. A 600-flop chain shifts in 24 us at 25 MHz.

``test_mode`` only drives the reset bypass. Every clock gate opens while
``scan_en`` is high, so that each scan flop behind a gate shifts (section Clock
gates).


Clock gates
===========

Registers that hold their value for many cycles get their clock through a gate
in place of a hold multiplexer on every bit. The gate is the kit's latch-based
cell with a test enable (``sg13g2_slgcp_1``) behind the wrapper
``tnr_clock_gate``. There are 196 gates in three groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Flops behind each
     - Enable
   * - match stage (``tnr_match``)
     - 3
     - 434 and 180 (front), 72 (back)
     - front enable (two gates), back enable
   * - blend pipeline (``tnr_blend``)
     - 1
     - 405
     - back enable
   * - curve entries (``tnr_blend``)
     - 192
     - 8
     - write of that entry

Behind the blend gate are the records and data of stages 12 to 18 with their
valid bits. Behind the match gates are stages 1 to 10 (front) and stage 11
(back). The registers that decide when a stage loads stay on the free clock:
the output register and its skid entry, the flag that stage 10 has handed its
pixel on, the frame settings, the chroma statistic and the frame counter. Each
of them loads on a condition of its own, which no group enable expresses.

The grouping follows power and the clock tree. The pipeline groups switch with
the pixel rate, which is 88% of the clock at 1080p60 and lower in the blanking,
so a gate per group saves the multiplexers and little clock power. The 1,536
curve flops change only on register writes, a few hundred per frame at most,
so behind their gates they take almost no clock power. One gate per entry has
eight flops behind it, which is exactly one leaf cluster at the kit's fanout
limit of eight, so the gate takes the place of a leaf buffer of the tree rather
than adding a level. The front enable drives two gates, one for the pixel
records and one for the luma difference line, so that the tree below each gate
stays near the size of the other pipeline groups.

The enable of each gate is timed by the gating checks of the sign-off's timing
(setup and hold of the enable at the gate's latch). The test enable of every
gate is ``scan_en``, so in shift mode every scan flop behind a gate gets the
clock. The gates also open while their domain's reset is asserted, so that a
register with an asynchronous reset behind a gate takes its reset value in a
simulation in which the reset arrives without an edge. The spare flops and the
memories have no gate.


Spare cells
===========

About 3% of the instances are spares, in clusters on a grid over the
standard-cell rows with neighbouring clusters at most 100 um apart. A spare is a
gate or flop that a metal-only change can use. A cluster holds six: a scan flop,
a mux2, a nand2, an inv, an o21ai and either a nor2 or an a21oi, the last two
in turn, so that each change of revision B finds what it needs nearby. Two tie
cells hold its inputs low, one for the flop and the mux2 and one for the gates
(a gate that would load it beyond eight pins takes the first), which keeps each
tied net within the fanout limit of eight. The tie cells are instances but not
spares. With w clusters among n other cells the share is 6w / (n + 8w), so the
wanted number of clusters is solved from 3% of that.

The grid is laid band by band, so that no band of rows can fall between two of
its lines. Abutting rows with the same spans form a band: the street between
two macro rows, the band along the core's north edge, or a channel between two
macros. Each span of a band is a rectangle. Every point of the rows must lie
within 90 um of a spare flop, and neighbouring clusters stand at most 90 um
apart, which leaves a tenth of the 100 um for setting each cluster on a row and
on the row's sites. The largest rectangles come first. A rectangle that still
has rows out of reach gets lines and columns centred on it, as few as keep its
rows in reach, and a channel too narrow for two columns gets lines at most a
pitch apart, so that its clusters have neighbours within the pitch. A stretch of
row that is still out of reach, as at a row's end, gets a cluster at its middle.
Pitches from 90 um down in steps of 2.5% are tried across and up the rows, and
the pair whose count comes nearest the wanted one is kept. The cells of a
cluster are set on their row's sites and held there, so that legalization moves
the logic around them rather than the cluster. For example, A's street is
393 um tall and takes four lines of 27 clusters about 90 um apart, 60 and 64 um
from its edges. Its north band of 76 um takes one line, and its south and centre
channels take two and three clusters.

In A's outline the bands need more clusters than 3% asks for (140 against 127),
because the thin north band takes a whole line and the channels take five, so
A gets 140 at the 90 um limit (spare step log at commit fbf75ad). The floorplan sizes the core for the wanted count,
and the extra clusters take about 0.15% of the rows. The floorplan check holds
the share of spare gates and flops within a tenth of 3% (2.7 to 3.3%) of the
placed instances, each cluster's nearest neighbour within 100 um, and every
placed cell within 100 um of a spare flop (measured between the cells' origins
in the placed DEF). The spare flops are clocked by ``clk``, reset by ``rst_n``
and stitched into the chains.

The table gives the spares of the layouts at commit fbf75ad. The share after
placement is the floorplan check's. The share at sign-off is taken of the placed
cells of the whole sign-off run with ``--record``, which include the buffers of
the clock tree and of the repairs after it. B and C have A's spares, and B uses
twelve of them.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters, grid
     - Spare gates and flops
     - Share after placement
     - Share at sign-off
   * - A
     - 140, 90.0 x 90.0 um
     - 840
     - 3.22% of 26,119
     - 3.00% of 27,959
   * - fast grade
     - 140, 90.0 x 90.0 um
     - 840
     - 3.24% of 25,937
     - 2.97% of 28,244
   * - compact derivative
     - 128, 81.0 x 90.0 um
     - 768
     - 2.95% of 26,048
     - 2.72% of 28,235
   * - low-power derivative
     - 140, 90.0 x 90.0 um
     - 840
     - 3.17% of 26,482
     - 2.87% of 29,245
   * - wide-search derivative
     - 141, 90.0 x 90.0 um
     - 846
     - 3.19% of 26,534
     - 2.97% of 28,524


Revision B
==========

Revision B makes three changes to A, each in at most 30 spare gates. No instance
is added, moved or resized, the clock tree stays as it is, and every layer
below Metal1 stays as in A. B is equivalent to A's RTL with B's patch applied
(``eco/revision_b.patch``) and is held to A's targets. A's RTL and layout
scripts stay as they are, so that ``make`` rebuilds A's database, and B is a
script on that database (``flow/scripts/eco_revision_b.tcl``). It wires the
spares, removes the wires of every net that gained or lost a pin, and lets the
global and detailed router route those nets again.

The first change reads the chroma curve at the larger of the two indices. A
computes ``luma_index_q`` and ``chroma_index_q`` at stage 13, and the
comparator net ``chroma_above_luma`` (``chroma_index_q > luma_index_q``)
feeds the ``STAT_CHROMA`` count. At stage 14 A loads both ``luma_lookup_q`` and
``chroma_lookup_q`` from ``luma_index_q``, behind the blend pipeline's clock
gate, so the D input of each chroma lookup bit takes the luma index bit with no
gate in between. B puts a spare mux2 in front of each of these D inputs that
selects ``chroma_index_q`` when ``chroma_above_luma`` is high. The change stays
in the logic between stages 13 and 14, which holds only the comparator and
the multiplexer, and the lookup itself is untouched. This is why A keeps the
two lookup registers apart in synthesis although they hold equal values.

The comparator output also drives the ``STAT_CHROMA`` counter, whose path is
among the longest in the block. Hung directly on the seven mux selects, that
net missed setup by 0.74 ns at the slow corner in the first trial of the change
(revision B trials in the run records), so the selects hang on a spare inverter
beside the comparator and the mux inputs are swapped. Change one takes eight
spare gates: seven mux2 and one inverter. Each spare is the free one with the
least wire to the cells that it joins. (With register enables in place of the
clock gates, the luma index reached the lookup registers through enable gates
that synthesis partly shared, and the change took 11 gates.)

The second change adds the sticky bit ``STATUS.clamp_seen``. It is a spare flop
that ``clamp_strobe`` (a clamped vector kept by the vector link) sets and
``status_read`` (a read of ``STATUS`` performed) clears, with the set winning:
``clamp_seen <= clamp_strobe | (clamp_seen & !status_read)``. An o21ai forms
this from the flop's inverted output, the read strobe and the inverted clamp
strobe. A forms bit 2 of the read data as 0 while ``STATUS`` is addressed, so B
puts a spare mux2 ahead of the read data register's bit 2 that takes the flag
whenever ``status_read`` is high. Change two takes one spare flop, which keeps
its clock leaf, reset and place on its scan chain, and three spare gates (an
o21ai, an inverter and a mux2).

The third change sets the stepping in ``ID``. Bits [7:0] of ``ID`` each come
from a wrapper (``tnr_metal_bit``) that holds one tie-high and one tie-low cell,
and the bit is joined to one of them. A joins bit 0 to its tie-high cell and
bits 1 to 7 to their tie-low cells, which reads 0x01. B moves the load of bit 0
to its tie-low cell and the load of bit 1 to its tie-high cell, which reads
0x02. Only these joins move, in metal: the change takes no spare gate, and the
four nets concerned are routed again. Synthesis keeps all sixteen tie cells and
their nets, and the read multiplexer reads the tie net, never a constant. The
layout holds them from the floorplan on, so that the flow's tie fanout repair
neither copies the used cell to its load nor removes the unused one.

A keeps the nets and registers that B taps by name: ``luma_index_q``,
``chroma_index_q``, ``chroma_above_luma``, ``luma_lookup_q``,
``chroma_lookup_q``, ``clamp_strobe``, ``status_read``, ``status_selected``
and ``read_bit2_rest``. Synthesis keeps them, and the layout holds the nets
from the floorplan on, because the floorplan's removal of dead logic would
otherwise take ``clamp_strobe`` and ``status_read``, which have no load in A,
and timing repair would rename the comparator output.

B's own checks compare the two GDS files on every layer below Metal1, cell by
cell and instance by instance (``make compare-layers``), and compare the two
netlists for the spare cells in use, the gates per change and the flop's clock,
reset and scan pins (``make revision-b-spares``), which also writes the
spare-cell map of every spare with its place and its use in B. A scan shift
runs through B's chains as through A's.


Revision C
==========

Revision C is a metal-only respin of revision B that removes a power-up fault
of the register port. Its function is B's in every other respect, and ``ID``
reads 0x7A03. It is built on B's routed database, under the rules that B was
built under: no instance is added, moved or resized, the clock tree stays as it
is, TopMetal1 and TopMetal2 are not touched, and every layer below Metal1 stays
as in B, and so as in A. C is held to A's targets. B's sources, scripts and
database stay as they are, so ``make`` rebuilds B, and C is a script on B's
database (``flow/scripts/eco_revision_c.tcl``) with its RTL change as a patch
applied after B's (``eco/revision_c.patch``). The testbench and the reference
model take C as a setting (``+revision_c``).

Cause
-----

The ``cfg_clk`` side of the register port (``cfg_request_q``,
``cfg_release_q``, the held write flag, address and data, ``reg_ack``,
``reg_rdata`` and the acknowledge synchronizer) is reset by ``cfg_rst_n`` alone.
Until ``cfg_rst_n`` is first asserted it holds whatever state it powered up in,
which can be a raised request with a held write or read. The ``clk`` side
leaves reset on the second ``clk`` edge after ``rst_n`` rises, the request
synchronizer samples the request on the third and fourth, and the access is
performed on the fifth. So when ``rst_n`` ends before ``cfg_rst_n`` is first
asserted, the block performs an access that no master made, on the registers
that ``rst_n`` has just reset. The interface allowed this order, since both
resets could come in any order at power-up. The random start found it at the
order ``random_request``, seed 42, where the side powers up holding a write of
0x99BE to ``LUMA_CURVE[62]``, and the curve entry reads 0x00BE afterwards. Any
register can be hit the same way, ``CTRL`` among them, and a read of ``STATUS``
clears ``clamp_seen``.

A, B and the four derivatives keep the fault. For them the integration notes
give the chip a power-up rule: ``cfg_rst_n`` is asserted before ``rst_n`` is
released. ``cfg_rst_n`` clears the request asynchronously, through the
synchronizer's clear, four delay cells, the bypass mux and ``cfg_request_q``,
in 3.34 to 4.40 ns at the slow corner depending on the level (``make
request-clear`` in the clean rebuild of commit e217f62). The first edge that can
sample the request is the third ``clk`` edge after ``rst_n`` rises, so the rule
keeps two ``clk`` periods less that path and the setup time (about 0.35 ns), at
least 9.2 ns at 143 MHz and 7.7 ns in the fast grade.

Change
------

``rst_n`` also resets the ``cfg_clk`` side, through the side's own reset
synchronizer (``u_cfg_reset_sync``). The synchronizer's first stage loads a
constant 1 in B, from a tie-high net. In C it loads ``rst_n`` instead, so
``rst_n`` asserts the side on the second ``cfg_clk`` edge after it falls and
releases it on the second edge after it rises, while ``cfg_rst_n`` still
asserts the side asynchronously on the stages' reset pins as in B. Once
``rst_n`` has been held for two ``cfg_clk`` cycles, the side has been reset, so
a request that the ``clk`` side sees after ``rst_n`` was made by a master. The
minimum length of ``rst_n``, 256 ``clk`` cycles (1.79 us), is far longer than
the two ``cfg_clk`` cycles (at most 74 ns) that this takes. ``cfg_clk`` must run
while ``rst_n`` is held, as ``clk`` must.

The first version of this change took the AND of the two resets ahead of the
synchronizer in one spare mux2, which asserted the side at any moment of a
``cfg_clk`` cycle. The reading of this section (DR-66) showed that ``rst_n``
then cleared ``reg_ack`` and ``reg_rdata`` at arbitrary times against
``cfg_clk``, 6.3 to 7.2 ns after the pin, so a master could sample an
acknowledge with read data partly cleared. With the reset taken through both
stages, ``rst_n`` changes the port's outputs only after a ``cfg_clk`` edge, like
any other register output of the side.

The change is one pin in metal: the D input of the first stage moves from its
tie-high net, which it shares with seven reset pins of the blend unit, to a
copy of ``rst_n``. The copy is the buffered ``rst_n`` net nearest the first
stage that can take one more load under the fanout limit of eight, found by
query from the buffers that feed the ``clk`` side's synchronizer. In C's
layout at commit fbf75ad both synchronizers sit within about 45 um of each
other, about 235 um above the reset pins on the south edge. The tie-high net
keeps its other loads.

``ID``'s stepping moves from 0x02 to 0x03 by moving the load of bit 0 from its
tie-low cell back to its tie-high cell. Bit 1 stays on its tie-high cell.

C takes no spare gate and no spare flop, against the limit of 30 gates, and
moves two pins. B's twelve spares stay as B uses them.

Cases
-----

In the table, "phantom access" means an access that the ``clk`` side performs
on a request from the ``cfg_clk`` side's power-up state. The eight orders are
the six interleavings of the two assertions and two releases, and the two ways
of releasing both resets after asserting them together. Each reset is held at
least its minimum length, and both clocks run. The testbench's random-start
orders are named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Order at power-up
     - A, B and the derivatives
     - Revision C
     - Random-start order
   * - 1. ``rst_n`` asserted and released, then ``cfg_rst_n``
     - phantom access on the fifth ``clk`` edge after ``rst_n`` ends
     - the side is reset two ``cfg_clk`` edges into ``rst_n``, no phantom
       access
     - ``clk_then_cfg``, ``random_request``, ``request_pending``
   * - 2. ``cfg_rst_n`` asserted and released, then ``rst_n``
     - none, the side is reset before the ``clk`` side leaves reset
     - the same, and the side is reset again with ``rst_n``
     - ``cfg_first``
   * - 3. ``rst_n``, ``cfg_rst_n`` asserted, ``rst_n`` released first
     - none, the side is in reset when the ``clk`` side leaves it
     - none
     - the power-up rule's order
   * - 4. ``rst_n``, ``cfg_rst_n`` asserted, ``cfg_rst_n`` released first
     - none
     - none
     - ``clk_first``
   * - 5. ``cfg_rst_n``, ``rst_n`` asserted, ``cfg_rst_n`` released first
     - none
     - none
     -
   * - 6. ``cfg_rst_n``, ``rst_n`` asserted, ``rst_n`` released first
     - none
     - none
     -
   * - 7. both asserted together, ``rst_n`` released first
     - none
     - none
     - ``together``
   * - 8. both asserted together, ``cfg_rst_n`` released first
     - none
     - none
     - ``together``

In every order the ``clk`` side, while it has not yet seen ``rst_n``, runs from
its own power-up state and may perform a phantom access, and in order 2 it may
also perform a master's access, between the end of ``cfg_rst_n`` and the first
``rst_n``. All of these act on logic that ``rst_n`` then resets: the register
file, the curves, the statistics, ``STATUS`` and the wait of a ``HIST_DATA``
read. The SRAMs are not reset, but a register access reaches only the
histogram, which the estimator clears after ``rst_n``. So in C no order leaves
an effect of a phantom access.

In order 2 a master may start a transfer after ``cfg_rst_n``. The ``clk`` side
may perform and acknowledge it from its power-up state, or may hold it while a
``HIST_DATA`` wait from that state never ends. ``rst_n`` then resets both sides.
The transfer, if not yet acknowledged, is cut, and with ``reg_req`` still held
the side takes it as a new request once it leaves reset, so it is performed and
acknowledged once on the reset registers. The port is never left waiting for an
acknowledge that cannot come, because every state of the handshake, the ``clk``
side's wait included, is reset by ``rst_n`` in C.

Each reset alone, in operation:

- ``cfg_rst_n`` alone does in C what it does in B. The first stage's new D
  input is high while ``rst_n`` is high.
- ``rst_n`` alone resets the ``clk`` domain at once and the ``cfg_clk`` side on
  the second ``cfg_clk`` edge after it falls. In those two cycles the side goes
  on, and a transfer whose acknowledge has already crossed back can still be
  acknowledged. Such a transfer is complete, and its access, performed before
  the reset, is undone by it. A transfer that is not acknowledged by the time
  the side enters reset, whether a write, a read or a ``HIST_DATA`` read
  waiting for the histogram, is not acknowledged during the reset. With
  ``reg_req`` held, the side takes it again once it leaves reset, and it is
  performed once on the reset registers: a write is in effect afterwards, a
  read returns the value after the reset, and a ``HIST_DATA`` read waits for
  the estimator's clear and returns 0. The ``cfg_clk`` side leaves reset on the
  second ``cfg_clk`` edge after ``rst_n`` rises, 37 to 74 ns later, and the
  ``clk`` side on the second ``clk`` edge, so the ``clk`` side is normally
  out of reset first. The other order is harmless too, because the request
  synchronizer is held in reset with the ``clk`` side, so a request only waits.
- Both together with ``rst_n`` released first: the ``clk`` side leaves reset
  while the ``cfg_clk`` side is still held and raises no request.
- Both together with ``cfg_rst_n`` released first: the ``cfg_clk`` side stays in
  reset through the synchronizer until two ``cfg_clk`` edges after ``rst_n``
  rises, and then leaves it as after ``rst_n`` alone.

The first access after a reset: a request offered in the first cycle after
``cfg_rst_n`` rises is taken as in B. One offered in the first cycle after
``rst_n`` rises is ignored until the side's synchronizer releases it and then
taken, because the master holds it, so it is performed once.

Scan
----

In test mode the synchronizers are bypassed and the ``cfg_clk`` side's registers
take ``cfg_rst_n`` directly, as in B, so ``rst_n`` does not reach them. While
shifting, the first stage takes its scan input as in B, so the chains shift as
in B. In capture the first stage loads ``rst_n`` where B loaded 1, so C's
capture patterns must be generated from C's netlist. The moved input is
controlled from the ``rst_n`` pin and observed at the first stage, so its faults
are testable. The spare flops and chains do not change.

Constraints and crossings
-------------------------

The only rewired path is the copy of ``rst_n`` into the first stage's D input.
The constraints already bound every path from both reset pins by one
functional ``clk`` period, with the reason that a reset is asserted at any time
and released into a two-stage synchronizer, and they remove the hold checks
from both pins because the synchronizers take the change. These reasons hold
for the new path, which the first stage samples like any reset release, so the
constraints do not change. In C's layout at commit fbf75ad the new connection
adds about 5 um of wire to the net (routed DEFs of B and C). The side's
reset net from the second stage to the side's registers is timed on
``cfg_clk`` as in B.

The sign-off's crossing check sees ``rst_n`` reach the D input of a ``cfg_clk``
register, the first stage of the ``cfg_clk`` synchronizer, whose second stage
feeds only the reset net. In functional mode the entry of scheme ``reset`` for
both resets covers it, since the raw reset reaches only the two synchronizer
chains with ``test_mode`` held low. In shift mode the entry of scheme ``other``
takes both resets as before. The request and acknowledge synchronizers are
unchanged.

Checks
------

C's RTL runs the testbench's seven runs with ``+revision_b +revision_c``, with
C's outcomes for ``rst_n`` in each cycle of a write, a read and a ``HIST_DATA``
read, an access in the first cycle after each reset, and both resets at their
minimum lengths alone and together. The random start runs its orders on C with
``random_request`` at seed 42 among them, and it must pass there while it fails
on A, B and the derivatives. A copy of C's sources without the reset change
must fail that run. The power-up rule runs from the same random start on A and
B. C's routed netlist is proven equal to C's RTL by the sign-off's equivalence
checks. Its GDS is compared with B's and with A's on every layer below Metal1,
its pins with B's and A's in the spare-cell map, and its LEF abstract with B's.
Scan shift and the four-state run cover its routed netlist.


Fast grade
==========

The fast grade (``tnr_fast``) is revision B's function at 166.7 MHz (6.0 ns),
so that the converter can run 1080p72 (149.3 Mpixel/s) at about the load that
1080p60 puts on the 143 MHz grade: 1920 x 1088 pixels a frame at 72 frames a
second is 150.4 Mpixel/s, 0.90 of one pixel per 6.0 ns cycle. Function,
registers, ``ID`` (0x7A02), the 20-cycle latency and every cycle at the ports
are revision B's. Its RTL is A's with ``eco/revision_b.patch`` applied, the
same copy that make builds for B, and the testbench runs on it with
``+revision_b``. The chip, not the block, tells the grades apart.

The grade is laid out afresh from that RTL, not from A's database. It keeps A's
outline and pins, so that it drops into the same place in the chip, and its
LEF abstract must equal A's in outline, pins and obstructions. The antenna
figures of its pins describe its own wiring behind each pin, so they differ
from A's, and the chip's antenna check must read the grade's own abstract. The
floorplan script therefore takes A's core
height (1,047.06 um) and street (393.12 um) as given instead of sizing them
from the grade's own cells. The macros, halos, rows, pins and power grid then
land where they do in A. The grade's logic must still fit the rows at the
placement density, which the script checks, and the starting utilization is
held to the same range as A's by the floorplan check. Scan (nine chains), the
clock gates and the spare clusters are built by A's scripts, so that the grade
can take metal-only changes of its own later. Nothing of revision B's metal
change is held: the nets that B taps in A are ordinary nets here. Should the set
maker refuse B's chroma index, the grade can go back to A's in metal, as B
went the other way: the index and lookup registers keep their RTL names, so
the D input of each chroma lookup bit can be joined to the output of its luma
index bit.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Target
     - 143 MHz grade
     - Fast grade
   * - ``clk``, functional
     - 7.0 ns
     - 6.0 ns
   * - ``cfg_clk``, scan shift, uncertainty, OCV
     - as in Timing budgets
     - the same
   * - crossings
     - 7.0 ns
     - 6.0 ns, one ``clk`` period
   * - pixel and vector links, input and output delay
     - 3.2 ns, 3.5 ns
     - 2.75 ns, 3.0 ns
   * - frame store, each way
     - 3.8 ns
     - 3.25 ns
   * - register port, each way
     - 15 ns
     - 15 ns
   * - die area
     - at most 2.75 mm2
     - A's outline, 2,474.4 x 1,069.7 um

The port budgets keep the shares of the period that the 143 MHz grade leaves
the chip, rounded to 0.05 ns: 3.2 of 7.0 ns is 45.7%, which gives 2.74 ns of
6.0 and is rounded to 2.75; 3.5 of 7.0 is 50%, which gives 3.0 ns; and 3.8 of
7.0 is 54.3%, which gives 3.26 ns and is rounded to 3.25. The block is
left the period less the delay and 0.2 ns of setup uncertainty: 3.05 ns behind
a link input, 2.8 ns ahead of a link output and 2.55 ns each way at the frame
store. Each of these paths is one register and a buffer or two, about 1 ns at
the slow corner with the pin wire, so they keep more than half of their time.
The scan ports keep a fifth of the chain's period, 1.2 ns on the ``clk``
chains in func mode and 8.0 ns on every chain while shifting at 40 ns.

The SRAM read binds first. From 5.8 ns (the period less the uncertainty) the 256x32
macro's access (5.25 ns at the slow corner in its Liberty view, 5.57 ns with the 5%
derate and its load in the flow's final timing of the grade's layout at commit
fbf75ad) and the read register's setup of about 0.33 ns leave about -0.1 ns, so with
balanced clocks every read of a 256x32 bank or prefetch macro misses. The 256x16
macros read about 0.2 ns faster and would just meet. The memories' clock pins must
therefore arrive ahead of the read registers' leaves by more than 0.1 ns, counted
after the 5% derate of both branches below their common point, which takes about a
tenth of the unshared branch from the skew. The read registers stay in their strips
along the macros' pin edges, as in A, so that the wire adds almost nothing. The tree
builder gives the macros a shallower branch than the register leaves, but by how much
is not a bound. On route 3 a bank's clock pin was reached at 1.03 ns (late) and its
read register at 1.34 ns (early), and the sign-off read +0.31 ns there. On route 4 the
two were only 0.29 ns apart, and the read kept +0.24 ns. The layout therefore delays
the read registers' clock by one step after the tree (``CTS_LATE_READ_MEMORIES`` in
``flow/scripts/cts.tcl``). On each leaf net that clocks registers taking a window
bank's or the prefetch buffer's data straight from its pins, one buf_4 is put ahead of
those registers' clock pins, 87 buffers for 240 registers in the grade's clock tree
log at commit fbf75ad, which adds about 0.14 ns at the slow corner. This adds to
whatever lead the tree gives, so it is still no bound by itself.
``make fast-read-lead`` therefore reads each of the eleven macros' lead on the
database after the tree and fails below 0.30 ns. Route 4's reads kept their lead there
less about 0.04 ns at sign-off (0.281 and 0.241 ns at ``u_bank01_lo``), so 0.30 ns
keeps a read near the grade's aim of 0.25 ns. The script also stops if a read bit
reaches its register through any other cell. The paths behind these registers had 2.24
ns (behind ``bank_read_data``) and 3.14 ns (behind ``beat_q``) on route 4, and 1.96
and 2.38 ns with the step on route 5, in the flow's final timing with the corner
SPEFs, so the later launch costs them nothing that matters. The scan links into them
get their hold from the repair after the tree. The histogram read, a single-port
macro, keeps its clock, and only the sign-off's timing judges it. With the step the
grade's layout reads +0.333 ns at the bank read and +0.44 ns at the histogram read
(whole sign-off run with ``--record`` at commit fbf75ad). The address and write-data
paths pay for the early clock. Addresses start at registers beside the macros, while
the fill's write data cross the centre channel. The macros' address and data setup is
below zero, so both kinds keep most of the cycle. The early clock also takes from the
hold requirement at the macro inputs, which is about 0.9 ns (address) to 1.0 ns (write
data) at the slow corner. A register beside the macro gives about 0.4 ns, so the
flow's hold repair adds delay cells there, as in A.

The other paths of the 143 MHz grade lose 1.0 ns. At 7.0 ns in A's route 6 the
blend's luma product, the noise block sum and the curve lookup into the luma
factor had between 1.09 and 1.15 ns, and the register port's crossing
from the held address to the read data had 0.80 ns against its bound. Each of
these but the crossing is a single cycle of logic that synthesis and the
flow's repair can size for 6.0 ns. The crossing is a maximum delay on the path
from the held address through the register read multiplexer, which repair
sizes against the bound in the same way. Revision B's own logic, the larger of
the two curve indices and the seven multiplexer selects on the comparator,
is synthesized with the rest and not wired from spares, so it carries none of
the detour that B's metal change had. The grade is synthesized and repaired
against the 6.0 ns constraints with no change to the RTL. A change of the
RTL for this grade alone would need a reason from a placed timing report, must keep every cycle at the
ports, and would be confined to the grade's own copy of the sources.

The two numbers that the grade takes from A's floorplan log (``FLW-0915``)
stand in ``flow/config_fast.mk`` and would not follow a change of A's
floorplan by themselves. The check that catches such a change is the
comparison of the grade's LEF abstract with A's (``make compare-lef-fast``).
It fails when the outline, a pin or an obstruction differs, and a new core
height or street moves the die's edge, the link pins and the macro
obstructions, so the numbers must be copied again whenever it fails there.

The grade's power at the workload is reported at 166.7 MHz, and no power
target is set. Its own checks are those of A: the floorplan and scan targets,
a scan shift through every chain, the four-state runs of its RTL and its
routed netlist, and the comparison of its LEF abstract with A's. The grade's
targets are built with ``make fast-TARGET`` (``make fast-place``, ``make
fast-gds``) in ``build/tnr_fast/``, and its sign-off configuration is
``signoff/tnr_fast.toml``.


Compact derivative
==================

The compact derivative (``tnr_compact``) is revision B's function at 143 MHz
in an outline of at most 2.25 mm2, 85% of the 143 MHz grade's 2,646,965 um2,
for a chip with less room. Its RTL is B's patched copy, as for the fast grade,
so ``ID`` reads 0x7A02 and the latency is 20 cycles, and the testbench runs on
it with ``+revision_b``. Clocks, modes and port budgets are the 143 MHz
grade's, from the constraint file's default grade. Pins stay on the same sides and in the same order as in A, so
the chip sees the same block in a smaller box. Its targets are built with
``make compact-TARGET`` in ``build/tnr_compact/``, and its sign-off
configuration is ``signoff/tnr_compact.toml``.

We keep A's arrangement. The width is set by the window rows, two banks of
702.83 + 419.95 um on each side of the 120 um centre channel, and the height by
the three macro rows with the bands between them. Moving the north row's four
macros (2,242 um of them) into the two window rows would add about 1,121 um to
each, a die about 1.45 times the 2,474.4 um that the derivative may have. So
only the height shrinks, at A's die width.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item (south to north)
     - 143 MHz grade, um
     - Compact, um
   * - south macro row (odd window banks)
     - 136.97
     - 136.97
   * - halo on its pin edge
     - 40
     - 20
   * - street
     - 393.12
     - 332.64
   * - halo on the middle row's pin edge
     - 40
     - 20
   * - middle macro row (even window banks)
     - 136.97
     - 136.97
   * - halo on the middle row's back edge
     - 40
     - 20
   * - north band
     - 83.03
     - 60.97
   * - halo on the north row's pin edge
     - 40
     - 20
   * - north macro row
     - 136.97
     - 136.97
   * - core height
     - 1,047.06
     - 884.52
   * - die
     - 2,474.4 x 1,069.7
     - 2,474.4 x 907.2

The band heights in the table are the room between the halos. The rows that
touch a halo are cut, so the street has 87 whole rows (328.86 um) and the north
band 14 (52.92 um).

The die must stay within 2,250,000 um2 at 2,474.4 um, so it can be 909.3 um
tall. Less the two margins of 11.34 um, the core can be 886.6 um, and the
largest whole number of rows is 234 rows of 3.78 um, 884.52 um. That die is
2,474.4 x 907.2 um, 2,244,776 um2 (84.8% of A's), with an aspect ratio of
2.73. The three macro rows take 410.91 um of it, which leaves 473.61 um for the
halos and the rows.

A's halos of 40 um on the south and north edges of each macro took 160 um, a
third of that room. A halo on a pin edge has to leave the pins reachable and
put the read registers close. The signal pins are 0.26 um squares on Metal2
along the edge, and a wire leaves a pin on Metal2, which runs north and south,
and turns onto Metal3 or Metal5 on its way along the edge. At 20 um the strip
below a macro holds 47 horizontal tracks on each of those two layers before the
first row, with no cell pins in it, or 23 on Metal3 and 40 on Metal5 after the
global router's layer adjustments. A 256x32 two-port macro has 372 signal pins.
About 250 of them (bit masks, BIST inputs, delay selects and the unused write
port's data) are tied by tie cells in the rows beside the pins. Its read data
run straight down to their registers in the strip below, and its addresses come
from registers beside it. The wires that run along the edge are mainly the
fill's write data and addresses, about 50 a bank, which enter from the centre
channel. The derivative's global route has no overflow at any pin edge, and its
tightest gcells lie in the street. The read
registers' strips of four rows (15.12 um) then start 20 um from the pins instead
of 40, so the read path's wire gets shorter. The supply needs nothing in the
halo. The memory grid's Metal5 straps lie over the macro, the TopMetal1 straps
pass over everything, and the cell rails end with the rows. The spare clusters
sit on rows and never in a halo. The kit's well rules ask for a few microns
(NBL.c wants 3.2 um of p-well between the wells of two macros), so 20 um is
clear of them. The middle row's back edge has no pins and could take less, but
the row cutter takes one halo for the south and north edges, and the extra
20 um there cost about 2% of the height (20 of 884.52 um). The west and east halos stay at 40 um,
because they set the rows of the centre channels and the free gaps at the
core's ends and cost no height. The four halos so take 80 um, and 393.61 um of
rows remain, against A's 476.15 um.

The rows are shared between the street and the north band by the flop area of
the units that the north band holds, as in A. In the derivative's second global
route (runs record of the compact derivative), the north band held only the
fill, the noise estimator and some of the match, 50,847 um2 of cells in
168,000 um2 of rows (30%), while the street held 398,108 um2 in 798,000 um2
(50%). Placement had put the register file's 26,000 um2 beside the blend in
the street, since the register file's settings and curve writes go to the
blend. So the north band is sized by the fill's and the noise estimator's flops
alone (``FLOORPLAN_NORTH_UNITS``), a share of 0.147, which the script raises to
its lower bound of 0.15. The north band then has 60.97 um and the street
332.64 um, two rows more than before. By cell area the fill and the noise
estimator would give one row less. In the placed layout at commit fbf75ad the
north band is 33% full and the street 50% (cell area over row area in the placed
DEF), because the placer draws part of the fill and the noise estimator toward
the street. The lower bound was set so that a band much thinner than the spare
grid's pitch could not fall between two of its lines. The spare step now lays
its clusters band by band (section Spare cells), and the north band takes a line
of its own, 30 clusters 81 um apart.

The floorplan's netlist has 461,084 um2 of cells with the scan flops, and the
spare clusters add 117 x 131.5 um2 (floorplan log at commit fbf75ad). With the
twelve macros' 914,691 um2, the starting utilization is 64.1%, against A's
54.1%. Each band must hold its logic at the placement density of 0.62, which
asks for 266.2 um of street and 47.0 um of north band, so both fit. After
repair and the clock tree, A's cells take 530,140 um2 (A's whole sign-off run
with ``--record`` at commit fbf75ad), which would fill about 55% of the compact
rows. A given outline must hold each band's share at that density, and the
floorplan script stops otherwise (FLW-0917).

The street carries the pixel path from west to east, so its horizontal tracks
take the links' traffic. With its two pin-edge halos the street is 372.64 um
tall, against A's 473.12 um, so it has 79% of A's horizontal tracks for the
same wires. In the flow's final global routes at commit fbf75ad, A uses 23% of
Metal3 and 15% of Metal5, with its tightest gcell at 84% of what detailed
routing can fill, and the derivative uses 33% of Metal3 and 20% of Metal5, with
its tightest gcell at 87%, in the street. The derivative's global route ends
with no overflow.
The derivative must route globally with no overflow before it is routed in
detail, and its placed timing at the slow corner, with the scan flops, the
clock gates, the OCV derate and the uncertainty, must be within 5% of the
period (-0.35 ns). The floorplan above was chosen at global route 4, and the
runs record of the compact derivative holds the trials, their congestion and
the picture of the congestion map.

The pins keep A's rules. The links spread over the middle half of the street on the
west and east edges, so they move with the street, and the frame-store pins stand
over the north row's channels, whose width is A's. The register port, clocks, resets
and test ports stay in the south centre channel. The spare clusters are laid by A's
rule (section Spare cells), 128 clusters of six spare gates and flops, 81 um apart
along the rows and 90 um apart across them, which the count sets below the 90 um
limit in the derivative's shorter rows. The derivative's own checks are those of the fast grade: the floorplan and
scan targets, with the die held to its area and width and the utilization and aspect
ratio reported against A's, a scan shift through every chain, and the four-state
runs of its RTL and routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target, as in A unless given
     - Where it is held
   * - die at most 2,250,000 um2 and 2,474.4 um wide, a rectangle
     - floorplan check, sign-off goal ``die_area_um2``
   * - pins on A's sides and in A's order
     - floorplan check (sides and layers), floorplan script (order)
   * - 12 macros, nine scan chains, spares about 3% in clusters at most
       100 um apart with the flops clocked and on chains
     - floorplan check, scan shift through every chain
   * - 196 clock gates
     - the routed netlist (196 gate cells)
   * - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, no wire
       on TopMetal2
     - floorplan check (routing layers), sign-off's routing and grid checks
   * - static drop within 2%, with 1.21 times A's cell area a micron of row
     - sign-off's drop check
   * - 7.0 ns, the 143 MHz grade's port budgets, hold at every corner
     - sign-off's timing checks with the 143 MHz grade's modes
   * - throughput at least 0.99, latency at most 24 cycles
     - testbench on B's RTL


Low-power derivative
====================

The low-power derivative (``tnr_lp``) is revision B's function at 143 MHz in A's
outline and pins, for the next stepping, at no more than 56.0 mW at the sustained
workload, which is B's 62.28 mW of release 1.2 (section Where B's power goes) less
10%. Clocks, modes, port budgets and layers are the 143 MHz grade's. Its RTL is B's
patched copy with one further patch, so ``ID`` reads 0x7A02, the latency is 20
cycles, and the testbench runs on it with ``+revision_b``. Its targets are built
with ``make lp-TARGET`` in ``build/tnr_lp/``, and its sign-off configuration is
``signoff/tnr_lp.toml``. Power is the sign-off's power check: the routed netlist
with its typical-corner parasitics, with the activity of the testbench's workload
run on that netlist, in func mode.

Where B's power goes
--------------------

The tables come from B's whole sign-off run in the clean rebuild of release 1.2
(``python3 scripts/power_table.py`` on its run folder). A group is the one the
power check draws: a register is a flop, the clock network is every cell that
drives a clock (the tree's buffers and the 196 clock gates), and the rest is
combinational. Leakage is 7.9 uW in all, so internal and switching power are
the whole story.

.. list-table::
   :header-rows: 1

   * - Group
     - Internal, mW
     - Switching, mW
     - Total, mW
     - Share
   * - memories (12)
     - 25.38
     - 0.03
     - 25.41
     - 40.8%
   * - registers (4,830 flops)
     - 21.38
     - 1.21
     - 22.59
     - 36.3%
   * - clock network (825 buffers, 196 gates)
     - 5.19
     - 5.25
     - 10.45
     - 16.8%
   * - combinational
     - 1.23
     - 2.59
     - 3.83
     - 6.1%
   * - total
     - 53.19
     - 9.08
     - 62.28
     -

By unit, the window cache takes 23.05 mW (21.96 of it in its eight macros), the
clock tree 10.01, the fill 6.04 (3.26 in the prefetch macros), the match 5.76,
the blend 5.08, the interpolator 4.37, the noise estimator 1.90, the input
1.74, the address generator 1.39, the spares 0.89 and the register file 0.51.
Each pipeline unit's figure is mostly its flops' clock pins.

The macros' share follows from their accesses. Each read of a 256x32 macro
costs 26.0 pJ and each of a 256x16 macro 14.2 pJ at the typical corner, and a
macro that is not enabled costs nothing on a clock edge.

.. list-table::
   :header-rows: 1

   * - Macros
     - Each, mW
     - Read, % of cycles
     - Written, % of cycles
     - New read address, % of cycles
   * - window banks, 256x32 (4)
     - 3.56
     - 94.7
     - 17.8
     - 23.6 to 68.8
   * - window banks, 256x16 (4)
     - 1.93
     - 94.7
     - 17.8
     - 23.6 to 68.8
   * - prefetch buffer, 256x32 (2)
     - 1.30
     - 35.6
     - 35.7
     - 35.6 to 71.0
   * - prefetch buffer, 256x16
     - 0.67
     - 35.6
     - 35.7
     - 35.6 to 71.0
   * - histogram, 256x32 single-port
     - 0.19
     - 3.9
     - 2.0
     - 5.1 to 37.8 (reads and writes)

The last column is bounded from the toggles of the read port's address bits: a
new address toggles one bit at least, so the busiest bit gives the lower bound
and the sum over the bits the upper one. These bounds are loose. The walk gives
the window banks' true figure. The window is read at base pair q and q+1 on lines iy and iy+1 (section
Window reads), and q steps by one every second pixel of a block line. Each step
changes the address of only one of the two pair banks, and a new line changes
one of the two row banks and moves q back by three. Of the 32 macro-pair reads
of a block line (eight pixels, four banks), only 10 ask for a new word: all
four banks at the line's first pixel, then one bank of each row parity at the
third, fifth and seventh. The other 22 read the word that the macro's output
already holds.

Changes and their estimates
---------------------------

Each change was estimated from the tables of the run before it and then made
as a run of its own, routed and judged by the sign-off's power and timing
checks (runs record of the low-power derivative). Route 1 lays out B's RTL with
A's settings, and is the derivative's starting point at 63.01 mW, 0.73 mW above
B, because a fresh tree and repair are not B's. From there the goal asks for
7.0 mW. Its floorplan sized the street from the derivative's own cells, which
gave one row more than A's (section Outline and other targets below), and so
did every route up to route 5.

.. list-table::
   :header-rows: 1

   * - Change
     - Estimate
     - Run
     - Kept
   * - clock tree: register clock pins aimed at 0.16 ns at the slow corner in
       place of the default 84 ps, so that a leaf drives a full cluster
     - 1.8 mW
     - route 2: 1.24 mW less, setup +0.92 ns
     - yes
   * - power recovery: cells on paths with over 0.3 ns of setup slack sized
       down after the tree's repair
     - 0.1 to 0.3 mW
     - route 3: 0.02 mW less, setup 0.48 ns lower
     - no
   * - window banks: a read of the word that a macro already holds, unwritten
       since, is left out
     - 18.6 mW as the power check prices it (15.0 mW at the true rates)
     - route 4: 18.34 mW less, setup +0.47 ns, fast hold missed by 0.009 ns on
       a write-data input that the change does not touch
     - yes
   * - hold repaired to 0.15 ns on global routes in place of 0.1 ns
     - a few hold cells, under 0.1 mW
     - route 5: 0.09 mW more, fast hold +0.021 ns, setup +0.23 ns
     - yes
   * - A's core height and street in place of those sized from the
       derivative's cells
     - none
     - route 6: 43.83 mW, setup +0.37 ns, fast hold +0.040 ns
     - yes

The derivative's layout at commit fbf75ad keeps route 6's settings with A's spare
clusters and the corner RC. Its whole sign-off run with ``--record`` reads
44.38 mW, setup +0.663 ns and fast hold +0.118 ns.

The clock tree of route 1 had 920 buffers on clk, 781 of them leaves. The
kit's fanout limit of eight caps a cluster, but at the builder's default slew
aim of 84 ps the leaves drove 6.2 registers on the mean. About 600 full leaves
would do, and each leaf buffer with its input pin costs about 10 uW, so the
180 leaves fewer give the estimate. A limit of 0.16 ns on clock paths at the
slow corner raised the builder's aim to 123 ps, because it keeps within twice
the libraries' pace. Most of the tree's switching power is the registers' own clock pins
(4,806 pins of about 2.9 fF, some 2.9 mW), which no tree removes. The sign-off's
limit on clock-pin slew is 150 ps at the typical corner, and 0.16 ns at the slow
corner is about 0.11 ns there. The clock gates were left where they are. The
192 curve gates each drive one leaf of eight flops and open only on curve
writes, and the four pipeline gates are open in nearly every cycle of the
workload, so moving them gains nothing.

The combinational cells take 3.83 mW, most of it switching on nets that sizing
does not change, so sizing cells off the critical paths could gain little.
Route 3 sized 636 cells down and 173 up for 0.02 mW and lost 0.48 ns of setup,
so it was dropped.

The registers take 22.6 mW, nearly all internal power at the clock pins of
flops that are clocked in every cycle. The pipeline loads a pixel in every
cycle of the workload, and B's gates already hold the curve entries. No layout
change reduces the clock pins' own power. The registers were not searched for
further gating, because the window banks alone cover the goal.

The window-bank reads are the waste that no layout change can remove. The read
enable of each macro stays on for every issued position, though the word on
the macro's output is the one asked for in 22 of 32 cases. Two sign-off lines
point to it: ``u_wcache.u_bank00_lo.u_macro`` at 3.56 mW, and its read enable
on in 94.7% of cycles while its busiest address bit changes in only 23.7% of
them. The
estimate follows from the walk above. Reads fall from 94.7% to 29.6% of cycles
(10 of 32 of them). The power check prices a read by the product of the
probabilities of the macro's enable and read-enable pins, which are one net in
the wrapper, so B's reads count at 0.947 squared, 0.897, and the derivative's
at 0.088. By that pricing the eight macros save 18.6 mW. At the true rates the
saving is 15.0 mW. Either covers the 7.0 mW with room. The same pricing means
that the sign-off figure understates the derivative's power more than B's.
Priced at the true read rates, the eight macros would add 1.15 mW to B's
figure and 4.8 mW to the derivative's, which gives about 64.6 and 49.2 mW
on the layouts at commit fbf75ad (B 63.43 mW, the derivative 44.38 mW). The
chip's power budget should take the latter.

The change
----------

The address generator holds the read enable and address register of each
macro beside it. The derivative adds one flop per macro, ``holding``, which is
set when the macro's output holds the word at its current address. After a
clock edge this is so when the macro read in that cycle or held the word
already, and the write port did not write that address in that cycle. The new
flop takes that condition when the next address equals the current one, and
the read enable is left off for that position. The macro's output then keeps
the word, and the read-data register beside the bank takes it one cycle later,
exactly as it takes B's second read. The change needs the fill's write enable,
row parity and address, which the address generator now gets as inputs.

The change keeps B's behaviour at every port cycle by cycle, for four reasons.
The macro's output changes only on a read, in the kit's model and at the pins,
so a word read once stays until the next read. A write to the held address
drops ``holding`` in the cycle that writes, so a later read of that address is
made again. B's memory wrapper asserts that no read meets a write of its
address in one cycle, where B's read would be undefined. In the derivative the
wrapper sees only the reads that are left in, so the address generator asserts
the same of every read that B would make (``requested_word_not_written``), and
a planted fault that moves the fill's writes trips it (``make lp-write-fault``).
Both reset values are zero, so the first read after a reset is always made.

The write check keeps the rule local: it does not rest on how far the fill
runs ahead of the reads. In the testbench it never acts. A count in a scratch
copy of the RTL found no write of a held word in the workload, stalls and
edges runs, so a fault in the write check would pass the locked testbench.
A proof covers it instead (``make prove-held-words``). It takes the address
generator of the derivative's RTL with free inputs after a reset, and bank 00's
low macro modelled as one bit a word whose output changes only on a read. By
k-induction it shows that whenever the generator leaves out a read that B
would make, the macro's output equals the word at the requested address. It
assumes only what B's wrapper asserts, that such a read never meets a write of
its word. The other seven macros take the same generate block. With the write
check removed from the low macros, its bounded task finds a trace in seven
steps (``make prove-held-words-case``).

The timing of the change lies off the macros' read path. The new logic feeds
the enable registers beside the macros, from the position registers and the
fill's write registers, through two 8-bit comparisons and a few gates. The
read data path, from the macros' outputs to the read registers, is unchanged.
The change adds 8 flops and about 200 cells, about 0.04 mW of clock pin power.

The sign-off's equivalence check proves the derivative's netlist equal to its
own RTL. Its RTL is not proven equal to B's as a whole. The read enables
differ, and the checker compares the macros at their pins, so it cannot see
that a held word equals the one that B reads again. The held-word proof above
covers that step for one macro, and the testbench covers the whole: its seven
runs check every output pixel and register read against the reference model,
cycle by cycle, and the workload alone leaves out 22 of 32 window reads.

Outline and other targets
-------------------------

The outline, macros and pins are A's. The floorplan takes A's core height and
street, as the fast grade does, because sized from its own cells the
derivative's street came out one row taller (routes 1 to 5). The LEF abstract
then equals A's in outline, pins and obstructions (``make compare-lef-lp``).
The antenna figures on its pins differ from A's, as for the fast grade.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target, as in A unless given
     - Where it is held
   * - at most 56.0 mW at the workload in func mode
     - sign-off goal ``power_mw``
   * - die at most 2,650,000 um2; outline, pins and obstructions equal to A's
     - sign-off goal ``die_area_um2``, ``make compare-lef-lp``
   * - 12 macros where A has them, nine scan chains, spares about 3% in
       clusters at most 100 um apart with the flops clocked and on chains
     - floorplan check, LEF comparison, scan shift through every chain
   * - at least 196 clock gates
     - the routed netlist
   * - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
     - floorplan check, sign-off's routing and grid checks
   * - static drop within 2%
     - sign-off's drop check
   * - 7.0 ns, the 143 MHz grade's port budgets, hold at every corner,
       reported against B's +0.536 ns setup and +0.106 ns fast hold
     - sign-off's timing checks
   * - B's behaviour at the ports, ``ID`` 0x7A02, throughput at least 0.99,
       latency 20 cycles (at most 24)
     - testbench on the derivative's RTL and netlist with ``+revision_b``
   * - at most 60,000 cells
     - sign-off's size check
   * - utilization within A's range (54% target, 52 to 58% after placement)
     - floorplan check
   * - modes func and shift, ``cfg_clk`` and its crossings, no wire on
       TopMetal2
     - sign-off's timing, crossings and routing checks


Wide-search derivative
======================

The wide-search derivative (``tnr_wide``) is revision B's function with a
horizontal vector range of ±52 pixels (±208 quarter pixels) in place of ±20. A
pan of more than 20 pixels a frame, the picture's width in 1.6 s at 60 Hz, is
common in sports, and B clamps it. The window grows from 64 to 128 pixels across
and is held in the kit's 512-word two-port macros. The vertical range stays ±7
lines, and ``x_raw`` already has 10 bits, so the ports are A's. Registers,
pipeline and the latency of 20 cycles are B's, and ``ID`` reads 0x7A12 so that
a driver can tell the range. Clocks, modes, port budgets and layers are the
143 MHz grade's, and the die may take at most 3,100,000 um2. The outline is its
own, so the derivative does not drop into A's place in the chip.

Its RTL is B's patched copy with one further patch (``eco/wide_search.patch``)
in the input unit's clamp, the window cache and its memory wrappers, the fill
and the address generator. It does not carry the low-power derivative's change.
The testbench runs on it with ``+revision_b +wide_search``. Its targets are
built with ``make wide-TARGET`` in ``build/tnr_wide/``, and its sign-off
configuration is ``signoff/tnr_wide.toml``. This section was written before the
derivative's RTL and layout, and the figures that rest on estimates say so.

Window and reads
----------------

The window holds 32 rows by 128 pixels, 32 rows of 64 pair slots. Bank (r, p)
holds the rows of parity r and the pair slots of parity p at address
``{row[4:1], pairslot[5:1]}``, 16 row pairs by 32 slot pairs, 512 words. As in
B, ``pairslot = 4*slot + (pair & 3)``, but ``slot`` is the running column count
modulo 16. Pair q of a stripe whose column 0 had running count K0 therefore sits
at pair slot ``(4*K0 + q) mod 64``. Each bank is one
RM_IHPSG13_2P_512x32_c2_bm_bist for pair bits [31:0] and one
RM_IHPSG13_2P_512x16_c2_bm_bist for bits [39:32] in word bits [7:0], behind the
wrappers ``tnr_sram_2p_512x32`` and ``tnr_sram_2p_512x16``, which have the form
of the 256-word ones. The instances keep B's names
(``u_wcache.u_bank{r}{p}_lo`` and ``_hi``). The prefetch buffer and the
histogram stay as in B, so the block has twelve macros: four 512x32 and four
512x16 two-port, two 256x32 and one 256x16 two-port, and the single-port
256x32.

The read base is B's, ``q = (x >> 1) + (vx >>> 3)``, now with ``vx >>> 3`` from
-26 to 26. A position of column c reads pairs 4c-26 to 4c+30, which hold its
luma samples 8c-52 to 8c+60 and lie in columns c-7 to c+7. These are fifteen
slots, and the sixteenth takes the fill's writes. The lines are B's, 16s-7 to
16s+23. The clamps of section Window reads apply unchanged. Only columns 0 to 6
and the last seven columns can clamp horizontally (B: three at each edge). In a
64-wide frame columns 1 to 6 can clamp at either edge, but a position still
clamps one way at most, because a low clamp needs vx < 0 and a high one
vx >= 0.

Worked cases, in the first frame after ``rst_n`` where a running count matters:

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Case
     - Position and vector
     - Pairs read
     - Outcome
   * - inside the picture, 1920 wide
     - (100, 37), vx = -200, vy = 10
     - 25 and 26 on lines 39 and 40, both in column 6 (c-6)
     - ix = 50 and fx = 0, so both luma samples lie in pair 25, and the chroma
       has q = 25 and fc = 0. Stripe 2 begins at running count 480, slot 0,
       so the pairs sit at pair slots 25 and 26. Line 39 is row 7 and line 40
       row 8, so bank (1, 1) reads address 108, (1, 0) 109, (0, 1) 140 and
       (0, 0) 141.
   * - column 0, vx = -208
     - (0, y) to (7, y)
     - the base, -26 to -23, clamps to 0, so pairs 0 and 1, in column 0
     - ix = x - 52 is negative, so both luma samples clamp to pixel 0 and both
       chroma pairs to pair 0. Pair 1 is the extra read in the same slot pair.
       Columns 1 to 5 clamp in the same way, column 6 at x = 48 to 51, and
       column 7 (x = 56, q = 2) no longer clamps.
   * - last column, vx = 208, 1920 wide
     - (1912, y) to (1919, y), column 239
     - the base, 982 to 985, clamps to 958, so pairs 958 and 959, in column 239
     - Both luma samples clamp to pixel 1919 in pair 959, which bank p = 1
       reads, and bank p = 0 reads pair 958 unused. In stripe 0 the column has
       running count 239, slot 15, pair slots 62 and 63, both at slot pair 31.
       Column 232 reaches pair 958 without a clamp, and column 233 is the
       first to clamp (x = 1866, where q + 1 = 960).
   * - 64 x 32, narrower than the window
     - column 0 with vx = 208, column 7 with vx = -208
     - pairs 26 and 27 at (0, y) to 29 and 30 at (7, y), in columns 6 and 7,
       and from pair 2 (column 0) at (56, y)
     - Every read lies in the frame's own eight columns, which are within
       c-7 to c+7 for every c. In a later frame whose stripe 0 begins at
       running count 5, stripe 0 fills slots 5 to 12 and stripe 1 slots 13 to
       15 and 0 to 4, and the next frame's stripe 0 comes back to slots 5 to
       12. A stripe overwrites only the slots of the stripe
       before the previous one.

Fill
----

The fill and its two counters work as in B (section Window cache and fill),
with the window's numbers. The writer starts a new column only while at most
eight columns are open (B: four), so at most nine are open, and column k
reuses the slot of column k-16. When the writer starts column k, the open
columns are at most k-8 to k-1, so column k-9 has finished and the address
generator is at column k-8 or later, whose reads reach back to k-15. The
address generator issues a position of column c only while the count of
columns ahead is at least ``1 + min(7, last - c)``, and one more in the cycles
in which a finished column is still counted, so columns c to c+7, or to the
stripe's last column, are written. Both counters run from 0 to 9. The writer's
slot has four bits, and it writes beat j of row r of the column with running
count k at ``{r[4:1], k[3:0], j}``. The column queue still holds at most six
columns, because only the 256 beats of the prefetch buffer can be requested
ahead of the writer.

Within a stripe at 1920 wide the address generator takes one column of 64 beats
every 128 cycles. When it enters column c, column c-1 has finished, so the
writer starts column c+8 and writes it one beat a cycle in 64 cycles (67 with
its pipeline), while the reads of column c take 128. The store must deliver
0.5 beats a cycle on average. At its maximum response time of 192 cycles that
keeps 96 requests in flight, and the other 160 entries of the prefetch buffer
hold beats, more than the 64 that the writer takes at its next start.

A stripe start needs eight new columns before its first position, 512 beats
(384 for a stripe of 24 rows), twice the prefetch buffer. They are needed one
at a time, though, because the old stripe's last eight columns need fewer and
fewer columns ahead (``1 + min(7, last - c)`` falls from 8 to 1), and each old
column that finishes frees one slot. With L the old stripe's last column and
cycle 0 the one in which the address generator enters column L-7, a stripe of
32 rows goes as follows:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Cycle
     - Address generator
     - Writer
   * - 0
     - enters L-7, column L-8 has finished
     - eight open (L-7 to L), starts the new stripe's column 0 in the slot of
       L-15
   * - 67
     -
     - new column 0 written
   * - 128 j
     - enters L-7+j
     - starts new column j
   * - 896
     - enters L
     - starts new column 7
   * - 963
     -
     - new column 7 written, so nine columns ahead (L and new 0 to 7)
   * - 1,024
     - L finished, issues the new stripe's first position
     - starts new column 8

While L is still counted the new stripe's first position needs nine columns
ahead, and all nine have been written since cycle 963. The writer takes one
column of 64 beats every 128 cycles, the rate of the steady state, so the
prefetch buffer covers the store's latency as before and needs no more depth.
A stripe of 24 rows has columns of 48 beats, written in 48 cycles. A 64-wide
frame goes in the same way with L = 7. The new stripe's column j starts when the
old stripe's column j-1 finishes, and its column 7 (48 beats) is written 51
cycles into the 128 cycles of the old stripe's column 7.

The fill starts frame n + 1 once frame n's last pixel has been transferred on
``vid_out``, as in B. The frame's first position then needs columns 0 to 7 of
the top stripe, 24 rows each, 384 beats (B: four columns, 192 beats). No column
is open then, so the writer may start nine (432 beats) and never waits for a
slot. The fill requests one beat a cycle, and a credit returns as soon as the
writer takes a beat, so the 384 requests go out in 384 cycles even when the
store answers each at its maximum of 192 cycles. The last response then comes by
cycle 576, and with the window writer and the reference path (about 36 cycles,
as in B) the first reference is held about 612 cycles after the fill started, or
about 430 cycles when the store answers within 8 cycles (estimates). That is
about 190 cycles more than B. Counted from the acceptance of the previous frame's
last pixel, which leaves 20 cycles later, the fill takes up to about 632
cycles. This is now longer than the noise scan (about 550 cycles) when the store
is slow, and it stays within the 1,024 cycles of the interface (section Frame
start). The figures of section Timing budgets for 1080p60 rest on that bound and
stand.

.. list-table::
   :header-rows: 1
   :widths: 22 34 20 24

   * - Frame
     - Frame start (fill start to first reference)
     - Stripe start
     - Pixels per cycle within a frame
   * - 1920 x 1088
     - 384 beats, about 430 cycles with a prompt store and 612 at the store's
       maximum
     - no stall
     - 1.0
   * - 1920 x 32 (workload)
     - the same
     - no stall, one a frame
     - 1.0
   * - 64 x 32
     - the same 384 beats, the whole top stripe
     - no stall
     - 1.0

All figures of this table are estimates, which the bench's runs measure. The
bench counts a frame's throughput from the acceptance of its first pixel on
``vid_in`` to that of its last (interface, section Latency and throughput), so
the frame start lies outside the figure. The workload sends four frames of
1920 x 32 and measures frames 1 to 3, which covers the steady state and one
stripe start a frame. It also prints the gap before each frame's first pixel,
where a longer frame start would show. With the workload's prompt store we
expect the noise scan to set that gap, as in B.

The frame descriptor needs no check of its handoff, for two reasons. The fill
starts frame n + 1 only after frame n's last pixel has left, and that pixel had
a reference, so the address generator has taken frame n by then. B's second
argument also holds with the derivative's numbers. The smallest frame, 64 x 32,
has 16 columns of 24 rows, 768 beats. Its last request needs a free entry, so
768 - 256 = 512 of its beats must have been read into the window. Until the
address generator takes the frame none of its columns can finish, so the writer
can have started at most nine of them, 432 beats. In a larger frame the last
request needs more, and the first nine columns hold at most 448 beats (eight of
48 and one of 64, in a 64-wide frame of more than two stripes).

The address generator's columns rule is widened to ±7 and still asserts that
every issued position reads only written columns. The fill asserts at most nine
open columns and that neither counter falls below zero, and each 512-word
wrapper asserts that no read meets a write of its address in one cycle.

Vector clamp and ID
-------------------

The derivative clamps the horizontal component at ±208::

    vx = clamp(x_raw, -208, 208)
    vy = clamp(y_raw, -28, 28)
    clamped = (vx != x_raw) or (vy != y_raw)

The clamped vectors are counted in ``STAT_CLAMP`` and set ``STATUS.clamp_seen``
as in B. For example, ``x_raw`` = 300 gives vx = 208 and counts, while
``x_raw`` = -150 passes unchanged, where B would clamp it to -80 and count it.
Inside the block vx needs 9 bits (B: 8) and ``vx >>> 3`` 6 bits (B: 5).

``ID`` reads 0x7A12. The stepping byte's low nibble is the function, 2 for
revision B's, and bit 4 is set for the range of ±52 pixels. A reads 0x7A01,
and B and its other derivatives read 0x7A02. The stepping bits come from
``tnr_metal_bit`` wrappers as in B, and the derivative's RTL joins bits 1 and 4
to their tie-high cells.

Read path and clock structure
-----------------------------

Each bank read lands in a register beside its macro, as in B, and every bank is
read in every cycle of the walk, so a multicycle path cannot help. The 512-word
macros are slower. At the slow corner, with a clock slew of 100 ps and a load of
10 fF, their Liberty views give a clock-to-output of 6.62 ns (512x32) and
6.42 ns (512x16), against 5.32 ns for B's 256x32. The read-data register is a
scan flop (``sg13g2_sdfrbpq_1``) with a setup of 0.33 to 0.34 ns at the slow
corner. With both clock pins reached at the same time:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Slow corner, ns
     - 512x32
     - 512x16
   * - period less 0.2 ns of setup uncertainty
     - 6.80
     - 6.80
   * - clock-to-output with the 5% late derate
     - 6.95
     - 6.74
   * - register setup
     - 0.34
     - 0.34
   * - wire from the macro pin to the register's strip (estimate)
     - 0.02
     - 0.02
   * - slack
     - -0.51
     - -0.30

So the 512x16 misses by about 0.3 ns and the 512x32 by about 0.5 ns, and the
clocks must give back at least 0.51 ns. The credit is the read register's early
clock arrival less the macro's late one, plus the common-path credit. Take s as
the nominal lead of a macro's clock pin over its read registers at the slow
corner, and Lm as the macro's own branch below the point that it shares with
them. The 5% derates then leave a credit of 0.95 s - 0.1 Lm, so s must be at
least 0.56 ns with a short branch (Lm = 0.2 ns) and 0.64 ns if the two share
only the root (Lm = 1.0 ns).

We take the window macros' clock pins early and leave their read-data
registers as ordinary leaves. The budget is a difference of two arrivals at the
slow corner on propagated clocks: the earliest clock pin of a window macro's
read-data registers less the macro's own clock pin (``A_CLK`` and ``B_CLK``,
one net in the wrapper). For every window macro it is at least 0.65 ns, 0.75 ns
is planned, and any difference up to 1.5 ns works. At 0.75 ns with Lm = 0.3 ns
the credit is 0.68 ns, and the read keeps +0.17 ns on the 512x32 and +0.38 ns
on the 512x16 (estimates). The budget is not a point in the tree: a branch that
leaves the tree 0.75 ns of buffering above the register leaves and has up to
0.3 ns of buffers of its own gives a difference of only 0.45 ns, at which the
512x32 read misses by about 0.11 ns.

The tree builder does not make the difference. It hangs the macros on a subtree of
their own, balanced against the register leaves, and the derivative's stock tree put
the window macros only 0.27 to 0.45 ns ahead, so that three reads missed (run record
Wide-search derivative, stock tree and route 1). A's tree, built with no skew bound,
put its memory clock pins 0.44 to 0.73 ns ahead of the register mean (run record
Revision A to GDS and its first sign-off, route 3), and the fast grade's route 3
about 0.43 ns; neither is a bound. A step after the tree builds it instead: the
post-tree script ``flow/scripts/window_clock.tcl`` takes the eight window macros'
clock pins off the macro subtree and feeds them from the output of the root buffer
that the ``clk`` port drives, through one ``sg13g2_buf_16`` in the street at the
centre of each window row and one ``sg13g2_buf_8`` at each macro's clock pins. Every
register leaf lies below that root output by the tree's whole depth, so the
difference is that depth less the branch's two buffers, about 0.9 ns. A check before
routing holds it: ``make wide-read-lead`` reads the database after the tree with
wires estimated from the placement and fails if any window macro's difference is
below 0.65 ns at the slow corner. In the clean rebuild of commit e217f62 the layout gives
0.74 to 0.86 ns there, and the stock tree's database fails it at 0.26 ns. The
constraints set no clock latency and no ideal clock, and the sign-off's timing on
propagated clocks measures the built difference on the routed layout (0.72 to
0.86 ns in ``make wide-read-clock`` on the whole sign-off run with ``--record`` at
commit fbf75ad). The prefetch and histogram macros are B's 256-word ones, whose
read keeps +0.85 ns even with equal arrivals, so they need no lead.

The macros' inputs pay for the early clock. Their registers are ordinary
leaves, so a path into a window macro loses 1.05 s + 0.1 Lm, about 0.82 ns at
the budget. The launch is a scan flop with 0.37 ns from clock to output:

.. list-table::
   :header-rows: 1
   :widths: 34 36 12 18

   * - Path at the slow corner
     - From
     - Setup, ns
     - Left for wire and gates, ns
   * - read address
     - the address register beside the macro
     - -0.60
     - 5.9
   * - read enables (``B_MEN``, ``B_REN``)
     - the enable register beside the macro
     - 0.45
     - 4.9
   * - write address and data
     - the fill's write registers beside the prefetch macros, across the
       centre channel
     - -0.59
     - 5.9
   * - write enables (``A_MEN``, ``A_WEN``)
     - the fill's write register, through the row-parity gate
     - 0.45
     - 4.9

The setups are the Liberty's worst edge at 100 ps of slew on both pins, and
the last column is after the 5% derate. The longest of these wires run from
the north band down the centre channel to the south row and along a bank, up to
about 2 mm, which takes 2 to 2.5 ns with its buffers (estimate), so every input
keeps more than 2.4 ns. A's worst macro input had +3.727 ns in its clean
rebuild (run record Fast grade, routes 1 to 3). The input side would run out
only at a lead of about 3 ns, and at the top of the range, 1.5 ns, the write
enables still keep about 1.6 ns.

The read registers stay ordinary leaves, so their next stage, the select into the
2x2 neighbourhoods of cycle 4, is timed like any path between registers. In A's
layout no path has less than +0.696 ns (the register port's crossing from the held
address to the read data, whole sign-off run with ``--record`` at commit fbf75ad),
this one included. A lead made by delaying the read registers instead would take s
from this path, and the tree must not build it that way. The read-clock report
(``make wide-read-clock``) gives each window macro's clock arrival with those of its
read registers and their place in the spread of the other leaves.

Hold gains at the macros' inputs and loses at the read registers. At the fast corner
the tree's delays scale by about 0.44 (A's registers take the clock at 1.32 ns on
the mean at the slow corner and 0.58 ns at the fast one, whole sign-off run with
``--record`` at commit fbf75ad), so the lead is about 0.33 ns there (estimate). The
margins below include the 50 ps of hold uncertainty and the derates, with d the delay
of the wire and any gate behind the launch:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Hold, ns
     - Slow, needs
     - Slow, margin
     - Fast, needs
     - Fast, margin
   * - read address
     - 0.85
     - 0.13 + d
     - 0.34
     - 0.07 + d
   * - write data, 512x32 and 512x16
     - 0.98, 0.76
     - 0.00 + d, 0.22 + d
     - 0.37, 0.29
     - 0.04 + d, 0.12 + d
   * - memory and read enables
     - 0.38, 0.41
     - 0.60 + d, 0.57 + d
     - 0.18, 0.19
     - 0.23 + d, 0.22 + d
   * - read-data register after the macro's fastest output (6.30 ns slow,
       2.30 ns fast)
     - -0.24
     - 5.4
     - -0.10
     - 1.9

Not every margin is positive without wire. The 512x32 write data has 0.00 ns plus its
wire at the slow corner, and at a difference of 0.65 ns it would miss by 0.09 ns less
its wire. The flow's hold repair after the tree and after global routing, with the 143
MHz grade's hold margin, covers it as it covers the macros' inputs in A, and the
sign-off's slack check holds hold at both corners. The layout holds +0.108 ns at the
fast corner after repair, and at least +0.144 ns into the window macros' pins (whole
sign-off run with ``--record`` at commit fbf75ad).
With equal arrivals the read address would miss its hold at the slow corner by 0.58 ns
less its wire, so the lead also takes work off the hold repair.

Floorplan and outline
---------------------

We keep A's arrangement and derive the outline from A's with the floorplan
script's rules. The window rows set the width. A bank is now 685.49 + 3.36 +
402.61 = 1,091.46 um, 34.68 um narrower than B's 1,126.14 um, and its macros
are 219.77 um tall instead of 136.97 um. Two banks in a row, the centre channel
of 120 um, two end gaps of 40.32 um (whole sites) and two sites for rounding
make a core of 2,384.64 um, 69.60 um narrower than A's 2,454.24 um. After
snapping to sites the two halves of a bank stand 3.79 and 3.47 um apart, above
the 3.36 um that the well rules need, and the centre channel is 120.11 um.

The north row's four macros take 2,243.04 um on the site grid, as in A. At A's
end gaps its three channels would shrink from 43.20 to 20.16 um. Each channel
carries a third of the 104 frame-store pins and their wires through the row.
That would be 35 pins in 20.16 um, one every 0.58 um, on 42 tracks each of
Metal2 and Metal4, of which the global router's adjustments leave about 50 for
the 35 wires. The first plan kept A's channels of 43.20 um and gave the other
12.0 um to the two end gaps, which would have needed a new setting of the
floorplan script. Route 1 was built by A's rules instead, with A's end gaps of
40.32 um: its channels are 20.53, 20.53 and 20.21 um, with 35, 35 and 34
frame-store pins over them at a pitch of 0.565 to 0.582 um. Its global route
had no overflow and its detailed route no DRC marker, so the north row keeps
A's end gaps and the floorplan script needs no new setting.

The logic does not grow with the window (estimate: the patch changes counters,
clamps and address logic of a few hundred cells). A's floorplan counts
459,716 um2 of cells and 117 spare clusters of 131.5 um2, 475,107 um2 in all,
in 476.15 um of rows between the macro rows, which is 40.7% of their area
(floorplan log at commit fbf75ad). The derivative's rows are sized at 40.4%, a
little below A's share, so that the bands keep about A's placement density and
routing per micron of row. At 2,384.64 um that logic needs 493.16 um of rows,
and the core is 136.97 + 2 x 219.77 + 4 x 40 + 493.16 = 1,229.67 um, rounded up
to 326 rows of 3.78 um, 1,232.28 um. A's north share of 0.173, from the flops of
the fill, the noise estimator and the register file, gives a street of 108
rows and a north band of 87.53 um. At the placement density of 0.62 they need
265.8 and 55.6 um, so both fit.

The core is sized by this share and not by a starting utilization: the layout
setting ``FLOORPLAN_BAND_FILL`` (0.404) tells the floorplan script to make the
rows between the macro rows hold the cells and spares at that share. A core at
A's 54% would make a die of 3,290,632 um2, above the 3,100,000 um2 allowed, so
54% cannot be met. The floorplan check holds the die to at most 3,100,000 um2
and at most A's width of 2,474.4 um, and reports the utilization and aspect
ratio against A's without holding them to a range.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item (south to north)
     - 143 MHz grade, um
     - Wide-search, um
   * - south macro row (odd window banks)
     - 136.97
     - 219.77
   * - halo on its pin edge
     - 40
     - 40
   * - street
     - 393.12
     - 408.24
   * - halo on the middle row's pin edge
     - 40
     - 40
   * - middle macro row (even window banks)
     - 136.97
     - 219.77
   * - halo on the middle row's back edge
     - 40
     - 40
   * - north band
     - 83.03
     - 87.53
   * - halo on the north row's pin edge
     - 40
     - 40
   * - north macro row
     - 136.97
     - 136.97
   * - core
     - 2,454.24 x 1,047.06
     - 2,384.64 x 1,232.28
   * - die
     - 2,474.4 x 1,069.7
     - 2,404.8 x 1,255.0

As in A's column, the band heights are the floorplan script's shares of the rows
between the macro rows, and the rows that touch a halo are cut. The die is 3,017,928
um2, 97.4% of the 3,100,000 um2 allowed, with an aspect ratio of 1.92. Its margin of
82,072 um2 is 34.1 um of height, which would hold 6.9% more logic at the same share
of the rows. The macros take 1,256,069 um2 (four 512x32 of 150,650 um2, four 512x16
of 88,482 um2 and 299,542 um2 for the other four), 341,378 um2 more than A's 914,691
um2, while the logic stays. With the logic's 475,107 um2 the starting utilization is
58.9% of the core's 2,938,544 um2, against A's 54.1%. These figures rest on A's cell
area, and the floorplan script works them out again from the derivative's own
netlist. There it counts 462,866 um2 of cells and 118 spare clusters, and gives a
core of 2,384.64 x 1,236.06 um (327 rows, a street of 412.02 um and a north band of
87.53 um), a die of 2,404.8 x 1,258.7 um (3,027,018 um2, aspect ratio 1.91) and
58.8% at the start (floorplan log at commit fbf75ad).

The pins keep A's sides, groups and order. The links spread over the middle
half of the street on the west and east edges (202.2 um, A 196.6 um), the
frame-store pins stand over the north row's channels, and the register port,
clocks, resets and test ports stay in the south row's centre channel, which is
120.11 um wide (A: 120.53 um). The read-data registers stay in strips four rows deep
along each macro's pin edge, just outside its halo, and the script finds them
from the macros' outputs as before. The fill's write data and addresses reach
the odd banks through the middle row's centre channel, which is now 219.77 um
long instead of 136.97 um.

The grid is A's. TopMetal1 straps run north-south at a 50.4 um pitch, and the
Metal5 straps over each macro at a 20 um pitch take its Metal4 supply stripes,
about eleven a window macro instead of seven. The rails between TopMetal1
straps are as long as A's and the cells fill the rows to A's share, so we
expect a static drop of the order of A's 0.07% (estimate), against the limit of
2%. The rows between the macro rows cover 1.182 mm2 (A: 1.169 mm2), so A's
spare rule gives about as many clusters as in A, about 3% of the instances on a
pitch of at most 90 um. Scan keeps nine chains, eight of about 600 ``clk``
flops and the ``cfg_clk`` chain, and the 196 clock gates are B's.

Targets and checks
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target, as in B unless given
     - Where it is held
   * - die at most 3,100,000 um2 and no wider than A's 2,474.4 um, a
       rectangle, core sized by A's share of the rows (``FLOORPLAN_BAND_FILL``),
       utilization (58.9% planned, 58.8% in the layout) and aspect ratio
       (1.91) reported against A's and not held
     - floorplan check (``make wide-check-floorplan``), sign-off goal
       ``die_area_um2``
   * - pins on A's sides and in A's order
     - floorplan check (sides and layers), floorplan script (order)
   * - 12 macros in three rows with their pins toward the logic, halos and
       read-register strips
     - floorplan check, sign-off's macro and placement checks
   * - the north row at A's end gaps, three channels of 20.21 to 20.53 um with
       the frame-store pins over them
     - floorplan script, and a global route with no overflow before the
       detailed route
   * - nine scan chains, spares about 3% in clusters at most 100 um apart with
       the flops clocked and on chains
     - floorplan check, scan shift through every chain
       (``make wide-scan-shift-final``)
   * - at least 196 clock gates
     - the routed netlist
   * - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on
       TopMetal2
     - floorplan check (routing layers), sign-off's routing and grid checks
   * - static drop within 2%
     - sign-off's drop check
   * - 7.0 ns, the 143 MHz grade's modes and port budgets, hold at every
       corner
     - sign-off's timing checks (slack, sdc, constrained, exceptions,
       electrical)
   * - each window macro's clock pin at least 0.65 ns (0.75 ns planned, up to
       1.5 ns) ahead of the earliest of its read registers at the slow corner,
       as a difference of arrivals, built by ``flow/scripts/window_clock.tcl``
       after the tree, with no clock latency in the constraints
     - ``make wide-read-lead`` before routing (fails below 0.65 ns), sign-off's
       slack and clocks checks on propagated clocks, read-clock report
       (``make wide-read-clock``)
   * - hold at both corners, the 512x32 write data included
     - the flow's hold repair, sign-off's slack check
   * - B's function with the ±208 clamp, its count in ``STAT_CLAMP`` and
       ``STATUS.clamp_seen``, ``ID`` 0x7A12
     - the seven bench runs with ``+revision_b +wide_search`` on the RTL and
       the netlists (sign-off's bench and gatesim checks)
   * - throughput at least 0.99, latency 20 cycles (at most 24)
     - sign-off goals ``bench_pixels_per_cycle`` and ``bench_latency_cycles``
   * - coverage and mutants on the derivative
     - sign-off's coverage and mutant checks
   * - placed netlist equal to the derivative's own RTL
     - equivalence in CI (``make wide-equiv``), sign-off's equiv and rtl
       checks on the final netlist
   * - no control output unknown after reset
     - four-state runs of the RTL and the routed netlist
       (``make wide-four-state``, ``make wide-four-state-final``)
   * - at most 60,000 cells
     - sign-off's size check
   * - power at the workload, recorded against B's from the same rebuild,
       with no target
     - sign-off's power check
