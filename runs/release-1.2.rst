Release 1.2
===========

Release 1.2 adds the compact derivative ``tnr_compact`` (revision B's function at
143 MHz on a 2,474.4 x 907.2 um die, route 5 of the derivative) to revision A
(route 6), revision B and the fast grade (route 3), which are unchanged from
release 1.1. The derivative's layout comes from commit 9dc99a6 and its record
from commit fefe15a, which is the release. Later commits change only documents
and records.

Release run
-----------

``signoff run signoff/tnr_compact.toml --release`` at commit fefe15a, on the
layout of route 5, ended in SIGNOFF PASS::

  PASS  drc          3 of 3 items passed, 517 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tnr_compact: 31 passed; not applicable: frozen, rebuilt, levels

Like the other release runs of a block of this size it leaves out the kit's
extra DRC rules, which the recorded run and the clean rebuild's run applied
(0 markers). The release runs of A, B and the fast grade are those of releases
1.0 and 1.1.

Clean rebuild
-------------

A fresh clone of commit fefe15a with an empty build folder ran ``make signoff``,
which rebuilt A, B, the fast grade and the compact derivative from the RTL to
GDS and then ran the four sign-off runs side by side with the own checks.
It took 39 minutes 48 seconds::

  prove              PASS in 66 s
  scan-shift-final   PASS in 19 s
  four-state         PASS in 2 s
  four-state-final   PASS in 5 s
  check-floorplan    PASS in 18 s
  scan-shift-b       PASS in 12 s
  compare-layers     PASS in 9 s
  revision-b-spares  PASS in 7 s
  fast-scan-shift-final PASS in 15 s
  fast-four-state    PASS in 2 s
  fast-four-state-final PASS in 5 s
  fast-check-floorplan PASS in 25 s
  compare-lef-fast   PASS in 2 s
  compact-scan-shift-final PASS in 16 s
  compact-four-state PASS in 2 s
  compact-four-state-final PASS in 3 s
  compact-check-floorplan PASS in 16 s
  signoff-run        PASS in 2040 s
  signoff-run-b      PASS in 2044 s
  fast-signoff-run   PASS in 2045 s
  compact-signoff-run PASS in 1996 s
  signoff-run verdict: SIGNOFF PASS tnr: 30 passed; not applicable: lock, frozen, rebuilt, levels
  signoff-run-b verdict: SIGNOFF PASS tnr_b: 31 passed; not applicable: lock, rebuilt, levels
  fast-signoff-run verdict: SIGNOFF PASS tnr_fast: 30 passed; not applicable: lock, frozen, rebuilt, levels
  compact-signoff-run verdict: SIGNOFF PASS tnr_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels

  PASS  faults       4 of 4 items passed      (revision A)
  PASS  faults       1 of 1 items passed      (revision B, fast grade, compact derivative)
  PASS  record       18 of 18 items passed    (each)
  PASS  drc          3 of 3 items passed      (each, with the kit's extra rules)

The lock check has nothing to judge in a clone outside the project's workspace,
so it is not applicable there. It passes in the workspace (``signoff lock``).

The synthesized netlists and routed DEFs of A, B and the fast grade equal those
that release 1.1's commit rebuilt (the clean rebuild of commit 9304c1e) byte for
byte, so the changes to the shared scripts and settings (the floorplan's halos
and bands, the check of a given outline's bands, the port buffers held only
when a level asks for it, the placement repair written as plain commands, and
the floorplan check reading its halos from the settings) leave the released
levels as they were. The compact derivative's netlist and DEF equal route 5's.
The floorplan check of the rebuild printed the derivative's figures that the
README gives: utilization 65.3% and aspect ratio 2.73 (reported), die
2,244,776 um2 and 2,474.4 um wide, eight chains of 595 flops on ``clk`` and one
of 48 on ``cfg_clk``, and 728 spare cells in 112 clusters, 2.84% of 25,671
instances, with the nearest neighbour at most 97.0 um away.

The four runs of the clean rebuild gave the recorded figures below to the
last digit shown.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - Fast grade
     - Compact derivative
   * - period (ns)
     - 7.0
     - 7.0
     - 6.0
     - 7.0
   * - die (um)
     - 2,474.4 x 1,069.7
     - the same
     - the same
     - 2,474.4 x 907.2
   * - setup slack (ns)
     - +0.799
     - +0.184
     - +0.120
     - +0.655
   * - hold slack (ns)
     - +0.023
     - +0.023
     - +0.063
     - +0.055
   * - power at the workload (mW)
     - 62.3
     - 62.3
     - 72.5
     - 62.9

The landing checks (``.ci/run`` with an empty HOME) passed on a clean clone of
commit 6be7c4d, 17 of 17 steps, the compact derivative's placement,
equivalence, early sign-off and floorplan check among them. They took 16
minutes there, because the clean rebuild's sign-off runs shared the machine.
On a clean clone of commit 9f1c6b7, which adds only documents and records, they
passed again, 17 of 17 steps in 7 minutes.

``make views`` in the same clone then built the hand-off views of all four
levels in 1 minute 52 seconds, the compact derivative's in
``build/tnr_compact/views/`` (database, DEF, GDS, LEF abstract, Liberty at the
slow, typical and fast corners, netlist, SPEF, SDC and the map of its 728 spare
cells).
