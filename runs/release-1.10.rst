Release 1.10
============

Release 1.10 lays the spare clusters band by band, so that every placed cell of every level
lies within 100 um of a spare flop, and lays every level out again once (run record Spare
reach over every band). The floorplan check now holds each cell's distance to a spare flop.
The release is the commit that adds this record, and the README and Status in detail name
it.

Changed settings and views
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.9
     - Release 1.10
   * - spare grid
     - one grid over the core, its pitch solved from the wanted count, a line that falls on
       a macro row lost whole
     - laid band by band, every point of the rows within 90 um of a spare flop and
       neighbours at most 90 um apart, pitches from 90 um down tried in both directions
   * - spare cells through legalization
     - moved by the legalizer like any cell
     - set on their row's sites and held (FIRM)
   * - spare clusters
     - A, fast and low-power 135, compact 129, wide-search 130
     - A, fast and low-power 140, compact 128, wide-search 141
   * - the floorplan check
     - share and nearest neighbour
     - share, nearest neighbour, and every placed cell within 100 um of a spare flop
   * - every level's netlist, DEF, GDS and views
     - release 1.9's
     - new

Clean rebuild
-------------

A fresh clone of commit e217f62 with an empty build folder ran ``make signoff``, which
rebuilt the seven levels from the RTL to GDS, ran the seven sign-off runs four at a time
beside the own checks, built and checked every level's views and then ran the
correlation. It took 81 minutes 39 seconds while the landing checks of the same commit
shared the machine for 28 of them, and all 58 steps passed, with each record check at 18
of 18::

  check-floorplan    PASS in 29 s
  compare-layers     PASS in 7 s
  revision-b-spares  PASS in 6 s
  ...
  fast-read-lead     PASS in 4 s
  wide-read-lead     PASS in 2 s
  check-views        PASS in 183 s
  ...
  correlation        PASS in 57 s
  signoff-run verdict: SIGNOFF PASS tnr: 30 passed; not applicable: lock, frozen, rebuilt, levels
  signoff-run-b verdict: SIGNOFF PASS tnr_b: 31 passed; not applicable: lock, rebuilt, levels
  signoff-run-c verdict: SIGNOFF PASS tnr_c: 31 passed; not applicable: lock, rebuilt, levels
  fast-signoff-run verdict: SIGNOFF PASS tnr_fast: 30 passed; not applicable: lock, frozen, rebuilt, levels
  compact-signoff-run verdict: SIGNOFF PASS tnr_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  lp-signoff-run verdict: SIGNOFF PASS tnr_lp: 30 passed; not applicable: lock, frozen, rebuilt, levels
  wide-signoff-run verdict: SIGNOFF PASS tnr_wide: 30 passed; not applicable: lock, frozen, rebuilt, levels

The routed DEFs of all seven levels and A's routed netlist equal those of the whole
sign-off runs with ``--record`` at commit fbf75ad byte for byte, so the sign-off figures
are those runs' (run record Spare reach over every band). The lock check has nothing to
judge in a clone outside the project's workspace.

The correlation of the rebuild (ps, positive where optimistic)::

  Level          grade  setup record   flow  views  signoff  ...  hold record  flow  views  signoff
  tnr                -         0.696  -25.5  -34.2     -1.0  ...        0.105  -0.5   -2.4     -0.7
  tnr_b              -         0.536  +32.3  +13.1     -1.3  ...        0.106  -0.5   -2.4     -0.7
  tnr_c              -         0.536  +32.4  +13.1     -1.3  ...        0.106  -0.5   -2.4     -0.7
  tnr_fast        fast         0.333   +0.9   -6.9     -0.2  ...        0.076  +3.3   +3.6     -1.7
  tnr_compact  compact         0.501  -25.4  -10.3     -0.8  ...        0.060  -1.9   +3.2     -1.0
  tnr_lp            lp         0.663  -33.1  -26.4     -2.1  ...        0.118  +0.9   +3.6     +0.0
  tnr_wide        wide         0.289   +2.9   +7.8     -0.6  ...        0.108  -1.4   -1.1     -1.1

The flow's own extraction reads every level's worst fast hold within 3.3 ps of the
sign-off. Its worst setup lies within 33.1 ps, pessimistic on A and the compact and
low-power derivatives and 32.3 ps optimistic on B and C (release 1.9: 52.5 ps).

The power-up rule's clear path (``make request-clear`` on each level's routed netlist and
slow SPEF, run in the same clone) is 3.34 ns for A, B and C, 3.92 ns for the fast grade,
4.19 ns for the compact derivative, 4.40 ns for the low-power derivative and 3.52 ns for
the wide-search derivative.

Landing checks
--------------

The landing checks passed on a clean clone of commit e217f62 with an empty ``HOME``, 39
of 39 steps in 28 minutes 30 seconds while the clean rebuild shared the machine.
