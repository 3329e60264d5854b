Release 1.3
===========

Release 1.3 adds the low-power derivative ``tnr_lp`` (revision B's function at
143 MHz in A's outline and pins, route 6 of the derivative) to revision A
(route 6), revision B, the fast grade (route 3) and the compact derivative
(route 5), which are unchanged from release 1.2. The derivative's layout comes
from commit c16d7cd, with the assertion of commit 616e683 (its synthesized
netlist and routed DEF are byte-equal), and its record from commit 3e6e419.
The release is commit 7d9a9cb. The clean rebuild and the release run below ran
at commit 6f1b472, and the commits from there to 7d9a9cb add the held-word
proof (``formal/held_words``, with the small change to ``scripts/run_proof.sh``
that lets it name its folder), documents and records. None of them changes a
netlist, a layout, a constraint or a sign-off configuration, and the landing
checks at 7d9a9cb ran the proofs. Later commits change only documents and
records.

Release run
-----------

``signoff run signoff/tnr_lp.toml --release`` at commit 6f1b472, on the layout
of route 6, ended in SIGNOFF PASS::

  PASS  drc          3 of 3 items passed, 351 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tnr_lp: 31 passed; not applicable: frozen, rebuilt, levels

Like the other release runs of a block of this size it leaves out the kit's
extra DRC rules, which the recorded run and the clean rebuild's run applied
(0 markers). The release runs of A, B, the fast grade and the compact
derivative are those of releases 1.0 to 1.2.

Clean rebuild
-------------

A fresh clone of commit 6f1b472 with an empty build folder ran ``make signoff``,
which rebuilt A, B and the three derivatives from the RTL to GDS and then ran
the five sign-off runs side by side with the own checks. It took
43 minutes 14 seconds, and every step passed, with each record check at 18 of 18
and the planted faults caught (four in A, one in each other level)::

  prove              PASS in 65 s
  scan-shift-final   PASS in 17 s
  four-state         PASS in 1 s
  four-state-final   PASS in 4 s
  check-floorplan    PASS in 17 s
  scan-shift-b       PASS in 10 s
  compare-layers     PASS in 9 s
  revision-b-spares  PASS in 7 s
  fast-scan-shift-final PASS in 21 s
  fast-four-state    PASS in 2 s
  fast-four-state-final PASS in 6 s
  fast-check-floorplan PASS in 27 s
  compare-lef-fast   PASS in 2 s
  compact-scan-shift-final PASS in 13 s
  compact-four-state PASS in 2 s
  compact-four-state-final PASS in 4 s
  compact-check-floorplan PASS in 24 s
  lp-scan-shift-final PASS in 15 s
  lp-four-state      PASS in 3 s
  lp-four-state-final PASS in 3 s
  lp-check-floorplan PASS in 33 s
  compare-lef-lp     PASS in 1 s
  lp-write-fault     PASS in 14 s
  signoff-run        PASS in 2167 s
  signoff-run-b      PASS in 2159 s
  fast-signoff-run   PASS in 2163 s
  compact-signoff-run PASS in 2080 s
  lp-signoff-run     PASS in 2194 s
  signoff-run verdict: SIGNOFF PASS tnr: 30 passed; not applicable: lock, frozen, rebuilt, levels
  signoff-run-b verdict: SIGNOFF PASS tnr_b: 31 passed; not applicable: lock, rebuilt, levels
  fast-signoff-run verdict: SIGNOFF PASS tnr_fast: 30 passed; not applicable: lock, frozen, rebuilt, levels
  compact-signoff-run verdict: SIGNOFF PASS tnr_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  lp-signoff-run verdict: SIGNOFF PASS tnr_lp: 30 passed; not applicable: lock, frozen, rebuilt, levels

The synthesized netlists and routed DEFs of A, B, the fast grade and the
compact derivative equal those of release 1.2's clean rebuild (commit fefe15a)
byte for byte, and the low-power derivative's equal those of its recorded
route 6. The lock check has nothing to judge in a clone outside the project's
workspace, so it is not applicable there. It passes in the workspace
(``signoff lock``) and in the release run.

Power against B
---------------

From the same clean rebuild, the power check gave B 62.28 mW and the low-power
derivative 43.83 mW at the workload in func mode at the typical corner, 70.4%
of B's and 12.17 mW under the goal of 56.0 mW. Setup slack is +0.373 ns
against B's +0.184 ns, and fast hold +0.040 ns against B's +0.023 ns. At the
true read rates of the memories the two would be about 48.6 and 63.4 mW
(plan, section Low-power derivative).

Landing checks and views
------------------------

``.ci/run`` with an empty HOME passed on a clean clone of commit 7d9a9cb, 21 of
21 steps in 17 minutes, while the clean rebuild and the release run shared the
machine, and on a clean clone of commit 9c53fd7 in 6 minutes 47 seconds alone. ``make views-lp``
built the derivative's views at the three corners, its spare-cell map (878
cells, none in use) and its LEF comparison with A's (equal in outline, pins and
obstructions). ``make prove`` at commit 7d9a9cb passed, with the held-word
proof and its fault case.
