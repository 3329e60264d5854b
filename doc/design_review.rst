=============
Design review
=============

Each row is a fault found by reading the plan against the requirements, with
a case that shows it. DR-1 to DR-13 come from the first reading, in three parts
(ordinary operation, limits and mode changes, budgets). DR-14 to DR-18 come
from a second reading of the revised plan, and all five held for it. DR-19 to
DR-26 record further changes of the plan, each with the case that needed it.
DR-27 to DR-31 come from a reading of the plan with the clock gates restored
and the ``ID`` stepping set in metal, by a reviewer who had no part in either.
DR-32 to DR-37 record the other findings of the same review of route 5, which
read what had landed. DR-38 to DR-46 come from a reading of the fast grade's
section of the plan by a reviewer who had no part in it and was given only the
requirements, the plan, the two grades' limits and the kit's Liberty views.
DR-47 to DR-55 come from a reading of the compact derivative's section by a
reviewer who had no part in it, given the requirements, the plan, the locked
limits, the derivative's targets, its layout settings and floorplan script and
the macros' LEF views.
DR-56 to DR-61 come from a reading of the low-power derivative's section by a
reviewer who had no part in it, given the requirements, the plan, the locked
limits, the derivative's RTL patch, the memories' model and Liberty views and
B's power table.
DR-62 to DR-65 come from a reading of the wide-search derivative's section by a
reviewer who had no part in it, given the requirements, the plan and the
interface. Their fixes are in the plan.
DR-66 to DR-71 come from a reading of the section on revision C by a reviewer
who had no part in it, given the requirements, the plan, the interface, the
integration notes, the RTL and the two revisions' patches. DR-66 changed the
design of C before its layout was signed off.
DR-72 to DR-78 come from a reading of the fast grade's section and of the section
Parasitic estimates, with the corner RC, the late read clock and the hold repair after
routing, by a reviewer who had no part in them, given the requirements, the plan, the
grade's limits and layout settings and the scripts of those steps.
The last column names the bench run or flow check that is meant to show the
fix, not a result. The bench runs are workload, stalls, edges, registers,
resets, single and sticky, and revision B's bench runs each of them with
``+revision_b``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - DR-1
     - The reference path ran nine positions ahead and into the next frame.
       Pixel N-9 needed the next frame's first vector, so a frame's tail waited
       for the next frame, and a source that sends each vector with its block's
       first pixel deadlocked at pixel 55.
     - serious
     - The reference path has a separate enable and a 16-entry FIFO and stops
       at the frame's last position. The first plan kept it nine positions
       ahead and asked for vector b before pixel 64b-9. We pair pixel n with
       reference n, so vector b is needed before pixel 64b (DR-19).
     - single (one frame, then silence, drains), stalls (late vectors), the
       bench's latency assertion
   * - DR-2
     - Requests did not name the frame that they read. The next frame's first
       columns are fetched before the current frame ends, with the same line
       and beat as a request for the current frame, so a store that swaps
       buffers at the frame boundary returned a reference two frames old.
     - serious
     - ``fs_req_addr`` carries the parity of the output frame that it reads,
       ``{parity, line, beat}`` in 21 bits.
     - workload (the store model keeps two buffers and answers by parity,
       frames 2 and 3 compared with the model)
   * - DR-3
     - At the right edge the chroma read pair W/2 (960 at 1920 wide), which is
       outside the picture and in the slot that the fill rewrites. The output
       was wrong and a two-port macro could see a read and a write of one
       address. Any rightward vector at a line's last chroma sample showed it.
     - serious
     - Each sample is clamped on the grid of its component (luma to columns 0
       to W-1, chroma to pairs 0 to W/2-1), not only the position.
     - edges (vectors of +1 to +80 in the last column and -80 in the first),
       the RTL assertion against a read and a write of one address
   * - DR-4
     - Revision B's multiplexer had no net to cut. A read both curves at one
       index register, synthesis shared their decode and select trees, and
       re-driving the chroma side needed far more than 30 gates.
     - serious
     - A has a lookup index register for each curve at stage 14, kept apart in
       synthesis. B moves the seven D inputs of the chroma one to spare mux2
       cells selected by A's kept comparator net.
     - netlist check of revision A for the kept registers and net, revision
       B's ECO run (gate count, frozen comparison with A, equivalence to
       the patched RTL)
   * - DR-5
     - Frame-store responses outstanding across ``rst_n`` (200 beats, a
       300-cycle store, a 50-cycle reset) landed as window data after the
       reset and left false credits.
     - serious
     - The store answers within 192 cycles, ``rst_n`` lasts at least 256
       cycles, and responses during reset are dropped.
     - resets (``rst_n`` alone at its minimum length with requests
       outstanding, in mid-traffic)
   * - DR-6
     - The histogram was cleared only by the scan, so the first frame after
       reset counted on power-up contents and set a wrong noise level (X in
       simulation).
     - serious
     - After ``rst_n`` the estimator writes zero to all 256 words, and no frame
       starts until it is done.
     - resets, gate-level runs from random memory contents
   * - DR-7
     - The window rows (2 x 1,123 um of macros each) did not fit a 2.4 mm core
       with a channel for the fill's write data and the south pins, which need
       over 100 um.
     - serious
     - The window rows set the width, about 2.45 mm with a 120 um channel and
       40 um end gaps, and 54% sets the height.
     - floorplan check in CI (macro positions, channel width, aspect ratio)
   * - DR-8
     - Starting utilization was counted before scan replacement and spares,
       which add about 80,000 um2 and moved 54% to 57%.
     - serious
     - Utilization is counted on the floorplan's netlist with scan flops and
       spares in.
     - utilization check at the floorplan, in CI
   * - DR-9
     - The locked cell limit of 60,000 lets the size check pass up to 90,000
       logic cells against the 30,000 planned.
     - serious
     - None to the limit. It is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The estimate is held
       by the count of each unit at each synthesis and by ``CURVE_DEPTH``.
     - cell count per unit in the run records at each synthesis
   * - DR-10
     - Spare clusters of seven cells on a 100 um grid over 1.97 mm2 came to
       4.6% of the instances, not 3%.
     - minor
     - A cluster is a scan flop, a mux2 and two or three small gates of
       alternating kinds, with two tie cells. The number of clusters is 3% of
       the instances divided by the 6.5 cells of a cluster.
     - spare-cell check (share of instances, distance between neighbouring
       clusters, flops clocked and on chains)
   * - DR-11
     - The limits name no crossings, so a crossing entered as "other" would
       pass unchecked, and a latency that varies between runs would still meet
       the goal.
     - minor
     - None to the limits, because crossings follow the implementation. The
       sign-off configuration lists the request and acknowledge synchronizers,
       the held data as qualified and both resets, never as "other". The bench
       asserts one constant latency in each run.
     - sign-off crossing check, the bench's latency assertion
   * - DR-12
     - At widths that are not a multiple of 64 the new stripe's slots were the
       old stripe's last ones, which cost 256 stall cycles at each stripe turn
       (0.989 pixels per cycle at 1440 wide).
     - minor
     - The slot counter runs on across stripes and frames.
     - edges (a width that is not a multiple of 64, pixels per cycle printed)
   * - DR-13
     - Short register-to-SRAM paths miss the macros' address hold (0.34 ns at
       fast, up to 0.9 ns at slow) by 0.1 to 0.2 ns even with the SRAM clocks
       early.
     - minor
     - Hold repair in the flow keeps a margin on the SRAM inputs.
     - hold slack at both corners in the first routed sign-off run
   * - DR-14
     - After ``rst_n`` alone in mid-frame the vector link stayed out of step
       with the pixels for good. It had no frame mark, so the source's vector
       100 was taken as vector 0.
     - serious
     - ``mv_in_first`` marks vector 0. After ``rst_n`` each input link drops
       elements until one with its first flag.
     - resets (``rst_n`` alone with both sources carrying on mid-frame)
   * - DR-15
     - After ``rst_n`` alone the block could read the frame buffer that the
       writer was filling, because block and writer counted frames apart.
     - serious
     - ``vid_out_parity`` beside ``vid_out_first`` names the buffer, and the
       writer stores the frame there. The first frame after reset is passed
       through.
     - resets (``rst_n`` during frame 2)
   * - DR-16
     - The fill and the pixel path could use different picture sizes for one
       frame.
     - serious
     - The sizes are sampled once a frame, when the fill starts it, and travel
       with the frame. ``CTRL.enable`` starts the block after reset.
     - registers (a size write during a frame)
   * - DR-17
     - A reset of one domain could change the held register-port data while
       the other domain sampled it.
     - serious
     - The held address, data, write flag and read data have no functional
       reset and change only while the handshake is idle. The minimum reset
       lengths let the handshake return to idle.
     - resets (the reset swept across each cycle of a transfer)
   * - DR-18
     - Revision B's sticky bit could lose a clamp that came in the same cycle
       as a ``STATUS`` read.
     - minor
     - The set wins and the read returns the old value, as now specified.
     - sticky with ``+revision_b`` (a clamped vector swept across the cycles
       of one ``STATUS`` read)
   * - DR-19
     - With vector b due before pixel 64b-9, a source that offers vector b
       only once pixel 64b-1 has been accepted (vectors and pixels in step)
       still deadlocked at pixel 55.
     - serious
     - Pixel n is paired with reference n, which travels with it down the
       pixel path, so vector b is needed only before pixel 64b.
     - stalls (vectors offered in step with their block's first pixel), the
       bench's latency assertion
   * - DR-20
     - The scan cleared the bins right after each frame, so a read of the
       histogram could not return a completed frame's bins, only zeros or
       the next frame's partial counts.
     - minor
     - The histogram is double-buffered in the two 16-bit halves of each word.
       Frame n counts in half n & 1, the scan keeps that half and clears the
       other, and ``HIST_DATA`` reads the half of the latest scanned frame.
     - registers (``HIST_DATA`` read during traffic and compared with the
       model's histogram of the previous frame)
   * - DR-21
     - The fill started the next frame during the current frame's last stripe
       and could ask for rows that the block had not yet sent. At 64 x 32 it
       ran about eight columns ahead of the pixel input, and the first stripe
       of frame n + 1 reads rows 16 to 23 of frame n, so the store returned
       older pixels for some of them.
     - serious
     - The fill starts fetching frame n + 1 only after the last pixel of frame
       n has been transferred on ``vid_out``, and the store must answer a
       request with every pixel transferred before the request was accepted.
       The start-of-frame hold is then the longer of the noise scan (about 540
       cycles after the frame's last match error) and the fetch of the first
       four columns (192 beats and up to 192 cycles of response time), both
       within 1,024 cycles.
     - edges (frames of 64 x 32, the store model answering from what was
       sent, the bench's check that no request reads a pixel before it left
       ``vid_out``)
   * - DR-22
     - Frame 0 after ``rst_n`` is matched against buffer 1, which holds no
       output of this reset, and frame 1 took frame 0's estimate as its noise
       level whenever ``CTRL.noise_manual`` was 0. Frame 1's output then
       depended on what the store held before the reset.
     - minor
     - Frame 0's estimate is not used. Frames 0 and 1 take ``NOISE_MANUAL``'s
       level, and the estimate takes over from frame 2 unless
       ``CTRL.noise_manual`` is set. Frame 0's statistics are left unchecked.
     - resets and registers (``NOISE_LEVEL`` and the output of frame 1 at
       ``NOISE_MANUAL``'s level, from random store contents)
   * - DR-23
     - With one enable for the whole pixel path, a pixel p whose nine
       followers were accepted in the nine cycles after it still stopped short
       of the output when the input paused after pixel p + 9, because the
       pause held every stage. Its latency grew with the pause.
     - serious
     - The pixel path is split into a front (stages 1 to 10), which advances
       when a pixel enters or while a frame's tail drains, and a back (stages
       11 to 19), which advances whenever the output has room. Stage 10 hands
       each pixel to the back exactly once.
     - the RTL's latency assertion in every run, stalls (gaps in the pixel
       input)
   * - DR-24
     - The frame-store pins stood above the prefetch macros. The macros close
       Metal1 to Metal4 over their whole area, so each of the 104 signals
       could reach the fill only by a detour around a macro.
     - minor
     - The north row is spread out with three channels of about 40 um
       between its macros, and the frame-store pins stand over those
       channels, a third over each.
     - floorplan check in CI (pin sides and layers, macro positions)
   * - DR-25
     - The first synthesis at depth 64 gave 17,755 cells against the 30,000
       planned.
     - minor
     - ``CURVE_DEPTH`` is 96, the deepest the requirements accept, which gave
       19,661 cells in the synthesis at depth 96. The block stays short of
       30,000, because no logic is added to reach a size. The width is still
       set by the window rows, so the core is lower and its aspect ratio is
       above 2.
     - cell count per unit in the run records at each synthesis, floorplan
       check in CI (aspect ratio)
   * - DR-26
     - Revision B taps ``clamp_strobe`` and ``status_read``, which have no
       load in A, so the floorplan's removal of dead logic took them with
       their drivers, and timing repair after the clock tree renamed the
       comparator output ``chroma_above_luma``. The routed A then offered
       none of the three nets to B.
     - serious
     - The layout holds the nets that B taps from the floorplan on, as
       synthesis already does.
     - revision B's change script, which stops on a missing net, and B's
       sign-off run
   * - DR-27
     - The gate table put all pipeline flops of the blend behind the back
       enable, which is true only while the skid entry is empty. With the output
       register and the skid entry behind that gate, a full skid entry and
       ``vid_out_ready`` high would hold both forever and repeat one pixel. The
       same holds for the flag that stage 10 has handed its pixel on.
     - serious (in the plan's text)
     - The RTL keeps these registers on the free clock, each loading on its
       own condition. The plan now lists which stages are behind each gate and
       which registers stay free.
     - stalls (output back-pressure with a full skid entry, input pauses with
       the back draining), the bench's latency assertion
   * - DR-28
     - The plan's size of 19,662 cells did not add up from 19,661 and sixteen
       tie cells.
     - minor
     - The figure is the synthesis of the restored RTL with the tie cells in,
       not a sum, and it counted the twelve macros. The plan now gives 19,650
       cells and twelve macros, as sign-off counts them.
     - cell count of the sign-off's size check in the route 6 run record
   * - DR-29
     - The unused tie cell of each ``ID`` stepping bit has no load, so global
       placement left it up to 1.8 mm from its twin, and revision B's joins
       would run across the street.
     - minor
     - After global placement the layout sets each unused tie cell beside its
       twin, 3 to 17 um apart in route 6.
     - revision B's change script (two joins moved), spare-cell check
   * - DR-30
     - The floorplan and power grid sections quoted the die, ratio and drop
       of route 4, which had the register enables.
     - minor
     - The figures are replaced by those of the rebuilt layout of the gated
       design.
     - floorplan check in CI, whole sign-off runs of both revisions
   * - DR-31
     - The spare cluster count (3% of instances over 6.5) and the 90 um pitch
       cap can disagree on the smaller gated design.
     - minor
     - The pitch wins, and the share is reported. The gated layout of release
       1.0 had 135 clusters on an 88.9 um grid, 3.40% of 25,798 instances with
       the tie cells counted, in the floorplan check of its clean rebuild.
     - floorplan check in CI (share of spare gates and flops 2.7 to 3.3%,
       neighbours within 100 um)
   * - DR-32
     - The clock gates had been replaced by register enables on a wrong
       diagnosis, at a cost of 6,151 cells, 0.36 ns of placed slack and the
       clock power of the curve flops.
     - serious
     - The gates are restored behind ``tnr_clock_gate`` (196 gates, test
       enable ``scan_en``, none on spare flops or memories). Power at the
       workload fell from 74.2 to 62.3 mW.
     - all seven bench runs, scan shift through every chain, whole sign-off of
       route 6 (slack, clocks, power)
   * - DR-33
     - Both revisions read ``ID`` 0x7A01, so a driver could not tell them
       apart, and B's ``STATUS.clamp_seen`` also reads 0 after a frame without
       a clamped vector.
     - serious
     - Bits [7:0] of ``ID`` are metal-programmable, and B moves two joins: A
       reads 0x7A01 and B 0x7A02.
     - registers run (A and ``+revision_b``), spare-cell check, whole sign-off
       of revision B (equiv, frozen)
   * - DR-34
     - The RTL runs started from reset, because an assertion fired on state
       before any reset, so the resets were never run from a random start.
     - serious
     - The RTL's assertions are on from the end of the first resets. The
       resets run starts unreset, and runs in CI from a random start of every
       register and memory word in four orders of the first resets.
     - ``make random-start`` (seeds 11, 12, 13, 14)
   * - DR-35
     - With the draw ``--seed 2`` the mutant ``pixels_next == 2'd0`` stuck at
       1 in the input's ready survives.
     - minor
     - No test can kill it, and the design stays as it is. A proof on the
       input, the match stages and the blend, with every other input free and
       ``scan_en`` low, shows that between frames a pixel is buffered only
       while its frame is active, so the term never decides ``vid_in_ready``
       and the mutant changes no output in functional use. A random run of the
       same units reaches the condition once ``scan_en`` toggles, which on the
       netlist also shifts the scan chains, so no testbench run can use it. The
       sign-off's mutant run still lists it as a survivor, because its own
       analysis of such mutants gives no answer on this design.
     - ``make prove`` on A and B, and its random runs, failing on
       ``tests/cases/ready_proof/frame_ends_early.patch`` (also a planted
       fault of the sign-off); mutants with ``--seed 2`` (survivor listed)
   * - DR-36
     - The sticky run met a coinciding clamp and STATUS read only by a sweep,
       so a pass did not prove that the case ran.
     - minor
     - The run places each clamped vector at a set offset from the access
       cycle and fails when none lands in it.
     - sticky, with ``tests/cases/sticky/never_meets.patch`` failing it
   * - DR-37
     - Clock skew rose from 0.17 to 0.39 ns and port skew from 0.10 to 0.23 ns
       between routes 4 and 5, with no cause recorded.
     - minor
     - The skew lay at register leaves under weak trunk cells. The tree is
       built from buf_4, buf_8 and buf_16: 0.17 and 0.10 ns at route 6.
     - clocks check of the whole sign-off of route 6
   * - DR-38
     - The plan's floorplan and the locked limits' comment gave A's die as
       2,474.4 x 1,107.5 um, while the fast grade takes a core of 1,047.06 um,
       37.8 um lower, so either the grade would not match A's outline or the
       documents were wrong.
     - minor
     - The documents were wrong: 1,107.5 um was route 4's height, and route 6
       was 2,474.4 x 1,069.7 um, as A's layout of release 1.9 is. The plan now
       says so. The grade's core height and street are A's from its floorplan
       log, and its outline equals A's.
     - ``make compare-lef-fast`` (outline and pins equal)
   * - DR-39
     - The register port's crossing had 0.80 ns against 7.0 ns, so about
       -0.20 ns against the 6.0 ns bound, and nothing showed that repair
       recovers it.
     - serious
     - No RTL change. Repair works on the maximum delay as on any setup path;
       the fast grade's route 3 had +0.12 ns on it, its worst setup path.
     - slack check of the fast grade's sign-off
   * - DR-40
     - The read-margin derivation did not add up (0.33 ns of early clock
       on 0.22 ns of margin gave +0.30), and a skew rule of 0.1 ns ignored the
       derate on the unshared clock branches.
     - minor
     - The plan states the rule after derate and common-path credit and quotes
       the sign-off's arrivals (1.03 ns late at the macro, 1.34 ns early at
       the register) and slack (+0.31 ns).
     - slack check of the fast grade's sign-off
   * - DR-41
     - The grade is B's RTL, and B's comparator with its seven mux selects
       missed by 0.74 ns at 7.0 ns in B's first metal trial, which would be
       -1.74 ns at 6.0 ns.
     - serious
     - That miss came from wiring the selects through spares. In the fast grade
       the comparator and multiplexers are synthesized and placed with the
       rest. In the grade's route 3 the curve lookup into the luma factor
       had +0.25 ns and the luma product +0.40 ns.
     - slack check of the fast grade's sign-off
   * - DR-42
     - The grade builds B's chroma index into its base layers, so a refusal
       of B's change by the set maker would need a full respin.
     - minor
     - No change. The index and lookup registers keep their RTL names, so the
       chroma lookup bits can be joined to the luma index bits in metal, and
       the grade has its own spares.
     - none, since no metal change of the grade is built
   * - DR-43
     - A fixed outline may not hold a netlist sized for 6.0 ns at A's 54%
       starting utilization, and the band check gave no margin.
     - minor
     - The floorplan script stops when the logic does not fit the given rows at
       the placement density. Route 3's placement had 55.0% utilization,
       inside the floorplan check's range of 52 to 58%.
     - ``make fast-check-floorplan``
   * - DR-44
     - Hold at the macro inputs at the slow corner is about 1.0 ns for the
       write data, not up to 0.9 ns, and with 0.33 ns of early clock a register
       beside a macro misses it by about 0.36 ns.
     - minor
     - The plan gives 0.9 ns (address) to 1.0 ns (write data). The flow's hold
       repair adds the delay cells, as in A (559 hold buffers at the clock
       tree of the fast grade's route 3).
     - hold checks of the fast grade's sign-off, slow and fast
   * - DR-45
     - A scan-port budget of 1.2 ns, a fifth of the functional period, may
       not hold a chain head placed far from the south pins.
     - minor
     - No change. It is the same rule as A's (1.4 ns at 7.0 ns) and both
       grades meet it in func mode. Shift mode gives the ports 8 ns.
     - slack and sdc checks of the fast grade's sign-off
   * - DR-46
     - The port shares were said to be kept, but 2.75 and 3.25 ns are 2.74
       and 3.26 ns rounded, and the write data were said to start beside the
       macros although they cross the centre channel.
     - minor
     - The plan says that the shares are rounded to 0.05 ns and describes the
       write-data route as the floorplan has it.
     - none (wording)
   * - DR-47
     - The pin-edge halo is halved without counting the wires that must run
       along the edge: the fill's write data and addresses (about 50 a bank)
       enter from the centre channel, and after the layer adjustments 20 um
       hold only 23 Metal3 and 40 Metal5 tracks.
     - major
     - The plan counts the tracks after adjustment and the wires that run along
       the edge. Global routes 4 and 5 of the derivative have no overflow at
       any pin edge, and their tightest gcells lie in the street.
     - global route of each derivative run (congestion report and map)
   * - DR-48
     - The section cited global routes and congestion figures with no record
       of the derivative's runs behind them.
     - major
     - The runs record of the compact derivative holds every trial with its
       congestion report lines and the congestion map. A's figures (Metal3
       22%, Metal5 15%) were from the final global route's report of route 6.
     - runs record of the compact derivative
   * - DR-49
     - Street demand was counted by rows only (85%). With the pin-edge halos
       the street's horizontal tracks fall to 79% of A's, and die averages
       hide the street's hot spots.
     - major
     - The plan gives 79% and the derivative's tightest gcell (88% of what
       detailed routing can fill, in the street, in route 5) beside A's (80%,
       route 6).
     - global route of route 5
   * - DR-50
     - The north band, 14 rows against a spare grid pitch of up to 90 um,
       could fall between two lines of clusters, leaving the fill and the
       noise estimator more than 100 um from a spare.
     - major
     - The spare step lays its clusters band by band, so the north band gets
       a line of its own (30 clusters at commit fbf75ad), and the floorplan
       check holds every placed cell within 100 um of a spare flop. A layout
       with one grid over the whole core (commit 6d9071d) had 2,245 cells
       beyond 100 um, up to 296.5 um, and fails that check.
     - ``make compact-check-floorplan``
   * - DR-51
     - The bands are split by flop share, not by the units' cell area, and the
       north band is sized for more than the fill and the noise estimator
       hold, so it stays under-filled.
     - major
     - No change of the split. By cell area the two units were 13.1% of the
       placed cells in route 5, one row less than the flop share's lower bound
       gives. The north band was 35% full and the street 51% in route 5, and
       the global route had no overflow. The plan states both figures.
     - global route of route 5
   * - DR-52
     - The table gave band heights between the halos, not whole rows (87
       street rows, 328.86 um, and 14 north rows, 52.92 um), and with a given
       outline the script checked only the total rows, not each band.
     - minor
     - The plan quotes the whole rows, and the floorplan script now stops when a
       given outline leaves either band too small for its share at the
       placement density (FLW-0917, seen failing with a street of 380 um).
     - floorplan step of every level
   * - DR-53
     - The spare share was explained by the row area, and 2.9% was not said to
       be a share of all instances.
     - minor
     - The plan says that the count aims at 3% of the cells before the spares
       on a grid of at most 90 um, and that route 5's 728 cells are 2.91% of all
       instances at placement.
     - ``make compact-check-floorplan``
   * - DR-54
     - Metal2 was counted among the horizontal layers, moving the north row into
       the window rows was said to double the width (it adds 1.45 times), and
       the curves were placed in the register file.
     - minor
     - Wording fixed.
     - none (wording)
   * - DR-55
     - The section left out several targets (drop, chains, clock gates,
       layers, throughput), and the rows carry 1.21 times A's cell area a
       micron, which raises the drop.
     - minor
     - The section ends with a table of the targets and the check that holds
       each.
     - sign-off's drop check and the checks in that table
   * - DR-56
     - The macro table's column of new read addresses was half the true rate:
       the table divided a data bit's transitions by two, so the prefetch
       buffer's counter showed its bit 0 changing in 17.8% of cycles while it
       reads in 35.6%, and route 4's bank read in 29.7% of cycles above the
       printed upper bound of 27.7%.
     - minor
     - The division is removed and B's table written again (23.6 to 68.8% for
       the window banks). The section rests the 22 of 32 on the walk, and
       quotes only the lower bound as a sign-off line.
     - ``make power-table`` on B's and route 6's runs
   * - DR-57
     - The clock-tree estimate of 1.5 mW did not follow from its figures
       (180 leaves fewer at 10 uW give 1.8 mW), and the section said the tree
       aimed at 0.16 ns where the builder took 123 ps.
     - minor
     - Estimate given as 1.8 mW, and the builder's aim of 123 ps named.
     - route 2
   * - DR-58
     - The table of changes said that route 1 had A's outline, while routes 1
       to 5 had one street row more (2,656,318 um2, over the 2,650,000 um2
       goal), marked route 4 as kept without its fast hold miss, and ended
       before the hold margin and the outline were fixed.
     - minor
     - Route 1's outline stated, route 4's miss named, and rows added for
       route 5 (hold margin) and route 6 (A's core height and street).
     - routes 5 and 6, the floorplan check and the LEF comparison
   * - DR-59
     - The power check prices a read by the product of the enable's and the
       read enable's probabilities, which are one net, so the derivative's
       reads (29.6% of cycles) count as 8.8%. At the true rates the
       derivative's route 6 was about 48.6 mW and B about 63.4 mW. The section
       also measured the saving from B's 62.28 mW, where the derivative starts
       at route 1's 63.01 mW and needs 7.0 mW.
     - minor
     - The section states the true-rate figures and the 7.0 mW, and tells the
       chip to budget the higher figure. The integration notes repeat it.
     - estimate from the Liberty energies and route 6's read rates
   * - DR-60
     - The section leaned on B's wrapper assertion against a read meeting a
       write of its word, but in the derivative the wrapper sees only the reads
       that are left in. A held read in a cycle where the fill writes that word
       would pass silently.
     - minor
     - The address generator asserts the check on every read that B would make
       (``requested_word_not_written``), and a planted fault that moves the
       fill's writes by two columns trips it.
     - ``make lp-write-fault``, and the seven bench runs on the derivative
   * - DR-61
     - The target table left out the locked throughput and cell count, the
       starting utilization, the modes and crossings and the free TopMetal2.
     - minor
     - Rows added, each with the check that holds it. The held words also got
       a proof by k-induction on the address generator with a model of one
       macro, which a copy without the write check fails.
     - sign-off's size, bench, timing, crossings and routing checks, the
       floorplan check, ``make prove-held-words`` and its fault case
   * - DR-62
     - The wide-search section's clock branch leaves the tree 0.75 ns above the
       read registers' leaves through up to 0.3 ns of its own buffers, so the
       lead is 0.45 to 0.75 ns. At 0.45 ns the 512x32 read misses setup by
       0.11 ns at the slow corner.
     - major
     - The budget is now stated as the difference of arrivals at the slow
       corner, the earliest read-data register's clock pin less the macro's,
       at least 0.65 ns (0.75 ns planned), with the 0.45 ns case shown.
       Route 1's branch from the root buffer gives 0.86 to 0.97 ns.
     - ``make wide-read-lead``, ``make wide-read-clock`` on route 1, sign-off's
       slack check
   * - DR-63
     - The section names no step that builds the lead, and the trees on record
       (A 0.44 to 0.73 ns, the fast grade about 0.43 ns) fall short. The
       derivative's stock tree gave 0.27 to 0.45 ns and missed by 0.067 ns.
     - major
     - The plan names the step, ``flow/scripts/window_clock.tcl`` after the
       tree, and the check before routing, ``make wide-read-lead``, which fails
       below 0.65 ns: route 1's database passes at 0.91 ns, the stock tree's
       fails at 0.26 ns.
     - ``make wide-read-lead`` (a step of ``make signoff``), run record of the
       wide-search derivative (stock tree and route 1)
   * - DR-64
     - "Every hold margin is positive with no wire" is false: the 512x32 write
       data has 0.00 ns plus wire at the slow corner, and -0.09 ns plus wire at
       a lead of 0.65 ns.
     - minor
     - The sentence is gone. The plan names the case and the flow's hold
       repair that covers it. Route 1 held +0.071 ns at the fast corner after
       repair, and at least +0.217 ns into the window macros.
     - sign-off's slack check (hold at both corners)
   * - DR-65
     - 54% starting utilization cannot be met within the die limit (a 54% core
       gives a 3,290,632 um2 die), and the section names neither the sizing
       rule nor the floorplan check's range.
     - minor
     - The plan sizes the core from A's share of the rows
       (``FLOORPLAN_BAND_FILL`` = 0.404), gives the 3,290,632 um2 case, and
       states that the check holds the die area and width and reports the
       utilization (58.9% in route 1) and aspect ratio without a range.
     - ``make wide-check-floorplan``
   * - DR-66
     - With the AND of ``rst_n`` and ``cfg_rst_n`` ahead of the ``cfg_clk``
       synchronizer, ``rst_n`` cleared ``reg_ack`` and ``reg_rdata`` at any
       moment of a ``cfg_clk`` cycle, 6.3 to 7.2 ns after the pin on B's routed
       layout. A master could sample ``reg_ack`` at 1 with ``reg_rdata`` of a
       ``FRAME_COUNT`` read at 0x0000, or a metastable acknowledge.
     - medium
     - The first stage of the ``cfg_clk`` synchronizer takes ``rst_n`` on its D
       input in place of its tie-high net, so ``rst_n`` asserts the side two
       ``cfg_clk`` edges after it falls and the outputs change only after a
       clock edge. One pin in metal and no spare gate.
     - resets run with ``+revision_c``, random start on C, sign-off's
       crossing check on C
   * - DR-67
     - The interface said for every revision that an access performed just
       before ``rst_n`` can be acknowledged during it, and that ``reg_rdata``
       holds until the next read, which C's reset of the ``cfg_clk`` side
       contradicts.
     - low
     - The sentence applies to A, B and the derivatives, C's subsection gives
       its own outcome, and ``reg_rdata`` holds until the next read or a
       reset of the ``cfg_clk`` side.
     - resets run with ``+revision_c``
   * - DR-68
     - The power-up rule's margin of two ``clk`` periods (14 ns) left out the
       clear path from ``cfg_rst_n`` to the request synchronizer, 3.7 to
       4.2 ns at the slow corner in the layouts of release 1.4, which no
       constraint bounds.
     - low
     - The integration notes give the path of each level (``make
       request-clear``) and the margin as two periods less it and the setup
       time, about 10 ns at 143 MHz and 8 ns in the fast grade.
     - ``make request-clear``, random start in the rule's order on A and B
   * - DR-69
     - The reason of the crossing entry for the resets said that each reset is
       released through its own synchronizer, which is false in C, where
       ``rst_n`` also enters the ``cfg_clk`` synchronizer.
     - low
     - The reason now names both synchronizers that ``rst_n`` reaches in C.
     - sign-off's crossing check on C
   * - DR-70
     - The minimum length of ``cfg_rst_n`` rests on the ``clk`` side dropping
       its acknowledge within three ``clk`` cycles, but the notes asked for
       ``clk`` only while ``rst_n`` is held. With ``clk`` stopped after an
       access, a stale acknowledge answers the next transfer after
       ``cfg_rst_n``. This holds for every revision.
     - low
     - The interface and the integration notes ask for both clocks while
       either reset is held. The design does not change.
     - none, the testbench keeps both clocks running
   * - DR-71
     - The plan said that the ``clk`` side may perform a master's access
       before ``rst_n`` in orders 2, 5 and 6, but in orders 5 and 6
       ``cfg_rst_n`` holds the ``cfg_clk`` side in reset throughout.
     - low
     - The plan names order 2 only.
     - none, a text fix
   * - DR-72
     - The late read clock adds a fixed 0.14 ns (0.13 ns after derate) to whatever lead
       the tree gives. With balanced branches the read needs about 0.11 ns and the
       unshared derate takes 0.03 to 0.05 ns, so a later tree can leave the read at
       about -0.02 ns, and nothing before the sign-off would show it.
     - medium
     - ``make fast-read-lead`` reads each two-port macro's lead on the database after
       the tree and fails below 0.30 ns (route 4's tree fails it at 0.265 ns). The
       histogram's single-port read is left to the sign-off, and the plan says so.
     - ``make fast-read-lead`` in ``make signoff``, the sign-off's slack check
   * - DR-73
     - The plan counted the bank read among the paths at 1.09 to 1.18 ns that synthesis
       and repair size for 6.0 ns, which would leave the paths behind the read
       registers at about 0.1 ns, against its own claim of 2.2 ns behind them, for
       which it gave no source.
     - medium
     - The bank read is taken out of that list (the other three had 1.09 to 1.15 ns).
       The margins behind the read registers are given with their source, the flow's
       final timing of routes 4 and 5 with the corner SPEFs.
     - none, a text fix
   * - DR-74
     - Route 3's figures did not add up (-0.11 + 0.31 + 0.08 is +0.28, not the +0.31
       stated), and "every bank and prefetch read misses" with balanced clocks is
       wrong for the 256x16 macros, which leave about +0.11 ns.
     - low
     - The plan gives route 3's lead and sign-off figure without the sum, and names the
       256x32 reads as the ones that miss.
     - none, a text fix
   * - DR-75
     - ``cts.tcl`` checked only that it found some read register, so a memory whose read
       bit reached its register through a buffer after placement repair would keep
       that register on the tree's clock unseen.
     - low
     - The script stops (FLW-0946) on a memory output with loads and no register
       directly on it. A buffer put before one bank read register in a test session
       stopped it.
     - the flow's clock tree step
   * - DR-76
     - The 0.07 ns margin of the hold repair after routing was called 20 ps on an aim
       of 0.05 ns without saying whose aim, and the nets it routes again are not
       extracted again in that step.
     - low
     - The plan names the aim (the fast grade's sign-off hold) and says that the final
       extraction's corner timing and the sign-off judge those nets.
     - the flow's final corner report, the sign-off's slack check
   * - DR-77
     - The scan ports' budget named 1.2 ns, which holds only in func mode. While
       shifting at 40 ns the constraints give 8.0 ns.
     - low
     - The plan gives both.
     - none, a text fix
   * - DR-78
     - Parasitic estimates said that most of A's 0.28 ns of optimism was the slow
       corner's capacitance, which takes 0.32 ns, more than the whole.
     - low
     - The plan says that the capacitance accounts for all of it and more, the other
       effects being pessimistic.
     - none, a text fix

