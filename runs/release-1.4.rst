Release 1.4
===========

Release 1.4 adds the wide-search derivative ``tnr_wide`` (revision B's function with a
horizontal vector range of ±52 pixels from a 128-pixel window in the kit's 512-word
two-port macros, at 143 MHz, route 1 of the derivative) to revision A (route 6), revision
B, the fast grade (route 3) and the compact (route 5) and low-power (route 6) derivatives,
which are unchanged from release 1.3. The derivative's RTL patch comes from commit
981c4d3, its layout settings and clock branch from commit 30a364e, and its record from
commit 97cc25e. The release is the commit that adds this record, and the README and Status in detail name it.

The testbench and model changed for the derivative, and the rows of the section Testbench
and model against release 1.3 below list every change with its reason. The five released
levels' netlists and layouts are those of release 1.3, byte for byte, and they pass their
sign-off with the new testbench.

Release run
-----------

``signoff run signoff/tnr_wide.toml --release`` at commit 97cc25e, in the project's
workspace on the layout of route 1 (whose synthesized netlist and routed DEF equal those of
the clean rebuild below), ended in SIGNOFF PASS in 12 minutes::

  PASS  lock         2 of 2 items passed, 0 s
  ...
  PASS  lvs          14 of 14 items passed, 657 s
  PASS  drc          3 of 3 items passed, 670 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       1 of 1 items passed, 54 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tnr_wide: 31 passed; not applicable: frozen, rebuilt, levels

Like the other release runs of a block of this size it leaves out the kit's extra DRC
rules, which the recorded run applied (0 markers). The release runs of A, B, the fast
grade and the compact and low-power derivatives are those of releases 1.0 to 1.3.

Clean rebuild
-------------

A fresh clone of commit c488284 with an empty build folder ran ``make signoff``, which
rebuilt A, B and the four derivatives from the RTL to GDS and then ran the six sign-off
runs, four at a time, beside the own checks. It took 77 minutes 23 seconds, and every step
passed, with each record check at 18 of 18::

  prove              PASS in 56 s
  ...
  wide-check-floorplan PASS in 23 s
  wide-reach-fault   PASS in 12 s
  wide-read-lead     PASS in 3 s
  signoff-run        PASS in 2222 s
  signoff-run-b      PASS in 2242 s
  fast-signoff-run   PASS in 2125 s
  compact-signoff-run PASS in 2024 s
  lp-signoff-run     PASS in 3853 s
  wide-signoff-run   PASS in 4119 s
  signoff-run verdict: SIGNOFF PASS tnr: 30 passed; not applicable: lock, frozen, rebuilt, levels
  signoff-run-b verdict: SIGNOFF PASS tnr_b: 31 passed; not applicable: lock, rebuilt, levels
  fast-signoff-run verdict: SIGNOFF PASS tnr_fast: 30 passed; not applicable: lock, frozen, rebuilt, levels
  compact-signoff-run verdict: SIGNOFF PASS tnr_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  lp-signoff-run verdict: SIGNOFF PASS tnr_lp: 30 passed; not applicable: lock, frozen, rebuilt, levels
  wide-signoff-run verdict: SIGNOFF PASS tnr_wide: 30 passed; not applicable: lock, frozen, rebuilt, levels

The synthesized netlists and routed DEFs of A, B, the fast grade and the compact and
low-power derivatives equal those of release 1.3's clean rebuild byte for byte, and the
wide-search derivative's equal those of its recorded route 1. The five released levels
pass with the new testbench, whose workload run now also holds the throughput and the
frame gap. The lock check has nothing to judge in a clone outside the project's workspace,
so it is not applicable there, and it passes in the workspace and in the release run.

An earlier rebuild, from a fresh clone of commit dfbba6c, gave the same netlists and DEFs.
There ``make signoff`` started all six sign-off runs at once while a seventh run shared the
machine, the machine ran out of memory, and the runs of B and the derivative were killed.
Run again alone on that build at commit 0c1f265, both ended in SIGNOFF PASS with the
record check at 18 of 18. Since then ``make signoff`` runs at most four at a time
(``SIGNOFF_JOBS``).

Power against B
---------------

From the clean rebuild of commit c488284 the power check gave B 62.28 mW and the
wide-search derivative 71.00 mW at the workload in func mode at the typical corner, 8.72 mW
or 14.0% more, with no target. The memories take 33.53 mW against B's 25.41 mW, since a
512-word macro draws more a read, and registers, clock network and combinational logic
stay within 0.33 mW of B's (22.74, 10.78 and 3.95 mW against 22.59, 10.45 and 3.83 mW).

Read path before and after the clock branch
-------------------------------------------

The run record of the wide-search derivative gives the read-clock reports of both trees.
With the stock tree the window macros were clocked 0.27 to 0.45 ns ahead of their
read-data registers at the slow corner and three reads missed (worst -0.039 ns on the
read, -0.067 ns on the run's worst endpoint). With the branch of
``flow/scripts/window_clock.tcl`` they are clocked 0.86 to 0.97 ns ahead on the routed
layout, the read keeps at least +0.431 ns, the macros' inputs 2.34 ns, the read-data
registers' next stage 3.03 ns and hold into the macros +0.217 ns at the fast corner.
Before routing, ``make wide-read-lead`` gives 0.913 ns at least on route 1's database and
fails the stock tree's at 0.260 ns.

Testbench and model against release 1.3
---------------------------------------

We compared the testbench and the reference model with those of release 1.3 as
the git diff of ``tb/`` and ``model/`` from release 1.3's commit 7d9a9cb to
commit b9474aa, and every change in it came with commit 332bc31. The default
runs, those without ``+wide_search``, are meant to drive the ports and draw
their random numbers as in release 1.3, and the port hash case
(``tests/cases/wide_bench/port_hash.sv``) is there to show it. Bound into the
testbench, it folds the value of every port at each rising edge of ``clk`` and
of ``cfg_clk`` into two 64-bit hashes and prints them with the count of ``clk``
edges at the end of the run, so that a run of the release 1.3 testbench and the
same run of this one (same test, seed and settings) can be compared, but it
sees nothing of the testbench's own checks.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - File
     - Change
     - Reason
   * - ``model/tnr_model_pkg.sv``
     - A second horizontal limit ``WIDE_VECTOR_LIMIT_X`` of 208 and the
       function ``vector_limit_x``. The frame model has a member ``limit_x``,
       which its constructor sets to 80 and which ``set_vector`` clamps with.
     - The derivative clamps ``x_raw`` at ±208 quarter pixels (±52 pixels),
       so the model takes the range as a setting. Its default is revision
       B's ±80, so a model whose range is not set clamps as in release 1.3.
   * - ``model/tnr_model_pkg.sv``
     - ``ID_WIDE_SEARCH`` (0x10), and an argument ``wide_search`` with a
       default of 0 for ``id_value`` and ``register_reset_value``. The
       comment on ``ID`` names bit 4.
     - ``ID`` reads 0x7A12 on the derivative, with bit 4 of the stepping byte
       set for the range of ±52 pixels, so that a driver can tell the range.
       With the argument at 0 both functions return release 1.3's values.
   * - ``tb/tnr_tb.sv``
     - The settings ``wide_search`` and ``limit_x`` and the plusarg
       ``+wide_search``, which sets ``limit_x`` to 208. A run with
       ``+wide_search`` and without ``+revision_b`` stops with a fatal error,
       and the start line names the wide search.
     - The range becomes a setting of the testbench whose default is B's. The
       derivative is revision B's function, so the wide range on A's function
       would test nothing that ships. Without the plusarg the start line
       reads as in release 1.3.
   * - ``tb/tnr_tb.sv``
     - The reset values of the register shadow, the expected value of the
       static ``ID`` register, the registers run's read-only check and the
       resets run's ``ID`` read across a ``cfg_rst_n`` pulse take their value
       from ``id_value(revision_b, wide_search)``.
     - Every check of ``ID`` must expect 0x7A12 on the derivative. In the
       default runs the value is release 1.3's.
   * - ``tb/tnr_tb.sv``
     - ``compute_model`` sets the model's ``limit_x`` to the run's.
     - The expected pixels, the clamp count in ``STAT_CLAMP`` and
       ``STATUS.clamp_seen`` must follow the run's clamp. In the default runs
       it sets 80, which the model has anyway.
   * - ``tb/tnr_tb.sv``
     - A random stream of its own, ``wide_random``, seeded with
       ``seed * 16 + 8``.
     - Every draw that only the wide range makes comes from this stream, so
       the other streams draw in the default runs exactly as in release 1.3.
       That is what the port hash is meant to show.
   * - ``tb/tnr_tb.sv``
     - With wide search, ``make_frame`` pans the scene by a random step of up
       to ±60 pixels a frame (summed in ``pan_x``) instead of one pixel, and
       ``spread_vectors`` redraws the horizontal component of every vector.
       Of the vectors 55% follow the pan within ±3 quarter pixels, 25% lie
       anywhere within the limit plus 24, 15% lie in the band of
       ``band_vector`` and 5% anywhere in the 10-bit range. Every frame also
       records its shifts in ``frame_shift_x`` and ``frame_shift_y``.
     - All seven runs must take vectors across ±52 pixels and beyond, with
       the clamps counted in ``STAT_CLAMP`` and ``STATUS.clamp_seen``. A pan
       of up to 60 pixels lets vectors that follow the motion reach the clamp
       at ±208 and pass it. The recorded shifts serve the full-size run's
       preload. In the default runs the frame is filled by the same call with
       the same draws as before, and the shifts are only recorded.
   * - ``tb/tnr_tb.sv``
     - ``band_vector`` returns a magnitude from 81 to the limit with a random
       sign, or the limit itself when the limit is B's.
     - The band from 81 to 208 quarter pixels is what revision B clamps and
       the derivative takes, so the runs need vectors in it. Only code of the
       wide search calls it.
   * - ``tb/tnr_tb.sv``
     - ``reach_vectors`` redraws the vectors in the eight columns next to
       each picture edge of every stripe. It draws full reach at ±limit,
       beyond it by 1 to 40, a vector that takes the block's first pixel onto
       the left edge or its last onto the right edge, a vector within the
       range, or one in the band. The edge columns themselves take the first
       six of these in turn, and values beyond the 10-bit range are folded to
       ±limit. With wide search the edges run calls it for its three frames
       of 200 x 48 and its three of 64 x 32.
     - These are the directed cases at full reach at both picture edges, at
       stripe and frame starts, and in the 64 x 32 frame, which is narrower
       than the window. In the derivative only columns 0 to 6 and the last
       seven can clamp horizontally (Temporal noise reducer specification,
       section Wide-search derivative, subsection Window and reads), and the
       eight columns cover them. The turn of six cases makes every extreme
       appear in every run and not only by chance.
   * - ``tb/tnr_tb.sv``
     - ``edge_vectors`` draws the edge columns' vectors up to ``limit_x``, and
       its vectors beyond the clamp from ``limit_x + 1``, where it had 80 and
       81.
     - Under wide search the edges run's edge columns must reach ±208 and
       pass it. In the default runs ``limit_x`` is 80, so the bounds and the
       draws are release 1.3's.
   * - ``tb/tnr_tb.sv``
     - In the sticky run, ``clamped_vector`` and the vectors within the clamp
       are drawn against ``limit_x``.
     - The sticky run sets ``STATUS.clamp_seen`` with exactly one clamped
       vector in a frame. Under wide search a vector drawn beyond B's ±80 can
       lie inside ±208 and not clamp, so the one vector is drawn beyond ±208
       and the others cover the whole wide range. The default draws are
       release 1.3's.
   * - ``tb/tnr_tb.sv``
     - Reach bins (``reach_counts``, ``count_reach_bin`` and
       ``count_reach``), counted from the vectors of every filtered frame when
       ``compute_model`` runs, and ``report_reach`` after the run under wide
       search. A run fails on an empty bin that it needs. Every run needs the
       two bins of the band and of vectors beyond the clamp, the edges and
       full-size runs need every bin, and only the full-size run needs the
       1920 x 1088 bin.
     - They show from the vectors that the block took, not from the
       generator, that each run covered the band and beyond it, and that the
       directed runs reached full reach and beyond at column 0 and the last
       column, at stripe and frame starts and ends, at 64 x 32 and at
       1920 x 1088. In the default runs the bins are counted but never
       printed or checked, and nothing at the ports changes.
   * - ``tb/tnr_tb.sv``
     - A full-size run (``+test=full_size``) sends one 1920 x 1088 frame
       between two frames of 64 x 32, with each frame's geometry written
       once the frame before has started, a prompt store and no stalls, edge
       vectors, and reach vectors under wide search. It fails below 0.99
       pixels per cycle in the large frame. ``preload_store`` first writes
       the store buffer that the large frame reads with the scene as the
       frame before would have shown it. The run has a watchdog of 3,000,000
       cycles and a store of 1088 lines.
     - This is the directed case at 1920 x 1088, the largest frame at full
       reach with its throughput. Frame 0 writes only 64 x 32 of that buffer,
       so without the preload the large frame's references would be random
       power-up contents that match nothing. The run is outside the seven
       runs and changes none of them. It also runs on A and B at the default
       range.
   * - ``tb/tnr_tb_frame_store.sv``
     - The line count of each buffer is set at run time (``lines``). The
       arrays ``memory`` and ``writer`` are sized when ``initialize`` runs,
       which takes the count and defaults to ``LINES``, and every bound is
       checked against ``lines``.
     - The full-size run needs 1088 lines a buffer, and a fixed size would
       make every other run allocate and fill about 4.5 million words. The
       other runs keep 128 lines, so the size, the initial draws and the
       bounds are release 1.3's.
   * - ``tb/tnr_tb.sv``
     - The workload run fails below 0.99 pixels per cycle over frames 1 to 3,
       and when a frame's first pixel is accepted more than 1,024 cycles
       after the previous frame's last one.
     - The throughput of at least 0.99 (Temporal noise reducer ports and
       registers, section Latency and throughput) is now held in the run as
       well as by the sign-off's goal. The bound of 1,024 cycles (section
       Frame start) matters more in the derivative, whose frame start takes
       up to about 632 cycles against the noise scan's about 550, by the
       estimate of the specification's section Wide-search derivative. This
       reaches the default runs, because both checks apply to the workload
       run of every level. The stimulus does not change.
   * - ``tb/tnr_tb.sv``
     - The power-up order ``request_pending``. After ``rst_n`` it starts a
       write of 0xC3 to ``NOISE_MANUAL`` and asserts ``cfg_rst_n`` after the
       ``cfg_clk`` edge that took the request and before the acknowledge, and
       it fails if the acknowledge came first. A read of the register waits
       for the first cycle after ``cfg_rst_n``. ``check_pending_outcome`` and
       ``check_power_up_registers`` then check the read and every register.
     - The status record (Status in detail) listed that the order with
       ``rst_n`` ended before ``cfg_rst_n`` is first asserted might never
       reach a request pending on the ``cfg_clk`` side, and this order
       reaches it on purpose. The checks hold the rules of the ports and
       registers document: the cut write is performed whole or not at all
       (section ``cfg_rst_n`` alone), the access in the first cycle after the
       reset is performed (section First access after a reset), and every
       other register holds its reset value. The default orders never run
       it.
   * - ``tb/tnr_tb.sv``
     - The power-up order ``random_request``. The block runs unreset only
       until the first ``clk`` edge of the ``rst_n`` pulse, and ``cfg_rst_n``
       is asserted 0 to 12 cycles after ``rst_n`` ends. Every register is
       read back after power-up.
     - From the random start the ``cfg_clk`` side can power up holding a
       request, and this order keeps that request waiting through ``rst_n``
       into the cycles before the first ``cfg_rst_n``. The read-back shows a
       write that no master made. The other orders still run unreset for 8
       to 40 cycles with the same draw as before.
   * - ``tb/tnr_random_start_check.sv``
     - The count of memory words that start at a value other than 0 runs
       over the array's own size (``$size``), and the limit is 15/16 of it.
     - The derivative's window macros have 512 words. For the 256-word
       arrays the limit stays 240 and the messages read as before.
   * - ``tb/tnr_random_start_check.sv``
     - A monitor of the request held on the ``cfg_clk`` side. It prints that
       request when ``rst_n`` and when ``cfg_rst_n`` are first asserted, and
       each access that the ``clk`` side performs before the first
       ``cfg_rst_n``. The orders ``request_pending`` and ``random_request``
       fail when no request is pending at the first ``cfg_rst_n`` after
       ``rst_n``.
     - The two new orders must be seen to reach the state that they were
       added for, and the printed accesses show when the block performs a
       write that no master made. In the default orders the monitor only
       adds lines to the log.
   * - ``tb/tnr_tb.sv``
     - In the resets run under wide search, the ``rst_n`` pulse during
       frame 2 is drawn in the first half of its range (pixel 300 to about
       1,650), and the run stops with a fatal error if no frame-store request
       is outstanding in the rest of the frame.
     - This fix takes effect only under ``+wide_search``. The wide window's
       fill has fetched the whole 128 x 32 frame by about pixel 2,900, so a
       late draw would wait for a request that never comes. The default
       draw and the value used are release 1.3's.
   * - ``tb/tnr_tb.sv``
     - In the registers run under wide search, the curve index for the write
       during frame 2 is estimated from frame 1's luma errors at frame 2's
       noise gain and shift.
     - This fix takes effect only under ``+wide_search``. The spread vectors
       drive the noise estimate up, so frame 2 can run at a far lower gain
       than frame 1, and frame 1's most common index may then change no pixel
       of frame 2. The default runs keep release 1.3's count of frame 1's
       indices.

The bad-input cases are patches to a copy of the sources. In
``tests/cases/wide_bench/``, ``extra_draw.patch`` draws one more number from the
content stream in every frame, as a change of the default stimulus would, and
is meant to make the port hash of every run differ from that of the unchanged
testbench. ``late_cfg_reset.patch`` asserts ``cfg_rst_n`` four or five
``cfg_clk`` edges after the edge that took the write, once it has been
acknowledged, and is meant to make the resets run with
``+power_up=request_pending`` fail in both revisions from a two-state start.
``no_reach_vectors.patch`` removes the reach vectors from the edges run, so that
no vector reaches +208 at column 0 or -208 at the last column, and is meant to
make the edges run with ``+revision_b +wide_search`` fail on its empty reach
bins. ``workload_slow_store.patch`` lets the frame store take only three
requests in ten, and is meant to make the workload run fail its throughput
and frame-start checks in every revision. In ``tests/cases/wide_search/``,
``reach_of_b.patch`` plants revision B's rule for issuing a position (at
least ``1 + min(3, last - c)`` columns ahead) in the derivative's address
generator, so that a position can read columns that the fill has not
written, and is meant to make the workload run with
``+revision_b +wide_search`` report the assertion ``window_columns_written``.

Each was run once in a scratch copy and did so. With ``extra_draw.patch`` the edges run's
port hash on A differed from the unchanged testbench's. ``no_reach_vectors.patch`` failed
the edges run with 3 errors, ``workload_slow_store.patch`` the workload run with 4 and
``late_cfg_reset.patch`` the resets run with 1. ``make wide-reach-fault`` runs the last
case in the clean rebuild.

Changes that reach the default runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One change alters what a default run does. The workload run of A, B, the fast
grade and the compact and low-power derivatives now fails below 0.99 pixels per
cycle and on a frame gap of more than 1,024 cycles, where release 1.3 only
printed the figures. Its stimulus is unchanged, so the port hash cannot show
it, and it can turn a run that passed in release 1.3 into a failure. The other
changes that run in the default runs (the reach count, the run-time size of
the frame store, the word count from the array size and the monitor's log
lines) change neither a port nor a verdict.

Landing checks and views
------------------------

``.ci/run`` with an empty HOME passed on a clean clone of commit 0c1f265, 32 of 32 steps in
12 minutes 52 seconds while two sign-off runs shared the machine, with the random starts
and full-size runs of A, B and the low-power and wide-search derivatives among them.
``make views-wide`` built the derivative's views at the three corners,
each corner in a session of its own, and its spare-cell map (845 cells, none in use).

Not run or not covered
----------------------

- The port hash that shows the default runs' stimulus unchanged was run by hand in a
  scratch copy, release 1.3's testbench against this one, and no make target repeats it.
  The two hashes were equal in all seven runs on A and B with the simulator, and on A, B,
  the fast grade and the low-power derivative with Verilator.
- The workload run of every level now fails below 0.99 pixels per cycle and on a frame gap
  of more than 1,024 cycles. The five released levels pass it in the clean rebuild.
- The wide-search derivative has no LEF comparison, because its outline is its own.
- The rtl check rests 418 of the derivative's 17,143 compare points on 20,000 random
  cycles, as on the other levels.
- The mutant that inverts one curve entry's gate clock survives on the derivative as on
  every level.
- The power-up order ``random_request`` at seed 42 fails on every level
  (``make random-start-miss``), a listed miss with the design unchanged (Status in detail,
  section Open).
