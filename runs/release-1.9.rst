Release 1.9
===========

Release 1.9 counts the spares without their tie cells and restores them to about 3% of
the instances, with six spare gates and flops in each cluster, and lays every level out
again once, now with each sign-off corner's RC in the flow (run record Spares without the
tie cells, every level laid out again). It also makes eight places of the interface, the
specification and the integration notes exact. The release is the commit that adds this
record, and the README and Status in detail name it.

Changed settings and views
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.8
     - Release 1.9
   * - spare clusters
     - a scan flop, a mux2 and a nand2, nor2 and inv or an a21oi and o21ai, with two tie
       cells; the ties counted as spares
     - six spares (scan flop, mux2, nand2, inv, o21ai and a nor2 or an a21oi) and two tie
       cells, which are not counted as spares; the count solved from 3% of the spares
       alone, and pitches just below 90 um tried
   * - the floorplan check's spare band
     - 2.0 to 4.0% of the placed instances, ties included
     - 2.7 to 3.3%, spare gates and flops only
   * - layout settings of A, B, C and the compact, low-power and wide-search derivatives
     - the platform's RC
     - each corner's RC and the hold repair after routing, as the fast grade's
   * - A's core height
     - rounded up to whole rows
     - the whole number of rows nearest 54% (the same 277 rows, 1,047.06 um)
   * - B's change script
     - follows buffers back to a source
     - follows buffers and pairs of inverters
   * - every level's netlist, DEF, GDS and views
     - release 1.8's
     - new
   * - B's and C's ``final/``
     - ``tnr.spef``
     - ``tnr.spef``, ``tnr_slow.spef`` and ``tnr_fast.spef``, as every level's

Clean rebuild
-------------

A fresh clone of commit 0da9577 with an empty build folder ran ``make signoff``, which
rebuilt the seven levels from the RTL to GDS, ran the seven sign-off runs four at a time
beside the own checks, built and checked every level's views and then ran the
correlation. It took 84 minutes 17 seconds while the landing checks of the same commit
shared the machine for 19 of them, and all 58 steps passed, with each record check at 18
of 18::

  check-floorplan    PASS in 31 s
  compare-layers     PASS in 12 s
  revision-b-spares  PASS in 7 s
  ...
  fast-read-lead     PASS in 7 s
  wide-read-lead     PASS in 3 s
  check-views        PASS in 205 s
  ...
  correlation        PASS in 65 s
  signoff-run verdict: SIGNOFF PASS tnr: 30 passed; not applicable: lock, frozen, rebuilt, levels
  signoff-run-b verdict: SIGNOFF PASS tnr_b: 31 passed; not applicable: lock, rebuilt, levels
  signoff-run-c verdict: SIGNOFF PASS tnr_c: 31 passed; not applicable: lock, rebuilt, levels
  fast-signoff-run verdict: SIGNOFF PASS tnr_fast: 30 passed; not applicable: lock, frozen, rebuilt, levels
  compact-signoff-run verdict: SIGNOFF PASS tnr_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  lp-signoff-run verdict: SIGNOFF PASS tnr_lp: 30 passed; not applicable: lock, frozen, rebuilt, levels
  wide-signoff-run verdict: SIGNOFF PASS tnr_wide: 30 passed; not applicable: lock, frozen, rebuilt, levels

The routed DEFs of all seven levels equal those of the whole sign-off runs with
``--record`` on the tree of commit 6d9071d byte for byte, so the sign-off figures are
those runs' (run record Spares without the tie cells, every level laid out again). The
lock check has nothing to judge in a clone outside the project's workspace.

The correlation of that rebuild read B's and C's flow 433 ps optimistic at their worst
setup endpoint, because ``make eco`` and ``make eco-c`` copied only the nominal SPEF to
their ``final/`` folders, and the correlation timed both corners with it. Commit 700dab6
copies each corner's SPEF as A's flow does. In the same clone, pulled to 700dab6,
``make eco``, ``make eco-c`` and ``make correlation`` rebuilt B and C with DEFs equal to
the earlier ones and gave this summary (ps, positive where optimistic)::

  Level          grade  setup record   flow  views  signoff  ...  hold record  flow  views  signoff
  tnr                -         1.129   -0.9  -13.3     -1.7  ...        0.108  -1.1   -2.3     -0.1
  tnr_b              -         0.405  +52.5   +8.7     -0.2  ...        0.108  -1.1   -2.3     -0.1
  tnr_c              -         0.406  +52.3   +8.5     -0.2  ...        0.108  -1.1   -2.3     -0.1
  tnr_fast        fast         0.401   +0.4   +5.3     -0.5  ...        0.110  +0.0   +1.3     -0.0
  tnr_compact  compact         0.914  -11.8  -32.9     -0.7  ...        0.108  -0.5   +1.1     +0.1
  tnr_lp            lp         0.878  +12.1  -42.6     -1.0  ...        0.119  -1.3   +4.3     -1.9
  tnr_wide        wide         0.375   -9.5   +4.7     -0.3  ...        0.110  -0.1   -1.9     +0.1

B's and C's worst setup path, the register port's read through B's status select, reads
52 ps optimistic in the flow's own extraction. The other levels' flows read their worst
setup within 12.1 ps of the sign-off, and every level's worst fast hold within 1.3 ps.

The power-up rule's clear path (``make request-clear`` on each level's routed netlist and
slow SPEF, run in the same clone) is 3.41 ns for A, B and C, 4.10 ns for the fast grade,
4.18 ns for the compact derivative, 4.19 ns for the low-power derivative and 3.48 ns for
the wide-search derivative.

Landing checks
--------------

The landing checks passed on a clean clone of commit 0da9577 with an empty ``HOME``, 39
of 39 steps in 18 minutes 45 seconds while the clean rebuild shared the machine.
LANDING
