Release 1.8
===========

Release 1.8 gives the flow each sign-off corner's RC and re-closes the fast grade with it
(run record Fast grade, routes 4 and 5). The fast grade is now route 5, at setup
+0.372 ns in func and +0.767 ns in shift, fast hold +0.105 ns and 73.47 mW, against route
3's +0.120 ns, +0.063 ns and 72.52 mW. A, B, C and the compact, low-power and wide-search
derivatives are those of release 1.7: they keep the platform's RC setting, and their
netlists, DEFs and views rebuild byte-equal. The release is the commit that adds this
record, and the README and Status in detail name it.

Changed settings and views
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.7
     - Release 1.8
   * - the fast grade's layout settings
     - A's, with its period, core height and street, and the setup repair after
       placement
     - the same, with the corner RC (``corner_rc.tcl``, ``corner_spef.tcl``), the late
       read clock (``CTS_LATE_READ_MEMORIES``) and the hold repair after routing
       (``route_repair.tcl``)
   * - the fast grade's netlist, DEF, GDS and every view
     - route 3's
     - route 5's, new
   * - the fast grade's ``final/``
     - ``tnr.spef`` with the platform's vias
     - ``tnr.spef`` with the LEF's vias, and ``tnr_slow.spef`` and ``tnr_fast.spef``
   * - own checks in ``make signoff``
     - as listed in the record Release 1.7
     - ``make fast-read-lead`` added
   * - the other six levels
     - as listed in the record Release 1.7
     - unchanged

Clean rebuild
-------------

A fresh clone of commit 0499922 with an empty build folder ran ``make signoff``, which
rebuilt the seven levels from the RTL to GDS, ran the seven sign-off runs four at a time
beside the own checks, built and checked every level's views and then ran the
correlation. It took 80 minutes 38 seconds while the landing checks of the same commit
shared the machine, and all 58 steps passed, with each record check at 18 of 18::

  fast-check-floorplan PASS in 16 s
  compare-lef-fast   PASS in 1 s
  fast-read-lead     PASS in 2 s
  ...
  fast-check-views   PASS in 100 s
  ...
  correlation        PASS in 65 s
  signoff-run verdict: SIGNOFF PASS tnr: 30 passed; not applicable: lock, frozen, rebuilt, levels
  signoff-run-b verdict: SIGNOFF PASS tnr_b: 31 passed; not applicable: lock, rebuilt, levels
  signoff-run-c verdict: SIGNOFF PASS tnr_c: 31 passed; not applicable: lock, rebuilt, levels
  fast-signoff-run verdict: SIGNOFF PASS tnr_fast: 30 passed; not applicable: lock, frozen, rebuilt, levels
  compact-signoff-run verdict: SIGNOFF PASS tnr_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  lp-signoff-run verdict: SIGNOFF PASS tnr_lp: 30 passed; not applicable: lock, frozen, rebuilt, levels
  wide-signoff-run verdict: SIGNOFF PASS tnr_wide: 30 passed; not applicable: lock, frozen, rebuilt, levels

The synthesized netlists, routed netlists and routed DEFs of A, B, C and the compact,
low-power and wide-search derivatives equal those of release 1.7's clean rebuild (of
commit 7ebff37) byte for byte, and so do their SPEFs, Liberty models and LEF abstracts.
The fast grade's synthesized netlist is release 1.7's. Its routed netlist, DEF and corner
SPEFs equal route 5's (commit 3392ee2) and those of an earlier clean rebuild of commit
f23aa2d byte for byte, and its sign-off figures are route 5's (setup +0.372 ns, fast
hold +0.105 ns, 73.47 mW). The lock check has nothing to judge in a clone outside the
project's workspace.

The fast grade's read-clock lead and its database check::

  READ LEAD PASS: smallest lead 0.393 ns, at least 0.30 ns needed
  layer    LEF  final  database  verdict
  Via1     20   20     20        PASS
  ...
  check-vias: PASS

Its row of the correlation's summary (the flow now reads its corner SPEFs)::

  Level          grade  setup record    flow  views  signoff  ...  hold record   flow  views  signoff
  tnr_fast        fast         0.372    +1.5   +8.5     -0.3  ...        0.105   +0.3   +1.0     +0.1

The other rows are release 1.7's (record Flow and sign-off correlation). The earlier
clean rebuild of commit f23aa2d, before ``make fast-read-lead`` and the check of the read
registers in ``cts.tcl`` were added, also ended with seven SIGNOFF PASS in 68 minutes.

Landing checks
--------------

The landing checks passed on clean clones with an empty ``HOME``: 39 of 39 steps on
commit 05d1d33 in 20 minutes, and 39 of 39 on commit 0499922 in 25 minutes, both while a
clean rebuild shared the machine. The views, their checks, the read-clock lead and the
correlation need routed layouts and sign-off runs, so they run in ``make signoff`` and
not in the landing checks.
