Release 1.7
===========

Release 1.7 measures the timing that closure read against the sign-off's on the seven
released layouts (run record Flow and sign-off correlation), hands over each level's
routed database with the technology LEF's via resistance, and records a trial of
revision A with that resistance in every stage of the flow (run record Via resistance
trial of revision A), which is not released. The levels are those of release 1.6: no RTL,
constraint, layout script or sign-off configuration of a released level changed, and each
level's configuration now names the RC setting that it was built with. The README is
shorter, and the table of make targets is in the document Temporal noise reducer build
and check targets. The release is the commit that adds this record, and the README and
Status in detail name it.

Changed views
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - Release 1.6
     - Release 1.7
   * - database (``tnr.odb``)
     - a copy of the final database, whose vias have the platform's resistance
     - the final database with every cut layer at the technology LEF's resistance,
       the layout unchanged
   * - ``via_check.txt``
     - none
     - the database check's report
   * - SPEF, Liberty, LEF, GDS, netlist, SDC, DEF
     - as listed in the record Release 1.6
     - unchanged; the views' extraction reads the new database, and its SPEFs are
       byte-equal to release 1.6's

Clean rebuild
-------------

A fresh clone of commit 7ebff37 with an empty build folder ran ``make signoff``, which
rebuilt the seven levels from the RTL to GDS, ran the seven sign-off runs four at a time
beside the own checks, built and checked every level's views with the new database check,
and then ran the correlation. It took 75 minutes 33 seconds, and every step passed, with
each record check at 18 of 18::

  prove              PASS in 55 s
  ...
  check-views        PASS in 207 s
  check-views-b      PASS in 140 s
  check-views-c      PASS in 126 s
  fast-check-views   PASS in 100 s
  compact-check-views PASS in 108 s
  lp-check-views     PASS in 82 s
  wide-check-views   PASS in 85 s
  ...
  check-vias-platform-value PASS in 19 s
  check-vias-moved-cell PASS in 23 s
  correlation        PASS in 53 s
  correlation-cut-sta PASS in 5 s
  correlation-record-without-level PASS in 5 s
  signoff-run        PASS in 2171 s
  ...
  wide-signoff-run   PASS in 3981 s
  signoff-run verdict: SIGNOFF PASS tnr: 30 passed; not applicable: lock, frozen, rebuilt, levels
  signoff-run-b verdict: SIGNOFF PASS tnr_b: 31 passed; not applicable: lock, rebuilt, levels
  signoff-run-c verdict: SIGNOFF PASS tnr_c: 31 passed; not applicable: lock, rebuilt, levels
  fast-signoff-run verdict: SIGNOFF PASS tnr_fast: 30 passed; not applicable: lock, frozen, rebuilt, levels
  compact-signoff-run verdict: SIGNOFF PASS tnr_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  lp-signoff-run verdict: SIGNOFF PASS tnr_lp: 30 passed; not applicable: lock, frozen, rebuilt, levels
  wide-signoff-run verdict: SIGNOFF PASS tnr_wide: 30 passed; not applicable: lock, frozen, rebuilt, levels

The synthesized netlists, routed netlists and routed DEFs of all seven levels equal those
of release 1.6's clean rebuild (of commit 17e797d) byte for byte, and so do every level's
SPEFs, Liberty models and LEF abstract. The sign-off figures are release 1.6's (setup
+0.799 ns in A, +0.184 ns in B and C, fast hold +0.023 ns). The lock check has nothing to
judge in a clone outside the project's workspace.

The database check passed on every level. A's report::

  layer    LEF  final  database  verdict
  Cont     22   22     22        PASS
  Via1     20   2      20        PASS
  Via2     20   2      20        PASS
  Via3     20   2      20        PASS
  Via4     20   2      20        PASS
  TopVia1  4    0.4    4         PASS
  TopVia2  2.2  0.22   2.2       PASS
  vias: PASS, 7 cut layers in the LEF and in the database, each at the LEF's resistance
  def: PASS, the DEF written from the database equals build/tnr/final/tnr.def byte for byte apart from the leading comment lines, 1 in the final DEF and 0 in the written one
  gds: PASS, the GDS merged from that DEF equals build/tnr/final/tnr.gds byte for byte apart from the dates of its 431 BGNLIB and BGNSTR records
  check-vias: PASS

The correlation's tables are in the record Flow and sign-off correlation. The trial of
revision A (record Via resistance trial of revision A) is not part of ``make signoff`` and
ran in the workspace.

Landing checks
--------------

The landing checks passed on a clean clone of commit 9cbfdd2 with an empty ``HOME``, 39 of
39 steps, in 27 minutes 9 seconds while the clean rebuild's sign-off runs shared the
machine, and on a clean clone of the release commit fd8792b alone, 39 of 39 steps in
15 minutes 10 seconds. The views, their checks and the correlation need routed layouts and
sign-off runs, so they run in ``make signoff`` and not in the landing checks.
