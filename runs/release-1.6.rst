Release 1.6
===========

Release 1.6 hands over the views of revision A (route 6), revisions B and C, the fast
grade (route 3) and the compact (route 5), low-power (route 6) and wide-search (route 1)
derivatives by corner, each checked against its level's routed layout (run record
Hand-off views by corner). The levels themselves are those of release 1.5: no RTL,
constraint of the flow, layout script or sign-off configuration changed. The release is
the commit that adds this record, and the README and Status in detail name it.

Changed views
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - Release 1.5
     - Release 1.6
   * - SPEF
     - ``tnr.spef``, the flow's extraction with the platform's via resistance (a
       tenth of the technology LEF's), for every corner
     - ``tnr_slow.spef``, ``tnr_typ.spef``, ``tnr_fast.spef``: an extraction with
       the technology LEF's via resistance at maximum, nominal and minimum RC
   * - Liberty
     - ``tnr_slow.lib``, ``tnr_typ.lib``, ``tnr_fast.lib`` from the flow's
       constraints with the modes free, nominal wiring and no OCV
     - ``tnr_func_*.lib`` and ``tnr_shift_*.lib`` at each corner, each with its
       corner's SPEF, the block's derates in its checks and each input's
       capacitance range down to its effective capacitance
   * - LEF, GDS, netlist, SDC, database, DEF
     - unchanged
     - unchanged, the abstract now checked against the DEF and GDS
   * - ``liberty_check.txt``, ``lef_check.txt``
     - none
     - the checks' reports

``make request-clear`` now reads the views' slow SPEF, and the power-up rule's clear paths
in the integration notes grew by 0.04 to 0.06 ns.

Clean rebuild
-------------

A fresh clone of commit 17e797d with an empty build folder ran ``make signoff``, which
rebuilt the seven levels from the RTL to GDS, ran the seven sign-off runs four at a time
beside the own checks, and built and checked every level's views. It took 75 minutes 9
seconds, and every step passed, with each record check at 18 of 18::

  prove              PASS in 64 s
  ...
  check-views        PASS in 131 s
  check-views-b      PASS in 78 s
  check-views-c      PASS in 102 s
  fast-check-views   PASS in 80 s
  compact-check-views PASS in 64 s
  lp-check-views     PASS in 57 s
  wide-check-views   PASS in 56 s
  check-liberty-removed-arc PASS in 15 s
  check-liberty-optimistic-arc PASS in 14 s
  check-lef-moved-pin PASS in 2 s
  check-lef-cut-obstruction PASS in 2 s
  signoff-run        PASS in 1954 s
  ...
  wide-signoff-run   PASS in 3939 s
  signoff-run verdict: SIGNOFF PASS tnr: 30 passed; not applicable: lock, frozen, rebuilt, levels
  signoff-run-b verdict: SIGNOFF PASS tnr_b: 31 passed; not applicable: lock, rebuilt, levels
  signoff-run-c verdict: SIGNOFF PASS tnr_c: 31 passed; not applicable: lock, rebuilt, levels
  fast-signoff-run verdict: SIGNOFF PASS tnr_fast: 30 passed; not applicable: lock, frozen, rebuilt, levels
  compact-signoff-run verdict: SIGNOFF PASS tnr_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  lp-signoff-run verdict: SIGNOFF PASS tnr_lp: 30 passed; not applicable: lock, frozen, rebuilt, levels
  wide-signoff-run verdict: SIGNOFF PASS tnr_wide: 30 passed; not applicable: lock, frozen, rebuilt, levels

The synthesized netlists and routed DEFs of all seven levels equal those of release 1.5's
clean rebuild (of commit c7a757b) byte for byte, and the sign-off figures are release
1.5's (setup +0.799 ns in A, +0.184 ns in B and C, fast hold +0.023 ns). The lock check has
nothing to judge in a clone outside the project's workspace. The model checks of the
rebuild give the same tables as in the workspace, which Hand-off views by corner lists.

``make views`` then ran on the same clone, which release 1.5's record had left out. It
built every level's views with the spare-cell maps, layer comparisons and LEF comparisons
and ran both checks on each level, in 7 minutes 53 seconds. Both checks passed on all
seven levels, and B's, C's, the fast grade's and the low-power derivative's LEF
comparisons passed.

The later commits change the integration notes (section Hand-off views, and the clear
paths of section Power-up order, which ``make request-clear`` timed on the workspace's
layouts, equal to the rebuild's) and the records.

Landing checks
--------------

The landing checks passed on a clean clone of commit f74c46a with an empty ``HOME``, 39 of
39 steps, in 15 minutes 48 seconds while the clean rebuild's sign-off runs shared the
machine. The views and their checks need routed layouts, so they run in ``make signoff``
and not in the landing checks.
