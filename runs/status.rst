Status in detail
================

Release 1.10 is the commit that adds its record (run record Release 1.10). It lays the
spare clusters band by band, so that every placed cell of every level lies within 100 um
of a spare flop, holds them in place through legalization, and lays every level out again
once (run record Spare reach over every band). The figures of these layouts come from the
whole sign-off runs with ``--record`` of all seven levels on the tree of commit fbf75ad,
each SIGNOFF PASS. A fresh clone of commit e217f62 rebuilt all seven levels from the RTL to
GDS with routed DEFs equal to those runs', and ``make signoff`` on it ended in SIGNOFF PASS
for each in 82 minutes, with all 58 steps passing and each record check at 18 of 18. The
landing checks passed on a clean clone of commit e217f62, 39 of 39 steps.

Release 1.9 is commit 84d85c0 (run record Release 1.9). It lays out every
level again from its floorplan, with clusters of six spare gates and flops and each
corner's RC in the flow (run record Spares without the tie cells, every level laid out
again). The figures of these layouts come from the whole sign-off runs with ``--record``
of all seven levels on the tree of commit 6d9071d, each SIGNOFF PASS. A fresh clone of
commit 0da9577 rebuilt all seven levels from the RTL to GDS with routed DEFs equal to
those runs', and ``make signoff`` on it ended in SIGNOFF PASS for each in 84 minutes,
with all 58 steps passing and each record check at 18 of 18. B's and C's corner SPEFs and
the correlation were made again in that clone at commit 700dab6. The landing checks
passed on a clean clone of commit 0da9577, 39 of 39 steps.

Release 1.8 is commit f309acf (run record Release 1.8). It re-closes the
fast grade with each corner's RC in the flow (run record Fast grade, routes 4 and 5).
The fast grade's figures come from the whole sign-off run with ``--record`` of route 5 at
commit 55942d3. A fresh clone of commit 0499922 rebuilt all seven levels from the RTL to
GDS, and ``make signoff`` on it ended in SIGNOFF PASS for each in 81 minutes, with all 58
steps passing and each record check at 18 of 18. The other six levels' netlists, DEFs and
views equal those of release 1.7's rebuild byte for byte, and the fast grade's equal
route 5's. The landing checks passed on a clean clone of commit 0499922, 39 of 39 steps.

Release 1.7 is commit fd8792b (run record Release 1.7). It measures the timing
that closure read against the sign-off's on the seven released layouts (run record Flow
and sign-off correlation), hands over each level's database with the technology LEF's
via resistance, and records a trial of revision A with that resistance in the flow (run
record Via resistance trial of revision A). The layouts are release 1.6's. A fresh clone
of commit 7ebff37 rebuilt all seven levels from the RTL to GDS, and ``make signoff`` on it
ended in SIGNOFF PASS for each in 76 minutes, with every own check, every level's views
and their three checks, and the correlation passing, and each record check at 18 of 18.
The netlists, DEFs and views equal those of release 1.6's rebuild byte for byte. The
landing checks passed on a clean clone of commit fd8792b, 39 of 39 steps in 15 minutes.

Release 1.6 is commit 3d44f60 (run record Release 1.6). It hands over the views
of the seven levels of release 1.5, which are unchanged, by corner and checked against each
level's layout (run record Hand-off views by corner). A fresh clone of commit 17e797d
rebuilt all seven levels from the RTL to GDS, and ``make signoff`` on it ended in SIGNOFF
PASS for each in 75 minutes, with every own check passing, the views of every level built
and both their checks passing, and each record check at 18 of 18. The netlists and DEFs
equal those of release 1.5's rebuild byte for byte. ``make views`` passed on the same
clone. The landing checks passed on a clean clone of commit f74c46a, 39 of 39 steps in
16 minutes with that rebuild sharing the machine.

Release 1.5 is commit f43b1a6 (run record Release 1.5). It adds revision C (patch and change script of commit
fb8a2c6, record of commit c7a757b) to the levels of release 1.4, which are unchanged. Its
whole sign-off run with ``--record`` and ``signoff run --release`` both ended in SIGNOFF
PASS. A fresh clone of commit c7a757b rebuilt all seven levels from the RTL to GDS, and
``make signoff`` on it ended in SIGNOFF PASS for each, with every own check passing and
each record check at 18 of 18. The netlists and DEFs of the six released levels equal
those of release 1.4's rebuild. The landing checks passed on a clean clone of commit
e4e9cf8, 39 of 39 steps, and on a clean clone of commit e38c53d in 16 minutes alone.

Release 1.4 is commit f30af16 (run record Release 1.4). It adds the wide-search
derivative (route 1, RTL patch of commit 981c4d3, layout settings of commit 30a364e, record
of commit 97cc25e) to the levels of release 1.3, which are unchanged. Its whole sign-off
run with ``--record`` and ``signoff run --release`` both ended in SIGNOFF PASS.
A fresh clone of commit c488284 rebuilt all six levels from the RTL to GDS, and ``make
signoff`` on it ended in SIGNOFF PASS for each, with every own check passing and each
record check at 18 of 18. The netlists and DEFs of the five released levels equal those of
release 1.3's rebuild, and the derivative's those of its recorded route 1. The landing
checks passed on a clean clone of commit 0c1f265, 32 of 32 steps in 13 minutes.

Release 1.3 is commit 7d9a9cb (run record Release 1.3). It adds the low-power derivative
(route 6, layout from commit c16d7cd) to the levels of release 1.2, which are unchanged. A
fresh clone of commit 6f1b472, whose netlists, layouts, constraints and sign-off
configurations are those of the release, rebuilt all five levels from the RTL to GDS, and
``make signoff`` on it ended in SIGNOFF PASS for each, with every own check passing and
each record check at 18 of 18. The netlists and DEFs of A, B, the fast grade and the
compact derivative equal those of release 1.2's rebuild. ``signoff run --release`` on the
low-power derivative ended in SIGNOFF PASS. The landing checks passed on clean clones of
commits 7d9a9cb and 9c53fd7, 21 of 21 steps, the second in 7 minutes.

Release 1.2 is commit fefe15a (run record Release 1.2). It adds the compact derivative
(route 5, layout from commit 9dc99a6) to the levels of release 1.1, which are unchanged. A
fresh clone of commit fefe15a rebuilt all four levels from the RTL to GDS, and ``make
signoff`` on it ended in SIGNOFF PASS for each, with every own check passing and each
record check at 18 of 18. The netlists and DEFs of A, B and the fast grade equal those that
release 1.1's commit rebuilds. ``signoff run --release`` on the compact derivative at
commit fefe15a ended in SIGNOFF PASS. The landing checks passed on a clean clone of commit
9f1c6b7, 17 of 17 steps in 7 minutes.

Release 1.1 is commit 0855122 (run record Release 1.1). It adds the fast grade to the two
revisions of release 1.0, whose RTL, constraints in effect and layouts are unchanged. A's
and B's synthesized netlists and routed DEFs rebuilt from commit 9304c1e equal those of
release 1.0's clean rebuild byte for byte. A fresh clone of commit 9304c1e rebuilt A, B
and the fast grade from the RTL to GDS, and ``make signoff`` on that build at commit
0855122 (which adds only the fast grade's record) ended in SIGNOFF PASS for all three
levels, with every own check passing, A's four planted faults and B's and the fast grade's
one caught, and each record check at 18 of 18.

``signoff run --release`` on the fast grade at commit 0855122 ended in SIGNOFF PASS with
its record check at 18 of 18. A's and B's release runs are those of release 1.0. Like all
release runs of a block of this size, they leave out the kit's extra DRC rules, which the
recorded and clean runs applied (0 markers). The fast grade's layout figures come from
commit 9304c1e, A's from commit 08092f3, and later commits change only documents and
records. The fast grade needed no RTL change, because its RTL is revision B's patched
copy. The landing checks (``.ci/run`` with an empty HOME) passed on a clean clone of
commit e97da6d, 13 of 13 steps in 5 minutes, the fast grade's placement and checks among
them.

Release 1.0 is commit 81e4e91 (run record Release 1.0).

Fast grade against the targets
------------------------------

The fast grade's figures come from its whole sign-off run with ``--record`` on the layout
made at commit fbf75ad, SIGNOFF PASS, and its spare figures from ``make
fast-check-floorplan`` on that layout's placement (run record Spare reach over every band).
Release 1.9's figures are in the run record Spares without the tie cells, every level laid
out again, route 5's, which release 1.8 shipped, in the run record Fast grade, routes 4
and 5, and route 3's, which release 1.7 and earlier shipped, in the run record Fast grade,
routes 1 to 3. The targets are the specification's, with the fast grade's period and
port budgets. The rows of revision B's metal-only change have no figure for the fast grade
and are left out.

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Fast grade
   * - ``clk`` at slow, 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty, 166.7 MHz
       (6.0 ns)
     - setup slack +0.333 ns (func), +0.588 ns (shift), TNS 0
   * - hold at fast and every corner, 50 ps uncertainty
     - +0.076 ns (fast), +0.266 ns (slow)
   * - ``cfg_clk`` 27 MHz asynchronous, 1.0 ns uncertainty, shift at 25 MHz
     - met in both modes, crossings bounded by 6.0 ns
   * - port budgets of 2.75 ns in and 3.0 ns out (west, east), 3.25 ns (north), 15 ns
       (south)
     - met, port skew 0.09 ns
   * - one constant latency of at most 24 cycles
     - 20 cycles
   * - throughput at least 0.99 pixel per cycle (1920-wide frames)
     - 1.00
   * - twelve SRAM macros, size (an estimate of about 30,000 cells)
     - 19,675 synthesized and 12 macros, 28,244 placed
   * - rectangle about twice as wide as tall
     - A's outline (2,474.4 x 1,069.7 um), LEF equal to A's in outline, pins and
       obstructions (``make compare-lef-fast`` in the clean rebuild of commit e217f62)
   * - 54% starting utilization
     - 55.1% after placement, 66.7% at sign-off
   * - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free
     - met, no wire on TopMetal1 or TopMetal2
   * - static IR drop within 2% per rail
     - 0.09%
   * - spares about 3% of instances, clusters at most 100 um apart, flops clocked and on
       chains
     - 3.24% (840 gates and flops of 25,937 instances, 140 clusters, with 280 tie
       cells besides), nearest neighbour at most 90.7 um (``spare_138_flop``), every
       placed cell within 100 um of a spare flop, every spare flop on a chain, none in
       use
   * - DRC and LVS
     - 0 markers (kit deck with the extra rules, without its density rules), LVS clean
   * - power at the workload
     - 74.2 mW at 166.7 MHz (no target)

Compact derivative against the targets
--------------------------------------

The compact derivative's figures come from its whole sign-off run with ``--record`` on the
layout made at commit fbf75ad, SIGNOFF PASS, its floorplan and spare figures from ``make
compact-check-floorplan`` on that layout's placed DEF, and its utilization at the floorplan
from the floorplan's log (run record Spare reach over every band). Its own settings are
route 5's (run record Compact derivative, routes 1 to 5). The targets are the
specification's at 143 MHz, with the derivative's outline.

.. list-table::
   :header-rows: 1

   * - Target
     - Compact derivative
   * - ``clk`` at slow, 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty, 143 MHz (7.0 ns)
     - setup slack +0.501 ns (func), +0.501 ns (shift), TNS 0
   * - hold at fast and every corner, 50 ps uncertainty
     - +0.060 ns (fast), +0.134 ns (typical), +0.246 ns (slow)
   * - port budgets of 3.2 ns in and 3.5 ns out (west, east), 3.8 ns (north), 15 ns (south)
     - met, port skew 0.22 ns
   * - one constant latency of at most 24 cycles, throughput at least 0.99
     - 20 cycles, 1.00
   * - twelve SRAM macros, size
     - 19,779 synthesized and 12 macros, 28,235 placed at sign-off
   * - die at most 2,250,000 um2, at most 2,474.4 um wide, a rectangle
     - 2,474.4 x 907.2 um, 2,244,776 um2, aspect ratio 2.73 (reported)
   * - starting utilization, reported against A's 54%
     - 64.1% at the floorplan, 65.5% after placement
   * - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free
     - met, no wire on TopMetal1 or TopMetal2
   * - static IR drop within 2% per rail
     - 0.07%
   * - spares about 3% of instances, clusters at most 100 um apart, flops clocked and on
       chains
     - 2.95% (768 gates and flops of 26,048 instances, 128 clusters, with 256 tie
       cells besides), nearest neighbour at most 86.9 um (``spare_124_flop``), every
       placed cell within 100 um of a spare flop, every spare flop on a chain, none in
       use
   * - DRC and LVS
     - 0 markers (kit deck with the extra rules, without its density rules), LVS clean
   * - power at the workload
     - 62.9 mW

Low-power derivative against the targets
----------------------------------------

The low-power derivative's figures come from its whole sign-off run with ``--record`` on
the layout made at commit fbf75ad, SIGNOFF PASS, and its floorplan and spare figures from
``make lp-check-floorplan`` on that layout's placed DEF (run record Spare reach over every
band). Its own settings are route 6's (run record Low-power derivative, routes 1 to 6), and
B's figures below come from B's run at the same commit. The targets are the
specification's at 143 MHz in A's outline, with the power goal of the derivative's locked
limits.

.. list-table::
   :header-rows: 1

   * - Target
     - Low-power derivative
   * - power at the workload, at most 56.0 mW (B's 62.28 mW in release 1.2 less 10%)
     - 44.38 mW (70.0% of B's 63.43 mW), about 4.8 mW more at the true read rates
   * - ``clk`` at slow, 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty, 143 MHz (7.0 ns)
     - setup slack +0.663 ns (func), +0.663 ns (shift), TNS 0, against B's +0.536 ns
   * - hold at fast and every corner, 50 ps uncertainty
     - +0.118 ns (fast), +0.333 ns (slow), against B's +0.106 ns (fast)
   * - port budgets of 3.2 ns in and 3.5 ns out (west, east), 3.8 ns (north), 15 ns (south)
     - met, port skew 0.07 ns
   * - one constant latency of at most 24 cycles, throughput at least 0.99
     - 20 cycles, 1.00
   * - twelve SRAM macros where A has them, size (at most 60,000 cells)
     - 19,999 synthesized and 12 macros, 29,245 placed at sign-off
   * - A's outline, pins and obstructions
     - 2,474.4 x 1,069.7 um, LEF equal to A's in outline, pins and obstructions
       (``make compare-lef-lp`` in the clean rebuild of commit e217f62)
   * - starting utilization, in A's range
     - 55.5% after placement
   * - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free
     - met, no wire on TopMetal1 or TopMetal2
   * - static IR drop within 2% per rail
     - 0.06%
   * - spares about 3% of instances, clusters at most 100 um apart, flops clocked and on
       chains; nine chains; at least 196 clock gates
     - 3.17% (840 gates and flops of 26,482 instances, 140 clusters, with 280 tie cells
       besides), nearest neighbour at most 90.7 um (``spare_138_flop``), every placed
       cell within 100 um of a spare flop, every spare flop on a chain, none in use; nine
       chains; 196 gates
   * - DRC and LVS
     - 0 markers (kit deck with the extra rules, without its density rules), LVS clean

Wide-search derivative against the targets
------------------------------------------

The wide-search derivative's figures come from its whole sign-off run with ``--record`` on
the layout made at commit fbf75ad, SIGNOFF PASS, its floorplan and spare figures from
``make wide-check-floorplan`` on that layout's placed DEF, and its utilization at the
floorplan from the floorplan's log (run record Spare reach over every band). Its RTL patch
(commit 981c4d3) and its own settings are route 1's (run record Wide-search derivative,
stock tree and route 1), and B's power below comes from B's run at the same commit. The
targets are the derivative's locked limits: the 143 MHz grade's with a die of at most
3,100,000 um2.

.. list-table::
   :header-rows: 1

   * - Target
     - Wide-search derivative
   * - horizontal range of ±52 pixels (clamp at ±208 quarter pixels), vertical ±7, B's
       function otherwise, ``ID`` 0x7A12
     - the seven bench runs with ``+revision_b +wide_search`` on the RTL and the
       netlists, vectors across and beyond the range in each, directed full-reach cases
       in the edges run, and the full-size run (``make wide-full-size``)
   * - ``clk`` at slow, 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty, 143 MHz (7.0 ns)
     - setup slack +0.289 ns (func), +0.841 ns (shift), TNS 0
   * - hold at fast and every corner, 50 ps uncertainty
     - +0.108 ns (fast), +0.183 ns (typical), +0.273 ns (slow)
   * - the window macros' read path, built by the clock tree and measured on propagated
       clocks
     - the read keeps +0.289 ns, the block's worst setup path (``u_bank00_lo`` to
       ``bank_read_data[13]``); each window macro is 0.72 to 0.86 ns ahead of its
       read-data registers at the slow corner (at least 0.65 ns needed, ``make
       wide-read-clock`` on the sign-off run), 0.74 ns at least before routing (``make
       wide-read-lead`` in the clean rebuild of commit e217f62), and the macros' inputs
       keep 2.42 ns
   * - port budgets of 3.2 ns in and 3.5 ns out (west, east), 3.8 ns (north), 15 ns (south)
     - met, port skew 0.09 ns
   * - one constant latency of at most 24 cycles, throughput at least 0.99
     - 20 cycles, 1.00
   * - twelve SRAM macros (eight of them 512-word window macros), size
     - 20,150 synthesized and 12 macros, 28,524 placed at sign-off
   * - die at most 3,100,000 um2, about twice as wide as tall, pins on A's sides in A's
       order
     - 2,404.8 x 1,258.7 um, 3,027,018 um2, aspect ratio 1.91; 239 signal pins on their
       sides and layers
   * - starting utilization, reported against A's 54%
     - 58.8% at the floorplan, 60.0% after placement, 69.9% at sign-off
   * - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free
     - met, no wire on TopMetal1 or TopMetal2
   * - static IR drop within 2% per rail
     - 0.15%
   * - spares about 3% of instances, clusters at most 100 um apart, flops clocked and on
       chains; nine chains; at least 196 clock gates
     - 3.19% (846 gates and flops of 26,534 instances, 141 clusters, with 282 tie cells
       besides), nearest neighbour at most 90.7 um (``spare_138_flop``), every placed
       cell within 100 um of a spare flop, every spare flop on a chain, none in use; nine
       chains; 196 gates
   * - DRC and LVS
     - 0 markers (kit deck with the extra rules, without its density rules), LVS clean
   * - power at the workload, recorded against B's with no target
     - 71.21 mW (memories 33.53 mW), against B's 63.43 mW

Hand-off views
--------------

``make views`` builds the GDS, LEF abstract, SPEF at maximum, nominal and minimum RC,
Liberty models of both modes at the slow, typical and fast corners, routed netlist, SDC,
database and DEF of A, B, C and the four derivatives in their ``views/`` folders, with B's
and C's spare-cell maps, layer comparisons and LEF comparisons, the fast grade's and the
low-power derivative's spare-cell maps and LEF comparisons, and the compact and
wide-search derivatives' spare-cell maps. It then checks each level's models against its
flat layout (``make check-liberty``: in the clean rebuild of commit e217f62 no port
optimistic by more than 1 ps against a tolerance of 10 ps, the largest pessimism 78 ps
of hold at the wide-search derivative's slow corner) and its abstract against its DEF
and GDS (``make check-lef``), and ``make signoff`` runs both on
every level (run record Hand-off views by corner). The integration notes describe each
view in their section Hand-off views.

Closed
------

Documents and design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification, ports and registers, integration notes and the design review table
(``doc/``), with the review of the restored clock gates and the ``ID`` stepping (DR-27 to
DR-31), the reviews of the four derivatives (DR-38 to DR-46 for the fast grade, DR-47 to
DR-55, DR-56 to DR-61 and DR-62 to DR-65 for the compact, low-power and wide-search
derivatives) and that of revision C (DR-66 to DR-71).

Reference model, RTL and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model and the RTL with all twelve macros and 196 clock gates. The
testbench's seven runs pass on A and, with ``+revision_b``, on B and on every derivative
(with ``+wide_search`` on the wide-search derivative), and with ``+revision_c`` on C. The
RTL's assertions are on from the end of the first resets. The sticky run fails unless a
clamped vector meets a STATUS access in its cycle. The changes of the testbench against
release 1.4 are listed with their reasons in the run record Release 1.5.

Power-up orders from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resets run passes from a random start of every register and memory word in eight
orders and seeds (``make random-start``, in CI on A, B and the low-power and wide-search
derivatives), but for the listed miss (section Power-up fault of A, B and the
derivatives). Among these orders are those that reach a request pending on the
``cfg_clk`` side.

Layout flow and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout flow from synthesis to GDS with the hand-off views of both revisions and the
four derivatives, and the own checks (floorplan and scan targets, scan shift through every
chain, four-state runs), as in the run record Release 1.2.

Spare count without the tie cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare step, the floorplan check and the spare-cell maps count a cluster's six gates
and flops as spares and its two tie cells apart (specification, section Spare cells). The
floorplan check holds the spares to 2.7 to 3.3% of the placed instances. On the placements
of commit fbf75ad it gives A 840 spare gates and flops in 140 clusters, 3.22% of 26,119
instances, the fast grade 3.24%, the compact derivative 2.95% (128 clusters), the
low-power derivative 3.17% and the wide-search derivative 3.19% (141 clusters). Run on
release 1.8's placed DEF of revision A (commit f309acf), the check fails on the share,
608 gates and flops in 135 clusters, 2.36% of 25,798 instances, where the old count with
the 270 tie cells gave 3.40% (run record Spares without the tie cells, every level laid
out again). No make target repeats that run.

Spare reach over the rows
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare step lays its clusters band by band, so that every point of the rows lies within
90 um of a spare flop, and holds the clusters in place through legalization (specification,
section Spare cells). The floorplan check holds every placed cell within 100 um of a spare
flop. On the placements of commit fbf75ad every level passes, with every cluster's nearest
neighbour within 90.7 um. Run on the placed layouts of commit 6d9071d, the check fails on
every level: the compact derivative with 2,245 cells beyond 100 um (farthest 296.5 um, in
the north band), and A, the fast grade, the low-power and the wide-search derivatives with
30 to 44 (farthest 225.1 to 316.0 um, in the channels between the window macros and at the
ends of the street), as given in the run record Spare reach over every band. No make
target repeats those five runs.

Hand-off views of all seven levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off views of all seven levels by corner (run record Hand-off views by corner):
an extraction with the vias' own resistance at maximum, nominal and minimum RC, Liberty
models by mode and corner with the block's OCV in their checks and each input's
capacitance range down to its effective capacitance for the kit's strongest buffer,
checked port by port against the flat layout (no port optimistic by more than 1 ps, the
tolerance 10 ps, in the clean rebuild of commit e217f62), and LEF abstracts checked against
their DEF and GDS. Release 1.5's models were up to 284 ps optimistic in the same check.

Flow and sign-off correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make correlation`` times every level's final database with the flow's SPEF, the views'
SPEF and its sign-off run's parasitics, and compares each with the sign-off's figures and
endpoint slacks (run record Flow and sign-off correlation). In the clean rebuild of
commit e217f62 the sign-off run's parasitics reproduce each level's worst setup slack
within 2.1 ps and its worst hold slack within 1.7 ps.

Handed-over databases with the technology's via resistance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's ``views/tnr.odb`` carries the technology LEF's resistance on every cut
layer, with the layout unchanged. ``make check-vias`` shows both on all seven levels in
the clean rebuild of commit e217f62, and fails on its planted faults (``make
check-vias-platform-value``, ``make check-vias-moved-cell``). The integration notes say
that ``final/tnr.spef`` serves the flow's reports only.

Via resistance trial of revision A
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A built once more with the LEF's via resistance in every stage of the flow passed
every sign-off check but the record, which has no row for it (run record Via resistance
trial of revision A). The plan's section Parasitic estimates states from it the corner RC
setting that every level takes.

Revision B
~~~~~~~~~~

The patch, the metal-only change script with its three changes, its sign-off
configuration with a frozen table, the layer comparison, the LEF comparison and the
spare-cell map (run record Route 6: clock gates back, ID stepping in metal, and both
revisions signed off again).

Revision C
~~~~~~~~~~

The plan's section Revision C read by a fresh reviewer (DR-66 to DR-71, fixed in the
plan, the interface and the integration notes), a patch after B's in which ``rst_n`` also
resets the register port's ``cfg_clk`` side through that side's synchronizer, and ``ID``
0x7A03, with the change script on B's routed database (two pins moved, no spare cell), its
recorded sign-off and release run, layer comparisons with B and A, spare-cell map, LEF
comparison with B, views, the testbench's ``+revision_c`` setting, the random start
``random_request`` with seed 42 passing on C, the planted fault without the reset change,
the power-up rule's order on A and B, and CI steps (run record Revision C). The first
version of the change put an AND ahead of the synchronizer, which cleared the port's
outputs at any moment of a ``cfg_clk`` cycle (DR-66), and it was replaced before its
sign-off was complete.

Fast grade
~~~~~~~~~~

Constraints by grade in the one constraint file, A's outline taken as given by the
floorplan script, a setup repair after placement with the scan nets held (placed timing
-0.085 ns, the memory reads that the tree's early macro clock closes), its sign-off
configuration, views, spare-cell map and LEF comparison with A, and no RTL change. CI
places it, proves the placed netlist equal to B's RTL, and runs ``signoff run --early`` on
the placed DEF and the floorplan and scan check (run record Fast grade, routes 1 to 3).
The read registers take their clock one buffer later (run record Fast grade, routes 4 and
5). With each corner's RC and the hold repair after routing, its whole sign-off run with
``--record`` at commit fbf75ad gives setup +0.333 ns in func and +0.588 ns in shift, fast
hold +0.076 ns and 74.17 mW.

Corner RC in the flow
~~~~~~~~~~~~~~~~~~~~~

Every level is laid out with the corner RC setting, and B and C, which change A's layout
in metal, take A's. The flow estimates setup at the slow corner's capacitance and hold at
the fast corner's, with the technology LEF's vias, writes a final SPEF for each corner as
the sign-off builds its own, and repairs hold once more on the extracted corner wires after
routing (plan, section Parasitic estimates). On the layouts of commit fbf75ad that last
repair inserted 69 (low-power derivative) to 255 (wide-search derivative) hold buffers and
routed 159 to 615 nets again (flow logs). In the clean rebuild of commit e217f62, whose
routed layouts equal these, the flow's timing differed from the sign-off's as follows, in
ps, positive where the flow is optimistic (``make correlation``, run record Release 1.10):

.. list-table::
   :header-rows: 1

   * - Level
     - worst setup
     - worst fast hold
     - mean endpoint setup, func and shift
   * - A
     - -25.5
     - -0.5
     - -2.2, -2.1
   * - B
     - +32.3
     - -0.5
     - -2.1, -2.1
   * - C
     - +32.4
     - -0.5
     - -2.2, -2.1
   * - fast grade
     - +0.9
     - +3.3
     - -1.1, -1.6
   * - compact derivative
     - -25.4
     - -1.9
     - -2.7, -2.7
   * - low-power derivative
     - -33.1
     - +0.9
     - -2.2, -2.0
   * - wide-search derivative
     - +2.9
     - -1.4
     - -1.7, -1.7

Compact derivative
~~~~~~~~~~~~~~~~~~

Its outline derived in the plan's section Compact derivative and read by a fresh reviewer
(DR-47 to DR-55), a floorplan chosen at global route with no overflow (global route 4),
the input port buffers restored after placement and held through the repair after the
tree (route 5), its sign-off configuration, views and spare-cell map, and no RTL change.
CI places it, proves the placed netlist equal to B's RTL, and runs ``signoff run --early``
on the placed DEF and the floorplan and scan check (run record Compact derivative, routes
1 to 5). Its spare clusters now reach the north band (section Spare reach over the rows),
and its whole sign-off run with ``--record`` at commit fbf75ad gives setup +0.501 ns, fast
hold +0.060 ns and 62.93 mW.

Low-power derivative
~~~~~~~~~~~~~~~~~~~~

B's power tabulated by group, unit and macro, the plan's section Low-power derivative read
by a fresh reviewer (DR-56 to DR-61), a clock tree with full leaf clusters (route 2, 1.24
mW), a patch on B's sources that leaves out window-bank reads of words that a macro
already holds (route 4, 18.34 mW), A's outline (route 6), its sign-off at 44.38 mW against
B's 63.43 mW at commit fbf75ad, views, LEF comparison, held-word assertion with its
planted fault, held-word proof with its fault case, and CI steps. Power recovery after the
tree (route 3) was tried and dropped (run record Low-power derivative, routes 1 to 6).

Wide-search derivative
~~~~~~~~~~~~~~~~~~~~~~

The plan's section Wide-search derivative read by a fresh reviewer (DR-62 to DR-65, fixed
in the plan), a patch on B's sources with 512-word window banks, the clamp at ±208 quarter
pixels (±52 pixels) and ``ID`` 0x7A12, the core sized by A's share of the rows in a die of
3,027,018 um2, a clock branch from the tree's root after the tree that clocks the window
macros 0.72 to 0.86 ns ahead of their read-data registers in the whole sign-off run with
``--record`` at commit fbf75ad (the stock tree missed by 0.067 ns), the lead's check
before routing, its recorded sign-off, release run, views, spare-cell map, planted fault of the columns rule, the testbench's
range setting with directed and full-size runs, and CI steps (run record Wide-search
derivative, stock tree and route 1). Its whole sign-off run with ``--record`` at commit
fbf75ad gives setup +0.289 ns on a window bank read, fast hold +0.108 ns and 71.21 mW.

Clock skew
~~~~~~~~~~

Route 5's rise came from weak trunk cells, and the tree is now built from buf_4, buf_8 and
buf_16 (run record Route 6: clock gates back, ID stepping in metal, and both revisions
signed off again). The whole sign-off runs with ``--record`` at commit fbf75ad read a
clock skew of 0.15 ns in A, 0.16 ns in B and C, 0.32 ns in the fast grade, whose read
registers take their clock one buffer later, 0.29 ns in the compact derivative, 0.15 ns
in the low-power derivative and 0.18 ns in the wide-search derivative.

Proof of the ready between frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proof that the input's ready between frames needs no empty-buffer term in functional
use, on A and on B, with random runs of the same units (``make prove``, in CI). Both fail
on a copy in which a frame ends too early, which the sign-off also plants as a fault (run
record Proof of the input's ready between frames).

Open, and what no run checked
-----------------------------

Limits of the workload run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload run of every level now fails below 0.99 pixels per cycle and on a frame gap
of more than 1,024 cycles, where release 1.3 only printed the figures. The port hash
(``tests/cases/wide_bench/port_hash.sv``) that shows the default runs' stimulus unchanged
against release 1.3's testbench was run by hand in a scratch copy, and no make target
repeats it (run record Release 1.4).

Read-clock lead of the wide-search derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-clock lead of the wide-search derivative is checked before routing only in
``make signoff`` (``make wide-read-lead``), since the landing checks stop at placement.

Views of the wide-search derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wide-search derivative's LEF abstract and Liberty views are its own and are compared
with no other level's, since its outline differs from A's. Like every level's, they are
checked against its own layout.

Scope of the model check
~~~~~~~~~~~~~~~~~~~~~~~~

The models are checked only in a chip of one instance with ideal clocks at the block's
pins and the specification's driver (``sg13g2_buf_4``). That their capacitance ranges are
safe for the kit's other drivers rests on an argument, not on a run. Hold at inputs with
long wires reads up to 78 ps pessimistic in the models (wide-search derivative, slow
corner, ``vid_out_ready``, clean rebuild of commit e217f62). See the run record Hand-off
views by corner.

Abstract check
~~~~~~~~~~~~~~

The abstracts' obstructions cover each layer whole, so their check can find only an
obstruction that has shrunk, and it compares no cut layer (run record Hand-off views by
corner).

The flow's view of the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every level takes the corner RC setting, whose estimates and final extraction carry the
sign-off's 12% more capacitance at the slow corner. The flow's extraction engine
reads short nets high and long nets a little low (run record Fast grade, routes 4 and 5).
In the clean rebuild of commit e217f62, among the endpoints that the sign-off's own
parasitics read within 20 ps, the flow reads 877 to 1,041 setup endpoints of each level
more than 20 ps pessimistic and 256 to 577 more than 20 ps optimistic in func mode, from
-82.6 to +64.7 ps. All but seven have at least 0.70 ns of slack, and those seven (+0.501
to +0.696 ns, on every level but the wide-search derivative) are the register port's read
data (``u_regs.read_data_q``), the end of a bounded crossing from the ``cfg_clk`` address
register. This is the worst setup endpoint of A, B, C and the compact and low-power
derivatives. The flow reads it 32.3 and 32.4 ps optimistic in B and C at a slack of
+0.536 ns, and 25.4 to 33.1 ps pessimistic in A and the two derivatives (Tools, section
Corner RC).

Timers of the correlation
~~~~~~~~~~~~~~~~~~~~~~~~~

On the same SPEF the router's timer reads 55 output ports of each level 39 to 138 ps more
pessimistic in setup than the sign-off's, 53 to 55 of them 20 to 60 ps in hold, and 2 to
10 register hold paths 20 to 31 ps (clean rebuild of commit e217f62, Tools, section
Correlation). The correlation lists these and fails nothing on them. Its class table shows
func mode only, and it reads only the slack lines and the last line of the sign-off's
slack tables.

Density rules
~~~~~~~~~~~~~

The kit deck's density rules are not run by the sign-off's DRC (its note "density was not
checked") on A, B or any derivative, because no metal fill is drawn in the block. The
chip's fill and density check must cover it.

Register comparison of the rtl check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rtl check's register comparison is not a full proof. In the whole sign-off runs with
``--record`` at commit fbf75ad, 442 of 17,045 compare points in A, 442 of 17,051 in B, 443
of 17,051 in C, 450 of 17,051 in the fast grade, 443 of 17,051 in the compact derivative,
440 of 17,075 in the low-power derivative and 444 of 17,143 in the wide-search derivative
rest on 20,000 random cycles (the blend's mix registers among them). The sign-off's
equivalence check (with ``scan_en`` at 0 and the scan outputs left out) passes on each
level, and the project's equivalence run proves the placed netlists of A and the fast
grade equal to their RTL in CI.

Antenna figures of the fast grade and the low-power derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fast grade's and the low-power derivative's LEF abstracts are compared with A's in
outline, pins and obstructions only. The antenna figures of 239 and 238 of their 241
pins differ (clean rebuild of commit e217f62), because they describe their own wiring behind
each pin, so the chip's antenna check must read each one's own abstract (integration
notes, section Revisions and grades).

Read clock of the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fast grade's setup margin of +0.333 ns rests on the window bank and prefetch read
registers taking their clock one buf_4 later, which raises its clock skew to 0.32 ns. The
step's lead is checked after the tree by ``make fast-read-lead`` (smallest lead 0.352 ns
against the 0.30 ns needed in the clean rebuild of commit e217f62, in ``make signoff``, not
in the landing checks), and the histogram's read by the sign-off's timing alone (run
record Fast grade, routes 4 and 5).

Surviving mutant of the draw with seed 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the draw ``--seed 2`` one mutant survives, ``pixels_next == 2'd0`` stuck at 1 in the
input's ready (``tnr_input``). ``make prove`` shows that it changes no output while
``scan_en`` is low, and a random run reaches its condition only with ``scan_en`` toggled
(run record Proof of the input's ready between frames), so no testbench run can kill it.
The sign-off's own analysis of such mutants gives no answer on this design, and it stays
a survivor of that draw.

Surviving mutant of a curve entry's gate clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the clock gates, a mutant that inverts one curve entry's gate clock survives in both
draws and on every derivative. The write then lands half a cycle early, and the interface
leaves free which pixel first uses a new curve entry, so no test within the specification
sees it.

Sticky run in revision A
~~~~~~~~~~~~~~~~~~~~~~~~

The sticky run's alignment in revision A rests on the request synchronizer's two stages,
since A shows nothing of it at the ports. Only B's checks confirm it.

Power-up fault of A, B and the derivatives
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A, B and the four derivatives keep a power-up fault. In the order in which ``rst_n`` has
ended before ``cfg_rst_n`` is first asserted, a request that the ``cfg_clk`` side powers
up holding is performed on the fifth clk edge after ``rst_n`` ends, although no master
made it. In the random-start order ``random_request`` at seed 42 it is a write of 0x99BE
to ``LUMA_CURVE[62]``, which then reads 0x00BE after power-up instead of 0, and any
register, ``CTRL`` among them, could be hit the same way. The designs of these levels are
not changed. The chip must assert ``cfg_rst_n`` before it releases ``rst_n`` at power-up
(integration notes, section Power-up order), and the random start runs an order inside
that rule on A and B (``make random-start-rule``, ``random-start-rule-b``, in CI). Seed 42
stays the listed miss of these levels: ``make random-start-miss`` (``random-start-miss-b``,
``wide-random-start-miss``, ``lp-random-start-miss``) runs it alone and fails on every one
of them, outside the landing checks. At seeds 31, 47 and 61, where the held request is a
read, the runs print the read that no master made (addresses 0x30, 0x1D and
``NOISE_MANUAL``) and pass, because a read changes no register. Revision C removes the
fault (run record Revision C).

Missing resets in the four-state run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four-state run of the RTL cannot see a missing reset on a register that only feeds an
``if`` condition. The netlist run covers it.

Chip share of the static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static drop is fed at every TopMetal1 pin of the block. The chip's share of the 2%
depends on its own bumps and grid (integration notes, section Power).

Memory reads in the power check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power check prices a memory read by the product of the enable's and the read enable's
probabilities, which are one net in the wrapper. The low-power derivative's 44.38 mW at
commit fbf75ad thus understates its power at the true read rates by about 4.8 mW, and B's
63.43 mW by about 1.15 mW, because the memories take the same power as in the runs that
this estimate rests on (6.89 and 25.42 mW). The integration notes give the chip the higher
figure (specification, section Low-power derivative).

Equivalence of the low-power derivative's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The low-power derivative's RTL is not proven equal to B's as a whole, because the read
enables differ and the macros are compared at their pins. The held-word proof (k-induction)
covers the left-out reads of bank 00's low macro, the other seven rest on the same generate
block, and the testbench covers the whole. The write check of the held words never acts in
the testbench (run record Low-power derivative, routes 1 to 6).
