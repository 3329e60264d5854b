Release 1.0
===========

Release 1.0 is commit 81e4e91: revision A as route 6 and revision B as its metal-only
change, with the testbench of commit 5853159. Later commits change only documents and
records. Two runs stand behind it.

The release runs
----------------

``signoff run signoff/tnr.toml --release`` and ``signoff run signoff/tnr_b.toml
--release`` ran side by side on a checkout of commit 81e4e91, reading the layouts that
``make gds eco`` had built from the same sources (route 6 and revision B). Both ended in
SIGNOFF PASS, and their record check found every recorded figure within its bound. Each
took about 20 minutes; the slowest steps were the extraction and timing groups (about 6
minutes), LVS (about 4 minutes) and DRC (under a minute after LVS)::

  Last lines of signoff run signoff/tnr.toml --release (commit 81e4e91, started Wed Dec 23 19:20:45 UTC 2026):
  
  PASS  routing      6 of 6 items passed, 768 s
  PASS  power        4 of 4 items passed, 779 s
  PASS  mutants      2 of 2 items passed, 804 s
  PASS  ir           2 of 2 items passed, 885 s
  PASS  rtl          7 of 7 items passed, 916 s
  PASS  lvs          12 of 12 items passed, 1140 s
  PASS  drc          3 of 3 items passed, 1163 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tnr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  
  Last lines of signoff run signoff/tnr_b.toml --release (commit 81e4e91):
  
  PASS  routing      6 of 6 items passed, 773 s
  PASS  mutants      2 of 2 items passed, 804 s
  PASS  power        4 of 4 items passed, 807 s
  PASS  ir           2 of 2 items passed, 927 s
  PASS  rtl          7 of 7 items passed, 944 s
  PASS  lvs          12 of 12 items passed, 1152 s
  PASS  drc          3 of 3 items passed, 1190 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tnr_b: 31 passed; not applicable: rebuilt, levels, faults

What the release runs left out: the kit's extra DRC rules, which the command does not run
for a release of over 10,000 cells. The recorded runs of route 6 and of revision B ran
them (drc 3 of 3 in 2459 and 2808 s, 0 markers). LVS treats the three memory kinds as
black boxes. The rtl check compares with ``scan_en`` at 0 and leaves the scan outputs out,
and 448 of 17,045 of its compare points in A (442 of 17,051 in B) rest on 20,000 random
cycles rather than a proof.

The clean rebuild
-----------------

``make signoff`` ran on a fresh clone of commit 5853159 with an empty build folder and a
bare environment (``env -i`` with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``
alone). It rebuilt both revisions from the sources to GDS, ran the two sign-off runs side
by side and the own checks, in 64 min 44 s on eight threads, beside the two release runs
for part of the time::

  scan-shift-final   PASS in 8 s
  four-state         PASS in 2 s
  four-state-final   PASS in 6 s
  check-floorplan    PASS in 29 s
  scan-shift-b       PASS in 17 s
  compare-layers     PASS in 10 s
  revision-b-spares  PASS in 5 s
  signoff-run        PASS in 3548 s
  signoff-run-b      FAIL in 3721 s
  signoff-run verdict: SIGNOFF PASS tnr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff-run-b verdict: SIGNOFF FAIL tnr_b (not signed off): 30 passed; failed: record

Revision A's run rebuilt every figure of the record exactly (setup +0.799 ns, hold +0.023
ns, 62.28 mW, 19,650 cells, die 2,646,965 um2) and its record check passed. Revision B's
run failed only its record check, on eight figures such as::

  fail setup_slack_ns: 0.18419, recorded as 0.32649 (within 0.14)
  fail power_mw: 62.279, recorded as 74.156 (within 1.48)

Commit 5853159 still held revision B's record of route 5; B's record of route 6 landed
after it, in commit 81e4e91. Every figure of the rebuilt B equals that new record (setup
+0.18419 ns against +0.184195, power 62.279 mW against 62.2792). The release run of B at
81e4e91, which reads the new record, passed its record check with 18 of 18 figures. No row
was added to the pending list, because at the release commit nothing fails.

A sign-off run of B alone on the clean build, from a checkout of commit 7850da1 that holds
the new record (``make signoff-run-b``), was run after the rebuild and ended in SIGNOFF PASS::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tnr_b: 31 passed; not applicable: rebuilt, levels, faults
