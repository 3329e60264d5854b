Release 1.1
===========

Release 1.1 adds the fast grade ``tnr_fast`` (revision B's function at 6.0 ns in A's
outline, route 3 of the fast grade) to revision A (route 6) and revision B, which are
unchanged from release 1.0. The fast grade's layout comes from commit 9304c1e, and its
record from commit 0855122. Later commits change only documents and records.

Clean rebuild
-------------

A fresh clone of commit 9304c1e with an empty build folder ran ``make gds eco fast-gds``,
which rebuilt A, B and the fast grade from the RTL to GDS in 3 minutes 15 seconds. The
routed DEFs of A and B and their synthesized netlists equal those of release 1.0's clean
rebuild (commit 33779f6) byte for byte, and the fast grade's DEF equals route 3's. The
clone was then pulled to commit 0855122, which adds only the fast grade's record, and
``make signoff`` ran there on that build, with the three sign-off runs side by side::

  prove              PASS in 45 s
  scan-shift-final   PASS in 10 s
  four-state         PASS in 3 s
  four-state-final   PASS in 3 s
  check-floorplan    PASS in 15 s
  scan-shift-b       PASS in 7 s
  compare-layers     PASS in 7 s
  revision-b-spares  PASS in 4 s
  fast-scan-shift-final PASS in 12 s
  fast-four-state    PASS in 2 s
  fast-four-state-final PASS in 3 s
  fast-check-floorplan PASS in 20 s
  compare-lef-fast   PASS in 2 s
  signoff-run        PASS in 1685 s
  signoff-run-b      PASS in 1672 s
  fast-signoff-run   PASS in 1673 s
  signoff-run verdict: SIGNOFF PASS tnr: 31 passed; not applicable: frozen, rebuilt, levels
  signoff-run-b verdict: SIGNOFF PASS tnr_b: 32 passed; not applicable: rebuilt, levels
  fast-signoff-run verdict: SIGNOFF PASS tnr_fast: 31 passed; not applicable: frozen, rebuilt, levels

  PASS  faults       4 of 4 items passed      (revision A)
  PASS  faults       1 of 1 items passed      (revision B)
  PASS  faults       1 of 1 items passed      (fast grade)
  PASS  record       18 of 18 items passed    (each)

The main figures of the three runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - Fast grade
   * - period (ns)
     - 7.0
     - 7.0
     - 6.0
   * - setup slack (ns)
     - +0.799
     - +0.184
     - +0.120
   * - hold slack (ns)
     - +0.023
     - +0.023
     - +0.063
   * - power at the workload (mW)
     - 62.3
     - 62.3
     - 72.5
   * - synthesized cells
     - 19,650
     - 19,809
     - 19,675
   * - cell area (um2)
     - 520,450
     - 520,450
     - 521,003

These runs applied the kit's DRC deck with its extra rules (0 markers), without its
density rules (the sign-off's note "density was not checked"). The own floorplan checks
printed the spare figures that the README gives: 3.40% of 25,798 instances at most
93.7 um apart for A, 3.42% of 25,636 at most 95.0 um apart for the fast grade.

Release run of the fast grade
-----------------------------

``signoff run signoff/tnr_fast.toml --release`` ran on the main checkout at commit
0855122, reading route 3's layout, and ended in SIGNOFF PASS with every recorded figure
within its bound. As a release of over 10,000 cells it did not run the kit's extra DRC
rules (its note), nor the density rules::

  PASS  drc          3 of 3 items passed, 672 s
  PASS  faults       1 of 1 items passed, 29 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tnr_fast: 31 passed; not applicable: frozen, rebuilt, levels

A's and B's release runs are those of release 1.0 (commit 81e4e91). Their RTL,
constraints in effect, layouts and records are unchanged, and the clean run above shows
their record checks at 18 of 18. They were not run again with ``--release``.
