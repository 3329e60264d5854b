==========================================
Temporal noise reducer integration notes
==========================================

``tnr`` is delivered as one hardened block in three revisions with the same pins
and footprint. Revision A reads the chroma curve at the luma index and revision
B at the larger of the two indices, and B adds the sticky ``STATUS.clamp_seen``
bit. Revision C, ``tnr_c``, has B's function, and its ``rst_n`` also resets the
register port's ``cfg_clk`` side, which removes a power-up fault that the other
revisions and the derivatives keep (section Power-up order). ``ID`` tells the
three apart. A fast grade, ``tnr_fast``, has revision B's function at 166.7 MHz
in the same outline and pins. It reads the same ``ID`` as B, so the chip tells
the two apart itself. The compact derivative, ``tnr_compact``, has B's function
in a smaller outline, and the low-power derivative, ``tnr_lp``, has B's function
in A's outline and pins at about 70% of B's power. The wide-search derivative,
``tnr_wide``, has B's function with a horizontal vector range of ±52 pixels in
an outline of its own. These notes list what the chip must provide around the
block. The ports, registers and reset behaviour are specified in *Temporal noise
reducer ports and registers* (cited as "the interface"), and the design,
floorplan and timing budgets in *Temporal noise reducer specification*.


Revisions and grades
====================

.. list-table::
   :header-rows: 1
   :widths: 15 11 14 12 12 12 12 12

   * - Item
     - Revision A
     - Revision B
     - Revision C
     - Fast grade
     - Compact derivative
     - Low-power derivative
     - Wide-search derivative
   * - ``clk``
     - 143 MHz (7.0 ns)
     - 143 MHz (7.0 ns)
     - as B
     - 166.7 MHz (6.0 ns)
     - 143 MHz (7.0 ns)
     - 143 MHz (7.0 ns)
     - 143 MHz (7.0 ns)
   * - ``ID``
     - 0x7A01
     - 0x7A02
     - 0x7A03
     - 0x7A02
     - 0x7A02
     - 0x7A02
     - 0x7A12
   * - power-up order of the resets
     - ``cfg_rst_n`` asserted before ``rst_n`` is released (section Power-up
       order)
     - as A
     - any order, since ``rst_n`` also resets the register port's ``cfg_clk``
       side
     - as A
     - as A
     - as A
     - as A
   * - ``STATUS`` bits
     - [0] ready, [1] busy; [2] reads 0
     - [0] ready, [1] busy, [2] clamp_seen (set by a clamped vector, cleared
       by a read of ``STATUS``; a clamp in the read's cycle is kept for the
       next read)
     - as B
     - as B
     - as B
     - as B
     - as B
   * - chroma curve index
     - the luma index
     - the larger of the luma and chroma indices
     - as B
     - as B
     - as B
     - as B
     - as B
   * - port budgets (in, out)
     - links 3.2 and 3.5 ns, frame store 3.8 ns, register port 15 ns
     - as A
     - as B
     - links 2.75 and 3.0 ns, frame store 3.25 ns, register port 15 ns
     - as A
     - as A
     - as A
   * - outline
     - 2,474.4 x 1,069.7 um
     - as A
     - as B
     - as A
     - 2,474.4 x 907.2 um
     - as A
     - 2,404.8 x 1,258.7 um
   * - views (``make views``)
     - ``build/tnr/views/``
     - ``build/tnr_b/views/``, with the spare-cell map, the layer comparison
       and the LEF comparison against A
     - ``build/tnr_c/views/``, with the spare-cell map, the layer comparison
       against B and A and the LEF comparison against B
     - ``build/tnr_fast/views/``, with the spare-cell map and the LEF
       comparison against A
     - ``build/tnr_compact/views/``, with the spare-cell map
     - ``build/tnr_lp/views/``, with the spare-cell map and the LEF
       comparison against A
     - ``build/tnr_wide/views/``, with the spare-cell map
   * - clock latency at the registers, slow corner
     - 1.32 ns
     - 1.32 ns
     - 1.32 ns
     - 1.40 ns
     - 1.47 ns
     - 1.53 ns
     - 1.50 ns
   * - port skew, slow corner
     - 0.08 ns
     - 0.08 ns
     - 0.08 ns
     - 0.09 ns
     - 0.22 ns
     - 0.07 ns
     - 0.09 ns
   * - static IR drop at the workload, block alone
     - 0.07% of VDD
     - 0.07% of VDD
     - 0.07% of VDD
     - 0.09% of VDD
     - 0.07% of VDD
     - 0.06% of VDD
     - 0.15% of VDD
   * - power at the workload
     - 63.4 mW
     - 63.4 mW
     - 63.4 mW
     - 74.2 mW
     - 62.9 mW
     - 44.4 mW (about 49.2 mW at the true read rates)
     - 71.2 mW

The figures come from each level's whole sign-off run with ``--record`` on the layouts
made at commit fbf75ad (run record Spare reach over every band). B's LEF abstract equals
A's in outline, pins and obstructions (``make compare-lef``), so one abstract serves
both steppings in the chip's floorplan. Each revision has its own Liberty views, because
B's sign-off run finds 51 of its nets routed again. Revision C changes B's layout in
metal. Its LEF abstract equals B's in outline, pins and obstructions, antenna figures
included (``make compare-lef-c``), so it drops into B's place. Its Liberty views are its
own, because four of B's nets were routed again.

The fast grade's LEF abstract equals A's in outline, pins and obstructions, so it drops
into the same place. That comparison (``make compare-lef-fast``) is also the check that
the grade still takes A's core height and street, which its settings copy from A's
floorplan, because a change of A's floorplan moves A's outline, pins or obstructions and
fails it. The antenna figures of 239 of its 241 pins differ from A's (clean rebuild of
commit e217f62), because they describe its own wiring behind each pin, so the chip's antenna
check must read the fast grade's own abstract. Its Liberty views are its own.

The compact derivative's die is 162.5 um lower than A's, so its LEF abstract, Liberty
views and the places of its pins are its own. The pins keep A's sides, layers and order.
The 67 south pins stand exactly where they are in A, the 104 frame-store pins keep their
x positions on the lower north edge, and the 68 link pins on the west and east edges
spread over the middle half of the lower street (comparison of the two routed DEFs).

The low-power derivative's LEF abstract equals A's in outline, pins and obstructions
(``make compare-lef-lp``), and as for the fast grade the antenna figures of 238 of its
241 pins are its own (clean rebuild of commit e217f62). It reads window-bank words once
where B reads them again, which no port shows. The sign-off's power check prices each
memory read by the product of two pin probabilities that belong to one net, which
understates the derivative's reads more than B's. Priced at the true read rates the
derivative takes about 49.2 mW and B about 64.6 mW on the layouts made at commit
fbf75ad, so the chip's power budget should take 49.2 mW.

The wide-search derivative clamps horizontal vectors at ±208 quarter pixels (±52 pixels)
where B clamps at ±80, and a driver tells the range from ``ID`` (0x7A12). Its die is
69.6 um narrower and 189.0 um taller than A's, so its LEF abstract, Liberty views and
the places of its pins are its own. The pins keep A's sides, layers and order, and the
frame-store pins stand over the north row's three channels.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - What the chip provides
   * - ``clk``
     - 143 MHz (7.0 ns) in functional mode (166.7 MHz, 6.0 ns, for the fast
       grade) and 25 MHz in scan shift. It must run while either reset is
       held.
   * - ``cfg_clk``
     - 27 MHz, asynchronous to ``clk``, and 25 MHz in scan shift. It must run
       while either reset is held.
   * - ``rst_n``
     - asynchronous, active low, at least 256 ``clk`` cycles
   * - ``cfg_rst_n``
     - asynchronous, active low, at least 4 ``cfg_clk`` cycles

Both resets are released inside the block through synchronizers, so the chip
needs none for them. After ``rst_n`` the block is idle with ``CTRL`` at 0 and
its registers at their reset values, so software must program it again.

Power-up order
--------------

Revisions A and B, the fast grade and the compact, low-power and wide-search
derivatives have a power-up fault (interface, section Resets). In all of them
the register port's ``cfg_clk`` side is reset by ``cfg_rst_n`` alone and powers
up holding any state, which can be a raised request with a held write or read.
When ``rst_n`` ends before ``cfg_rst_n`` is first asserted, the block can
perform that access although no master made it, and a write to any register,
``CTRL`` included, then stays in place after the reset.

For these the chip must assert ``cfg_rst_n`` before it releases ``rst_n`` at
power-up. The first falling edge of ``cfg_rst_n`` must come no later than the
first rising edge of ``rst_n``. Asserting both resets together is the simple way
to meet this, and each reset keeps its minimum length.

The rule follows from the synchronizers' cycle counts. The ``clk`` side leaves
reset on the second ``clk`` edge after ``rst_n`` rises. Its request
synchronizer, which is reset with it, samples the ``cfg_clk`` side's request on
the third edge and passes it on at the fourth, and the access is performed on
the fifth. ``cfg_rst_n`` clears the request asynchronously, through the
synchronizer's clear, its four delay cells, the bypass mux and the request
register. ``make request-clear`` times that path on a level's routed layout at
the slow corner, with the slow SPEF of its views, where no constraint bounds it.
In the clean rebuild of commit e217f62 it takes 3.34 ns in A, B and C, 3.92 ns in the
fast grade, and 4.19, 4.40 and 3.52 ns in the compact, low-power and wide-search
derivatives. When ``cfg_rst_n`` is asserted no later than the release of
``rst_n``, the request is therefore gone two ``clk`` periods less that path
and the setup time (about 0.35 ns) before the first sample, at least 9.2 ns at
143 MHz and 7.7 ns in the fast grade. The testbench runs an order inside this rule
from a random start of every register and memory word on A and B
(``make random-start-rule`` and ``make random-start-rule-b``).

Revision C needs no such rule. There ``rst_n`` also resets the register port's
``cfg_clk`` side, through that side's synchronizer, so the two resets may come
in any order as long as both clocks run. Its integration differs from B's in
one point. The register port goes into reset two ``cfg_clk`` cycles after
``rst_n`` is asserted as well as with ``cfg_rst_n``, so a transfer that is not
acknowledged by then is acknowledged only after the reset, once the master has
held its request through it (interface, section Resets).

Frame store
===========

The frame store keeps two output frames. At 1920 x 1088 a buffer is 1088 lines
of 480 beats of 80 bits, so the two take 10,444,800 bytes. The address of a
beat is ``{parity, line[10:0], beat[8:0]}``.

The store must answer each accepted request with one beat, in request order and
with no back-pressure, between one and 192 ``clk`` cycles after acceptance, and
the beat must show every pixel that was transferred on ``vid_out`` before the
request was accepted (interface, section Frame-store port). A 1080p frame takes
1,036,800 read beats, about 622 MB/s at 60 Hz, and while the block runs at full
rate it needs one beat every two cycles. The writer takes the pixels from
``vid_out`` and stores output frame n in the buffer that ``vid_out_parity``
names, at line y and beat x/4, which at 1080p60 is about 313 MB/s of writes. The
block reads buffer (n - 1) & 1 while it sends frame n, so the writer must follow
``vid_out_parity`` and not count frames by itself. This keeps the two in step
across a ``rst_n`` of the block alone.

The block asks for a frame's pixels only after the last pixel of that frame
has been transferred on ``vid_out``. A writer that queues pixels on their way
into the buffer must therefore let a read see them, or hold the read, from the
cycle after their transfer. The writer must also take the last pixel of a frame
without waiting for the next frame, which starts only after that transfer.


Video sources
=============

The pixel and vector sources send frames in stripe and column order with
``vid_in_first`` and ``mv_in_first`` on element 0 of each frame. The vector
source must not wait on the pixel link or on ``vid_out``, and the pixel source
must not wait on ``vid_out`` (interface, section Vector timing). At 1080p60 the
block takes 0.88 pixels per cycle on average and accepts at least 0.99 within a
frame, and it may hold the first pixel of a frame for up to 1,024 cycles after
the last pixel of the previous one when ``vid_out`` does not stall and the store
answers in time. One line of vertical blanking covers that.


Starting the block
==================

After both resets, software programs the block and then enables it:

1. Write the 96 entries of ``LUMA_CURVE`` (0x40 to 0x9F) and of
   ``CHROMA_CURVE`` (0xA0 to 0xFF). They reset to 0, which leaves the video
   unfiltered.
2. Write ``WIDTH`` and ``HEIGHT`` if the picture is not 1920 x 1088.
3. Write ``INDEX_SHIFT``, ``HIST_CTRL`` and ``NOISE_MANUAL`` if the reset
   values do not suit. The first two frames after ``rst_n`` always use
   ``NOISE_MANUAL``'s level.
4. Set ``CTRL.enable``, together with ``CTRL.noise_manual`` if the noise level
   is to come from ``NOISE_MANUAL``.

The sources may run before that. After ``rst_n`` the block drops input until
the first flags, and it then holds the first pixel until the frame can start.
The first frame after ``rst_n`` is passed through unfiltered.

To change the picture size at a known frame, clear ``CTRL.enable`` and let the
sources run on at the old size until ``STATUS.busy`` reads 0, because a clear
that comes after a frame's last pixel has been transferred on ``vid_out`` lets
one more frame start. Then write ``WIDTH`` and ``HEIGHT`` and set
``CTRL.enable`` again. What the sources offered beyond the last frame that was
started (pixel 0 and vectors 0 and 1, whose places do not depend on the size)
begins the next frame, and they go on from there at the new size.


Scan
====

The block has nine scan chains on ``scan_in[8:0]`` and ``scan_out[8:0]``. Chains
0 to 7 hold the ``clk`` flops, the spare flops among them, about 600 each, and
chain 8 holds the 48 ``cfg_clk`` flops. ``scan_en`` shifts the chains, and
``test_mode`` makes ``rst_n`` and ``cfg_rst_n`` act
directly, past their synchronizers. In shift both clocks run at 25 MHz. In
functional use the chip ties ``test_mode`` and ``scan_en`` to 0.

In revision C the first flop of the ``cfg_clk`` reset synchronizer captures
``rst_n`` where B's captures 1, so C's capture patterns must be generated from
C's netlist. Test mode bypasses the synchronizers as in B.

Power
=====

The block's supply pins, ``VDD`` and ``VSS``, are its TopMetal1 straps, which
run north-south over the whole block. The chip joins them from its TopMetal2
grid with vias. The block uses no TopMetal2, and no signal of the block runs
above Metal5, so TopMetal2 is free for the chip's grid and routing over the
block.

The block holds its static IR drop within 2% on each rail, counted from ideal
sources at its TopMetal1 pins. The two drops add, so the chip's budget must
leave 2% for the block and hold the drop of its grid to the block's pins within
the rest.


Hand-off views
==============

``make views`` builds the views of every level from its routed database into the
level's folder (table in section Revisions and grades) and checks the timing models, the
LEF abstract and the database against the routed layout. ``make signoff`` does the same
for all seven levels.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - ``tnr.gds``
     - the block's layout, cells and SRAM macros merged in
   * - ``tnr.lef``
     - the abstract: pins on Metal3 and Metal4, supply pins on TopMetal1, and
       obstructions over the whole die on Metal1 to TopMetal1
   * - ``tnr_slow.spef``, ``tnr_typ.spef``, ``tnr_fast.spef``
     - parasitics of the routed block at maximum, nominal and minimum RC
   * - ``tnr_func_CORNER.lib``, ``tnr_shift_CORNER.lib``
     - timing models of the functional and the scan shift mode at each corner
   * - ``tnr.v``
     - the routed netlist with scan chains and spare cells
   * - ``tnr.sdc``
     - the flow's constraints of the routed block with ``scan_en`` and
       ``test_mode`` free; the constraints by mode are ``constraints/tnr.sdc``
   * - ``liberty_check.txt``, ``lef_check.txt``, ``via_check.txt``
     - the checks of the models, of the abstract and of the database

Each folder also holds the routed database (``tnr.odb``) and DEF. The database is the
level's final one with every cut layer at the technology LEF's resistance (22 ohm on
Cont, 20 on Via1 to Via4, 4.0 on TopVia1 and 2.2 on TopVia2), which the views'
extraction uses, and with nothing else changed. The DEF and GDS are the flow's own files,
which the sign-off checked.

The level's ``final/tnr.spef`` is the flow's own final extraction, with the LEF's via
resistance, and its SPEF of each corner (``final/tnr_slow.spef`` and
``final/tnr_fast.spef``) scales it as the sign-off does. The flow timed the layout with
these, and they serve the flow's reports only. The block is timed with the views'
SPEFs.

Corners
-------

Each corner's models are written with that corner's SPEF, and the chip times the block
with the same pairs.

.. list-table::
   :header-rows: 1
   :widths: 12 26 26 16 20

   * - Corner
     - Standard cells
     - Memories
     - SPEF
     - Models
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - ``tnr_slow.spef``
     - ``tnr_*_slow.lib``
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``*_typ_1p20V_25C``
     - ``tnr_typ.spef``
     - ``tnr_*_typ.lib``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
     - ``tnr_fast.spef``
     - ``tnr_*_fast.lib``

The extraction uses the flow's rules, which are nominal, with each via at the
resistance that the technology LEF gives it. The platform's RC settings give a via a
tenth of that (2 ohm for Via1 to Via4 against 20), which had left about three quarters
of the nets' resistance out of release 1.5's SPEF (1.27 against 5.05 Mohm summed over
A's nets). The kit's minimum, nominal and maximum rules, run on release 1.5's layout of
A (run record Hand-off views by corner), gave 593, 670 and 748 pF and 1.14, 1.28 and
1.43 Mohm, that is 11.5% either side of nominal in both. Their nominal capacitance is
2.5 times the flow's rules' (273 pF), so they are not used directly. The slow and fast files are the nominal extraction with their
``*R_UNIT`` and ``*C_UNIT`` set to 1.115 and 0.885. The sign-off extracts its own
parasitics with the same nominal rules and scales capacitance alone by 12%. On release
1.5's layout of C its nominal extraction read 266.6 pF and 5.07 Mohm against the views'
273.7 pF and 5.05 Mohm.

Timing models
-------------

Each model is written in a session of its own, from the block's constraints in its mode
without their ``set_driving_cell`` lines, with the corner's libraries and SPEF and the
clocks propagated. The table says what a model carries and what the chip adds.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - In the model
     - Chip
   * - on-chip variation
     - the block's 5% derates in every setup, hold and recovery check at an
       input (late data against early clock); none in the delay arcs
     - derates the block's delay arcs like its own cells (``set_timing_derate
       -cell_delay`` and ``-net_delay``, 0.95 early and 1.05 late) and leaves
       timing checks at 1.0
   * - clock uncertainty
     - none
     - its own: 0.2 ns setup and 50 ps hold on ``clk``, 1.0 ns on ``cfg_clk``
   * - drivers
     - tables over the input slew, and each input's capacitance as a range from
       its effective capacitance for the kit's strongest buffer
       (``sg13g2_buf_16``) to its whole net, so early paths see the lighter and
       late paths the heavier load
     - its own driver at every input, up to ``sg13g2_buf_16``
   * - loads
     - tables over the load of each output
     - its own load at every output
   * - port budgets
     - the clock tree's earliest and latest paths of ``clk`` and ``cfg_clk``
     - budgets count from the mean clock arrival at the block's registers
       (1.32 ns for ``clk`` in A at the slow corner in its whole sign-off
       run with ``--record`` at commit fbf75ad), so the chip's registers on
       port paths are balanced to it
   * - scan shift
     - the ``tnr_shift_*`` models, written with ``scan_en`` and ``test_mode``
       at 1 and both clocks at 40 ns
     - loads the shift models in its shift mode and holds ``scan_en`` and
       ``test_mode`` by case analysis in both modes, since the models have no
       arc from them
   * - resets
     - recovery of ``rst_n`` against ``clk`` and of ``cfg_rst_n`` against
       ``cfg_clk`` as setup arcs, to the synchronizers' first stages (in shift
       mode to every register through the bypass); no removal; the block's own
       bound from each reset pin to its first stage is met in the block
     - times each release from its own register of that clock and sets no
       removal check (``set_false_path -hold`` from both resets); in revision
       C, ``rst_n`` also enters the ``cfg_clk`` synchronizer, where the chip
       sets a false path from ``rst_n`` to ``cfg_clk``

We put the OCV into the models because a derate on a setup or hold arc is not the flat
block's late data and early clock. In release 1.8's layout of A at the slow corner,
``vid_in_valid`` is
captured 1.771 ns after the pin by late data and 1.317 ns after the clock pin by the
early clock, with 0.340 ns setup, so the model's setup arc is 1.771 - 1.317 + 0.340 =
0.795 ns. With the input delay (3.2 + 1.477 ns) and the driver (0.032 ns) the chip reads
7.014 - 0.2 - 0.795 - 4.709 = 1.310 ns of slack, and the flat block 1.313 ns. A model
without derates has an arc of 1.687 - 1.386 + 0.340 = 0.640 ns, and a 5% late derate on
it gives 0.672 ns, 0.12 ns too little. The output ``vid_out_valid`` has a late
clock-to-output arc of 2.447 ns, which the chip's 1.05 turns into 2.569 ns, the flat
block's derated clock tree, flop and output buffer. Against 3.5 - 1.477 ns of output
delay both read 2.192 ns of slack.

``constraints/tnr_context.sdc`` holds these chip-side constraints around one
instance. It serves as the starting point of the chip's own.

Checks
------

``make check-liberty`` times every port of the level twice in the chip-side
constraints, at each corner and in both modes: around the model, and around the flat
routed netlist with the corner's SPEF and libraries and the 5% derates, as the sign-off
times it. Each port's worst setup and hold slack (recovery on the resets) is compared.
It fails on a port with an arc on one side only, on a port that neither side times
other than the clocks, ``scan_en``, ``test_mode`` and the resets' removal, on a line it
can't read, on a missing report, and on a model optimistic by more than 10 ps.

The tolerance follows from what the model leaves out. The wire resistance of the port
nets is covered by the capacitance ranges, which are pessimistic for any driver of the
kit. There is no clock path common to the chip's and the block's registers in the
check, so no reconvergence credit is lost. What is left is the interpolation between
the tables' index points, which can err either way. It is at most 1 ps at every level,
corner and mode, so 10 ps leaves room for chip operating points farther from the
index points, and half of the 20 ps that the block allows.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - slow
     - typical
     - fast
   * - A, B, C
     - +1 / -77 ps
     - +0 / -51 ps
     - +0 / -30 ps
   * - fast grade
     - +0 / -45 ps
     - +0 / -32 ps
     - +0 / -21 ps
   * - compact
     - +0 / -48 ps
     - +0 / -32 ps
     - +0 / -22 ps
   * - low power
     - +1 / -56 ps
     - +0 / -45 ps
     - +0 / -27 ps
   * - wide search
     - +1 / -78 ps
     - +0 / -50 ps
     - +0 / -28 ps

The figures are the worst optimistic and pessimistic differences, model less flat, in
both modes (the modes agree), in the clean rebuild of commit e217f62. The largest
pessimism is hold at inputs with long wires (``vid_out_ready``, 1.08 mm from its pin to its
input buffer in A, and the frame-store data), where the model's early load is the effective
capacitance for ``sg13g2_buf_16``. A weaker driver sees more of the wire, so the chip
gains that pessimism back as slack. No port needs a margin from the chip.

``make check-lef`` compares the abstract with the routed DEF and the GDS. The outline
must equal the die, every signal and supply pin must stand on the layer and at the
rectangles that the DEF gives it, no pin may be in one file only, the obstructions must
cover every shape that the GDS draws on Metal1 to TopMetal1 outside the pins, there
must be nothing on TopMetal2, and every signal pin must carry antenna figures (gate
area on inputs, diffusion area on outputs, and the partial metal areas of the layers its
net uses). In the clean rebuild of commit e217f62 all seven abstracts pass. Their
obstructions cover each layer whole, as the flow's abstracts of hardened blocks do, so
the chip reaches every pin from the block's edge.

``make check-vias`` reads the handed-over and the final database in the router and
compares each cut layer's resistance with the technology LEF's. It fails on a value that
differs, on a cut layer that only one side has, on any other layer value that differs
from the final database, on a layer line of the LEF that it can't read, and on a tool
session that fails. It also writes a DEF from the database and merges it into a GDS
with the flow's own KLayout step. The DEF must equal the final one byte for byte after
the leading comment lines, and the GDS must equal ``tnr.gds`` byte for byte apart
from the dates in its library and cell headers. In the clean rebuild of commit e217f62
all seven levels pass.

Planted faults show the checks failing: ``make check-liberty-removed-arc`` (a model
without ``vid_in_valid``'s hold arc) and ``check-liberty-optimistic-arc`` (its setup arc
lowered by 50 ps), ``make check-lef-moved-pin`` (``cfg_clk`` moved by one track) and
``check-lef-cut-obstruction`` (a strip cut out of the Metal2 obstruction), and
``make check-vias-platform-value`` (Via2 at the platform's 2 ohm) and
``check-vias-moved-cell`` (one cell moved by a site).


Estimates
=========

The memories come as abstract views: LEF, Liberty at the three corners and a
behavioural model, with their GDS merged into the layout. Every figure that passes
through a memory is therefore an estimate: the timing at the memory pins (from the
Liberty tables, not from an extraction of the macro), the memories' share of the power
(25.4 mW of 63.4 mW at the workload in A, 29.3 mW of 74.2 mW in the fast grade, from
the Liberty internal power, whole sign-off runs with ``--record`` at commit fbf75ad),
the static drop,
which takes the memories' current from the same power figure, and the fast-corner hold
into the memories, which pairs the cells at -40 C with the memories' -55 C view. LVS
treats the three memory kinds as black boxes and checks only the nets at their pins.
