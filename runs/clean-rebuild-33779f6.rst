Clean rebuild at commit 33779f6
===============================

``make signoff`` ran on a fresh clone of commit 33779f6 with an empty build folder. It
rebuilt revision A from the RTL to GDS, redid revision B's metal-only change on it, and
ran both whole sign-off runs side by side with the own checks. The RTL, testbench,
constraints and layout scripts are those of route 6 and of release 1.0. What is new is the
proof of the input's ready between frames among the own checks, and the three planted
faults that the sign-off's faults group now runs (the ready proof's fault case, the
four-state case with the blend's output register unreset, and the sticky run's
testbench whose clamped vectors never meet a STATUS access).

Both runs ended in SIGNOFF PASS, and every own check passed. The rebuild took 10 minutes
to revision B's GDS, and each sign-off run about 28 minutes::

  prove              PASS in 22 s
  scan-shift-final   PASS in 7 s
  four-state         PASS in 1 s
  four-state-final   PASS in 3 s
  check-floorplan    PASS in 8 s
  scan-shift-b       PASS in 6 s
  compare-layers     PASS in 2 s
  revision-b-spares  PASS in 3 s
  signoff-run        PASS in 1687 s
  signoff-run-b      PASS in 1696 s
  signoff-run verdict: SIGNOFF PASS tnr: 31 passed; not applicable: frozen, rebuilt, levels
  signoff-run-b verdict: SIGNOFF PASS tnr_b: 32 passed; not applicable: rebuilt, levels

  PASS  faults       3 of 3 items passed, 26 s      (revision A)
  PASS  faults       1 of 1 items passed, 25 s      (revision B)
  PASS  record       18 of 18 items passed, 0 s     (both)

The figures equal those of route 6 and of revision B on it, so the rebuild repeats
exactly at the pinned thread counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - A, route 6
     - A, this run
     - B, route 6
     - B, this run
   * - setup slack (ns)
     - +0.799
     - +0.799
     - +0.184
     - +0.184
   * - hold slack (ns)
     - +0.023
     - +0.023
     - +0.023
     - +0.023
   * - power (mW)
     - 62.3
     - 62.3
     - 62.3
     - 62.3
   * - placed cells
     - 27,332
     - 27,332
     - the same instances
     - the same instances
   * - die area (mm2)
     - 2.65
     - 2.65
     - 2.65
     - 2.65

These were not release runs, so the kit's DRC deck ran with its extra rules (862 rules,
0 markers). As in every earlier run, the deck's density rules were not checked (the
sign-off's note "density was not checked"). The runs had no ``--record``, and
``runs/signoff.csv`` is unchanged.

Sign-off again at commit 03f7916
--------------------------------

After the fourth planted fault (the random run of the ready harness on the early frame
end) and the testbench's fourth power-up order had landed, ``make signoff`` ran again in
the same clone, pulled to commit 03f7916. The layout's sources had not changed, so the
build was reused up to the GDS merge, and both whole sign-off runs read the new
testbench and faults::

  prove              PASS in 18 s
  signoff-run        PASS in 1409 s
  signoff-run-b      PASS in 1434 s
  signoff-run verdict: SIGNOFF PASS tnr: 31 passed; not applicable: frozen, rebuilt, levels
  signoff-run-b verdict: SIGNOFF PASS tnr_b: 32 passed; not applicable: rebuilt, levels

  PASS  faults       4 of 4 items passed, 29 s      (revision A)
  PASS  faults       1 of 1 items passed, 20 s      (revision B)
  PASS  record       18 of 18 items passed, 0 s     (both)

Every other own check passed as before, and the figures are again those of route 6.
