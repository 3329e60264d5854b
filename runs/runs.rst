====
Runs
====

One row for each run that reached a stage worth recording. Slack figures are in ns at the
slow corner (hold at the fast corner) in func mode unless the row says otherwise; before
the clock tree they use ideal clocks and placement wire estimates. Area is the standard
cell area in um2 without macros.

``signoff.csv`` beside this table is written by ``signoff run --record`` and holds the main
figures of the last recorded sign-off run of each level: the seven layouts laid out at
commit fbf75ad (run record Spare reach over every band).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells / area
   * - `floorplan trials <floorplan-trials.rst>`_
     - before ee067ef
     - detailed placement
     - -0.29 to +0.63
     - 0
     - not run
     - not run
     - not run
     - 23,292 instances
   * - `curve depth 64 <curve-depth-64.rst>`_
     - 3c846f6
     - detailed placement
     - +0.41 (flow mode)
     - 0
     - not run
     - not run
     - not run
     - 17,755 synthesized
   * - `curve depth 96 <curve-depth-96.rst>`_
     - 1188dfc
     - detailed placement
     - clk +0.670, crossing bound -0.196
     - -0.196
     - not run
     - not run
     - not run
     - 19,661 synthesized, 25,861 placed
   * - `clock tree trials <clock-tree-trials.rst>`_
     - after 1188dfc
     - clock tree (scratch)
     - +0.52 (registers, before repair)
     - not read
     - not read
     - not run
     - not run
     - 858 to 1,705 clock buffers
   * - `route 1 <route-a.rst>`_
     - after 1188dfc
     - GDS
     - not read
     - not read
     - not read
     - 0
     - 8 router markers
     - not read
   * - `route 2 <route-a.rst>`_
     - after 1188dfc
     - GDS, full sign-off
     - +0.558
     - 0
     - +0.009
     - 0
     - 40 (NBL.c, NBL.d, NW.b1)
     - 27,657 placed, 523,242 um2
   * - `route 3 <route-a.rst>`_
     - after 1188dfc
     - GDS, full sign-off (open)
     - +0.919 (shift +0.964)
     - 0
     - +0.049
     - 0
     - 0
     - 27,722 placed, 525,265 um2
   * - `route 4 <route-4-signoff.rst>`_
     - 71e72c4 (RTL 6cfd002)
     - GDS, full sign-off
     - +0.410 (shift +0.410)
     - 0
     - +0.051
     - 0
     - 0
     - 33,643 placed, 564,393 um2
   * - `route 5 <route-5-signoff.rst>`_
     - 0e9f40c (RTL 6cfd002)
     - GDS, full sign-off, SIGNOFF PASS
     - +0.327 (shift +0.327)
     - 0
     - +0.045
     - 0
     - 0
     - 33,954 placed, 567,191 um2
   * - `revision B trials <revision-b.rst>`_
     - before 1be6308
     - metal-only change, frozen and slack checks
     - -0.741, then +0.327
     - not read
     - +0.053, then +0.049
     - 0
     - 0 router markers
     - 14 and 15 spare cells wired
   * - `revision B <route-5-signoff.rst>`_
     - 0e9f40c
     - metal-only change to GDS, full sign-off, SIGNOFF PASS
     - +0.327 (shift +0.326)
     - 0
     - +0.046
     - 0
     - 0
     - 0 cells added or moved, 54 nets routed again
   * - `route 6 <route-6-closure.rst>`_
     - 08092f3
     - GDS, full sign-off, SIGNOFF PASS
     - +0.799 (shift +0.799)
     - 0
     - +0.023
     - 0
     - 0
     - 27,332 placed, 520,450 um2
   * - `revision B on route 6 <route-6-closure.rst>`_
     - 08092f3 (change script of e0cb43d)
     - metal-only change to GDS, full sign-off, SIGNOFF PASS
     - +0.184 (shift +0.184)
     - 0
     - +0.023
     - 0
     - 0
     - 0 cells added or moved, 47 nets routed again
   * - `release 1.0 <release-1.0.rst>`_
     - 81e4e91 (clean rebuild of 5853159)
     - release runs of A and B, SIGNOFF PASS; clean rebuild to GDS with both sign-off runs
     - +0.799 (A), +0.184 (B)
     - 0
     - +0.023
     - 0
     - 0
     - as route 6 and revision B
   * - `ready proof <ready-proof.rst>`_
     - 6f9b10b (RTL of 55d074d)
     - RTL proof, A and B: PASS; random runs; fault case fails both
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL
   * - `clean rebuild <clean-rebuild-33779f6.rst>`_
     - 33779f6, again at 03f7916
     - clean rebuild to GDS of A and B, whole sign-off of both with planted faults, SIGNOFF PASS
     - +0.799 (A), +0.184 (B)
     - 0
     - +0.023
     - 0
     - 0
     - as route 6 and revision B
   * - `fast grade, route 1 <fast-grade.rst>`_
     - 922ee7e
     - GDS, whole sign-off PASS (record not kept); placed -0.472
     - +0.259
     - 0
     - +0.042
     - 0
     - 0
     - 19,675 synthesized, 27,434 placed, 520,833 um2
   * - `fast grade, route 2 <fast-grade.rst>`_
     - before 9304c1e
     - placed -0.085, floorplan and scan check failed (chains rebuilt with inverters), stopped after the flow's GDS
     - flow +0.27
     - 0
     - not run
     - 0
     - not run
     - 530 repair buffers at placement
   * - `fast grade, route 3 <fast-grade.rst>`_
     - 9304c1e
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS; placed -0.085
     - +0.120
     - 0
     - +0.063
     - 0
     - 0
     - 19,675 synthesized, 27,303 placed, 521,003 um2
   * - `release 1.1 <release-1.1.rst>`_
     - 9304c1e built, 0855122 signed off
     - clean rebuild of A, B and the fast grade to GDS, whole sign-off of all three and the fast grade's release run, SIGNOFF PASS
     - +0.799 (A), +0.184 (B), +0.120 (fast)
     - 0
     - +0.023 (A, B), +0.063 (fast)
     - 0
     - 0
     - as route 6, revision B and fast route 3
   * - `compact derivative, route 1 <compact-derivative.rst>`_
     - before 9dc99a6
     - GDS, whole sign-off (not recorded), SIGNOFF FAIL on one unbuffered port; placed +0.609
     - +0.291
     - 0
     - +0.051
     - 0
     - 0
     - 19,779 synthesized, 27,626 placed, 522,801 um2
   * - `compact derivative, global routes 2 to 4 <compact-derivative.rst>`_
     - before 9dc99a6
     - global route (2 and 3 overflowed, 4 chose the floorplan)
     - flow +0.87 to +1.13
     - 0
     - not run
     - 1, 2, 0
     - not run
     - as route 1
   * - `compact derivative, route 5 <compact-derivative.rst>`_
     - 9dc99a6
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS; placed +0.435
     - +0.655
     - 0
     - +0.055
     - 0
     - 0
     - 19,779 synthesized, 27,272 placed, 520,579 um2
   * - `release 1.2 <release-1.2.rst>`_
     - fefe15a
     - clean rebuild of A, B and both derivatives to GDS, whole sign-off of all four and the compact derivative's release run, SIGNOFF PASS
     - +0.799 (A), +0.184 (B), +0.120 (fast), +0.655 (compact)
     - 0
     - +0.023 (A, B), +0.063 (fast), +0.055 (compact)
     - 0
     - 0
     - as route 6, revision B, fast route 3 and compact route 5
   * - `low-power derivative, route 1 <low-power-derivative.rst>`_
     - 234c64c
     - GDS, sign-off power and slack only; 63.01 mW
     - +0.709
     - 0
     - +0.006
     - not kept
     - not run
     - 19,791 synthesized
   * - `low-power derivative, route 2 <low-power-derivative.rst>`_
     - 0063ee9
     - GDS, sign-off power, slack and clocks only; 61.77 mW
     - +0.916
     - 0
     - +0.046
     - not kept
     - not run
     - 19,791 synthesized
   * - `low-power derivative, route 3 <low-power-derivative.rst>`_
     - 942ac20
     - GDS, sign-off power, slack and clocks only; 61.75 mW (dropped)
     - +0.434
     - 0
     - +0.047
     - not kept
     - not run
     - 19,791 synthesized
   * - `low-power derivative, route 4 <low-power-derivative.rst>`_
     - ef10b82
     - GDS, sign-off power, slack, clocks and electrical only; 43.43 mW, one hold miss
     - +0.473
     - 0
     - -0.009
     - not kept
     - not run
     - 20,011 synthesized
   * - `low-power derivative, route 5 <low-power-derivative.rst>`_
     - 6f1bc1c
     - GDS, sign-off power, slack, clocks and electrical only; 43.52 mW, die one row taller than A's
     - +0.233
     - 0
     - +0.021
     - not kept
     - not run
     - 20,011 synthesized
   * - `low-power derivative, route 6 <low-power-derivative.rst>`_
     - c16d7cd
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS; 43.83 mW
     - +0.373
     - 0
     - +0.040
     - 0
     - 0
     - 19,999 synthesized, 28,726 placed, 531,385 um2
   * - `release 1.3 <release-1.3.rst>`_
     - 7d9a9cb (rebuild and release run at 6f1b472)
     - clean rebuild of A, B and the three derivatives to GDS, whole sign-off of all five and the low-power derivative's release run, SIGNOFF PASS
     - +0.799 (A), +0.184 (B), +0.120 (fast), +0.655 (compact), +0.373 (low-power)
     - 0
     - +0.023 (A, B), +0.063 (fast), +0.055 (compact), +0.040 (low-power)
     - 0
     - 0
     - as route 6, revision B, fast route 3, compact route 5 and low-power route 6
   * - `wide-search derivative, stock tree <wide-derivative.rst>`_
     - 30a364e (stock tree on make's command line)
     - GDS, sign-off slack and electrical only; three window-macro reads miss
     - -0.067
     - -0.698
     - +0.060
     - 0
     - 0
     - 20,150 synthesized, 526,020 um2
   * - `wide-search derivative, route 1 <wide-derivative.rst>`_
     - 30a364e (record at 97cc25e)
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS; 71.00 mW
     - +0.418
     - 0
     - +0.071
     - 0
     - 0
     - 20,150 synthesized, 27,779 placed, 530,302 um2
   * - `release 1.4 <release-1.4.rst>`_
     - the commit that adds its record (rebuild at c488284)
     - clean rebuild of A, B and the four derivatives to GDS, whole sign-off of all six and the wide-search derivative's release run, SIGNOFF PASS
     - +0.799 (A), +0.184 (B), +0.120 (fast), +0.655 (compact), +0.373 (low-power), +0.418 (wide-search)
     - 0
     - +0.023 (A, B), +0.063 (fast), +0.055 (compact), +0.040 (low-power), +0.071 (wide-search)
     - 0
     - 0
     - as release 1.3, and wide-search route 1
   * - `revision C, AND ahead of the synchronizer <revision-c.rst>`_
     - e811fa0
     - metal-only change to GDS, sign-off without bench, power and drop (21 checks
       passed), replaced after DR-66
     - +0.184 (shift +0.184)
     - 0
     - +0.023
     - 0
     - 0
     - 1 spare cell wired, 6 nets routed again
   * - `revision C <revision-c.rst>`_
     - b160fa4 (change script of fb8a2c6)
     - metal-only change to GDS on B's layout, full sign-off with --record, SIGNOFF PASS
     - +0.184 (shift +0.184)
     - 0
     - +0.023
     - 0
     - 0
     - 0 cells added or moved, 2 pins moved, 4 nets routed again
   * - `release 1.5 <release-1.5.rst>`_
     - the commit that adds its record (rebuild at c7a757b)
     - clean rebuild of A, B, C and the four derivatives to GDS, whole sign-off of all seven and revision C's release run, SIGNOFF PASS
     - +0.799 (A), +0.184 (B, C), +0.120 (fast), +0.655 (compact), +0.373 (low-power), +0.418 (wide-search)
     - 0
     - +0.023 (A, B, C), +0.063 (fast), +0.055 (compact), +0.040 (low-power), +0.071 (wide-search)
     - 0
     - 0
     - as release 1.4, and revision C
   * - `hand-off views by corner <hand-off-views.rst>`_
     - be1b900 to f74c46a
     - views of all seven levels with their model and abstract checks; layouts unchanged
     - as release 1.5
     - 0
     - as release 1.5
     - 0
     - 0
     - as release 1.5
   * - `release 1.6 <release-1.6.rst>`_
     - the commit that adds its record (rebuild at 17e797d)
     - clean rebuild of all seven levels to GDS with their views and checks, whole sign-off of all seven, SIGNOFF PASS
     - +0.799 (A), +0.184 (B, C), +0.120 (fast), +0.655 (compact), +0.373 (low-power), +0.418 (wide-search)
     - 0
     - +0.023 (A, B, C), +0.063 (fast), +0.055 (compact), +0.040 (low-power), +0.071 (wide-search)
     - 0
     - 0
     - as release 1.5
   * - `via resistance trial of revision A <rc-trial.rst>`_
     - ddb873f with the trial's files of 7ebff37
     - A from its floorplan to GDS with the technology LEF's via resistance in the flow, whole sign-off (30 checks passed, record check without a row); not released
     - +0.767 (shift +0.767)
     - 0
     - +0.002
     - 0
     - 0
     - 19,650 synthesized, 27,587 placed, 526,579 um2
   * - `flow and sign-off correlation <correlation.rst>`_
     - 7ebff37 (clean rebuild of release 1.7)
     - the seven released layouts timed with the flow's SPEF, the views' SPEF and the sign-off's parasitics; layouts unchanged
     - flow +169 to +352 ps optimistic against the sign-off (wide-search -52), views -9 to -91, sign-off parasitics within 1.1
     - 0
     - flow -12 to +31 ps, views -8 to +4, sign-off parasitics within 10.3
     - 0
     - 0
     - as release 1.6
   * - `release 1.7 <release-1.7.rst>`_
     - fd8792b (rebuild at 7ebff37)
     - clean rebuild of all seven levels to GDS with their views, checks and correlation, whole sign-off of all seven, SIGNOFF PASS
     - +0.799 (A), +0.184 (B, C), +0.120 (fast), +0.655 (compact), +0.373 (low-power), +0.418 (wide-search)
     - 0
     - +0.023 (A, B, C), +0.063 (fast), +0.055 (compact), +0.040 (low-power), +0.071 (wide-search)
     - 0
     - 0
     - as release 1.6
   * - `fast grade, route 4 <fast-grade-routes-4-5.rst>`_
     - 596057a
     - GDS with the corner RC in the flow, whole sign-off (30 checks passed, record check without a row); placed -0.082, global route +0.168; not released
     - +0.241 (shift +0.600)
     - 0
     - +0.034
     - 0
     - 0
     - 19,675 synthesized, 27,424 placed, 524,050 um2
   * - `fast grade, route 5 <fast-grade-routes-4-5.rst>`_
     - 3392ee2, released at 55942d3
     - GDS with the late read clock and the hold repair after routing, whole sign-off (30 checks passed, record check without a row), then its release run with ``--record``, SIGNOFF PASS; global route +0.233
     - +0.372 (shift +0.767)
     - 0
     - +0.105
     - 0
     - 0
     - 19,675 synthesized, 28,426 placed, 531,773 um2
   * - `release 1.8 <release-1.8.rst>`_
     - the commit that adds its record (rebuild at 0499922)
     - clean rebuild of all seven levels to GDS with their views, checks and correlation, whole sign-off of all seven, SIGNOFF PASS
     - +0.799 (A), +0.184 (B, C), +0.372 (fast), +0.655 (compact), +0.373 (low-power), +0.418 (wide-search)
     - 0
     - +0.023 (A, B, C), +0.105 (fast), +0.055 (compact), +0.040 (low-power), +0.071 (wide-search)
     - 0
     - 0
     - as release 1.7, the fast grade 28,426 placed and 531,773 um2
   * - `spares without the tie cells <spare-share.rst>`_
     - 6d9071d
     - all seven levels laid out again with six spares a cluster and the corner RC, whole sign-off of each with ``--record``, SIGNOFF PASS
     - +1.129 (A), +0.405 (B), +0.406 (C), +0.401 (fast), +0.914 (compact), +0.878 (low-power), +0.375 (wide-search)
     - 0
     - +0.108 (A, B, C), +0.110 (fast), +0.108 (compact), +0.119 (low-power), +0.110 (wide-search)
     - 0
     - 0
     - 28,064 placed and 527,475 um2 (A), 28,581 (fast), 28,098 (compact), 28,700 (low-power), 28,666 (wide-search)
   * - `release 1.9 <release-1.9.rst>`_
     - 84d85c0 (rebuild at 0da9577)
     - clean rebuild of all seven levels to GDS with their views, checks and correlation, whole sign-off of all seven, SIGNOFF PASS
     - +1.129 (A), +0.405 (B), +0.406 (C), +0.401 (fast), +0.914 (compact), +0.878 (low-power), +0.375 (wide-search)
     - 0
     - +0.108 (A, B, C), +0.110 (fast), +0.108 (compact), +0.119 (low-power), +0.110 (wide-search)
     - 0
     - 0
     - as the run Spares without the tie cells
   * - `spare reach over every band <spare-reach.rst>`_
     - fbf75ad
     - all seven levels laid out again with the spare clusters band by band, whole sign-off of each with ``--record``, SIGNOFF PASS
     - +0.696 (A), +0.536 (B), +0.536 (C), +0.333 (fast), +0.501 (compact), +0.663 (low-power), +0.289 (wide-search)
     - 0
     - +0.105 (A), +0.106 (B, C), +0.076 (fast), +0.060 (compact), +0.118 (low-power), +0.108 (wide-search)
     - 0
     - 0
     - 27,959 placed and 530,140 um2 (A), 28,244 (fast), 28,235 (compact), 29,245 (low-power), 28,524 (wide-search)
   * - `release 1.10 <release-1.10.rst>`_
     - the commit that adds its record (rebuild at e217f62)
     - clean rebuild of all seven levels to GDS with their views, checks and correlation, whole sign-off of all seven, SIGNOFF PASS
     - +0.696 (A), +0.536 (B), +0.536 (C), +0.333 (fast), +0.501 (compact), +0.663 (low-power), +0.289 (wide-search)
     - 0
     - +0.105 (A), +0.106 (B, C), +0.076 (fast), +0.060 (compact), +0.118 (low-power), +0.108 (wide-search)
     - 0
     - 0
     - as the run Spare reach over every band
