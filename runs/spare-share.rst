Spares without the tie cells, every level laid out again
========================================================

The requirements ask for spares of about 3% of the instances, logic gates and scan flops.
Up to release 1.8 the spare step (``flow/scripts/spares.tcl``, message FLW-922), the
floorplan check (``scripts/check_floorplan.tcl``) and the spare-cell maps counted each
cluster's two ``sg13g2_tielo`` cells as spares, and the check passed any share from 2.0 to
4.0%. A tie cell only holds the spare inputs low, and no metal change can use it as a
gate. Counted without them, release 1.8's layouts had these spare gates and flops:

.. list-table::
   :header-rows: 1

   * - Level (release 1.8)
     - Clusters
     - Gates and flops
     - Placed instances
     - Share without ties
     - Share reported
   * - revision A (B and C the same)
     - 135
     - 608
     - 25,798
     - 2.36%
     - 3.40%
   * - fast grade
     - 135
     - 608
     - 25,651
     - 2.37%
     - 3.42%
   * - compact derivative
     - 112
     - 504
     - 25,671
     - 1.96%
     - 2.84%
   * - low-power derivative
     - 135
     - 608
     - 26,112
     - 2.33%
     - 3.36%
   * - wide-search derivative
     - 130
     - 585
     - 26,090
     - 2.24%
     - 3.24%

The count was mended and the share restored at commit 6d9071d, and every level was laid
out again from its floorplan with that commit's scripts.

The check on a bad input
------------------------

The floorplan check now counts spare gates and flops alone and holds them within a tenth
of 3% (2.7 to 3.3%). Run with the new script on release 1.8's placed DEF of revision A
(commit f309acf, ``make place``), it fails on the share although the tie cells would have
lifted the old count into the band::

  MISS: spares: 608 gates and flops in 135 clusters, 2.36% of 25798 instances (allowed 2.7 to 3.3%), and 270 tie cells
  ok: spare clusters: nearest neighbour at most 93.7 um away (spare_16_flop; limit 100 um)
  check_floorplan: 1 misses

Clusters
--------

A cluster now holds six spares, a scan flop, a mux2, a nand2, an inv, an o21ai and a nor2
or an a21oi in turn, and its two tie cells (specification, section Spare cells). The
number of clusters is solved from 6w / (n + 8w) = 3%, and the 90 um pitch limit still wins
where the rows need more clusters. The floorplan script sizes the clusters' area by the
same rule.

Three things came up on the way, each fixed in the scripts before the layouts below.

- The floorplan script rounded A's core height up to whole rows. With the larger clusters
  that gave one row more, a die of 2,474.4 x 1,073.5 um (2,656,268 um2), which the
  low-power derivative, built in A's outline, could not take: its sign-off held the die to
  at most 2.65 mm2 and failed. The core now takes the whole number of rows whose
  utilization comes nearest the target: 277 rows, 54.1% at the floorplan (53.9% one row
  taller), and A keeps its die of 2,474.4 x 1,069.7 um.
- On the wide-search derivative the pitch search reached only 89.6 um and placed 156
  clusters (3.60% at the spare step, 3.51% after placement, above the band). A grid line
  that falls on a macro row is lost whole, so the count jumps by about 26 between close
  pitches: 156 at 89.6 um and 130 at 89.8 to 90.0 um. The search now also tries the
  pitches just below the limit, and the derivative has 130 clusters at 90.0 um.
- The spare-cell maps mark the tie cells as such and count gates and flops apart.

The corner RC on every level
----------------------------

The first layout of A with the new clusters kept the platform's RC. Its whole sign-off
passed every check but fast-corner hold: -0.041 ns at ``reg_addr[2]`` to
``u_regs.cfg_address_q[2]``, the register port's input with a long wire behind its input
buffer (97 fF), the kind of path that route 4 of the fast grade had shown the global
route to misjudge. The plan's rule for any later layout is the corner RC with a hold
repair on the extracted corner wires after routing (specification, section Parasitic
estimates), so every level now takes it from the base settings.

Revision B's change script then stopped (FLW-0944) at ``u_blend.chroma_lookup_q[2]``:
repair had driven both curve-lookup registers of bit 2 from an inverter of the luma
index's own inverter, and the script followed only buffers back to the index. It now
follows buffers and pairs of inverters. B's change still takes 8 and 3 spare gates and
one spare flop.

Results
-------

Every level was laid out at commit 6d9071d. The floorplan check (``make check-floorplan``
and its ``fast-``, ``compact-``, ``lp-`` and ``wide-`` forms) on each placed DEF, and the
spare gates and flops against the placed cells of each whole sign-off run:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters, grid
     - Spare gates and flops
     - Share at placement
     - Nearest neighbour
     - Share at sign-off
   * - revision A (B and C the same)
     - 135, 88.9 um
     - 810 (270 tie cells)
     - 3.11% of 26,077
     - 93.3 um (``spare_97_flop``)
     - 2.89% of 28,064
   * - fast grade
     - 135, 88.9 um
     - 810 (270)
     - 3.13% of 25,847
     - 94.6 um (``spare_108_flop``)
     - 2.83% of 28,581
   * - compact derivative
     - 129, 77.7 um
     - 774 (258)
     - 2.97% of 26,047
     - 79.8 um (``spare_101_flop``)
     - 2.75% of 28,098
   * - low-power derivative
     - 135, 88.9 um
     - 810 (270)
     - 3.06% of 26,445
     - 95.8 um (``spare_116_flop``)
     - 2.82% of 28,700
   * - wide-search derivative
     - 130, 90.0 um
     - 780 (260)
     - 2.95% of 26,428
     - 91.7 um (``spare_122_flop``)
     - 2.72% of 28,666

The check's band applies at placement. The clock tree, repair and the hold repair after
routing add 1,987 to 2,734 cells, so at sign-off the spares are 2.72 to 2.89% of the
placed cells.

Each level's whole sign-off run with ``--record`` on that layout ended in SIGNOFF PASS,
with 0 DRC markers and LVS clean on every level:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup func (shift)
     - Fast hold
     - Power
     - Placed cells
     - Release 1.8
   * - revision A
     - +1.129 (+1.164)
     - +0.108
     - 62.77 mW
     - 28,064
     - +0.799, +0.023, 62.28 mW
   * - revision B
     - +0.405 (+0.405)
     - +0.108
     - 62.77 mW
     - 28,064
     - +0.184, +0.023, 62.28 mW
   * - revision C
     - +0.406 (+0.406)
     - +0.108
     - 62.77 mW
     - 28,064
     - +0.184, +0.023, 62.28 mW
   * - fast grade (6.0 ns)
     - +0.401 (+0.688)
     - +0.110
     - 74.19 mW
     - 28,581
     - +0.372, +0.105, 73.47 mW
   * - compact derivative
     - +0.914 (+0.914)
     - +0.108
     - 62.79 mW
     - 28,098
     - +0.655, +0.055, 62.9 mW
   * - low-power derivative
     - +0.878 (+0.878)
     - +0.119
     - 44.25 mW
     - 28,700
     - +0.373, +0.040, 43.83 mW
   * - wide-search derivative
     - +0.375 (+0.933)
     - +0.110
     - 70.89 mW
     - 28,666
     - +0.418, +0.071, 71.00 mW

A's worst setup path is a window bank read (``u_wcache.u_bank01_lo.u_macro/B_DOUT[22]``
to ``u_wcache.bank_read_data[62]``). B's and C's is the register port's read path from
``u_regs.cfg_address_q[7]`` to ``u_regs.read_data_q[1]``, through B's read select of the
status flag. The fast grade's ends at a window bank read again (``u_bank10_lo``), and its
read-clock lead after the tree is 0.408 ns (``make fast-read-lead``, at least 0.30). B's
change took 8 spare gates for the lookup and 3 gates and one flop for the flag, and the
frozen check counted 0 cells added, moved or resized and 48 nets routed again; C moved 2
pins and routed 4 nets again. B's and C's layers below Metal1 equal A's
(``make compare-layers``, ``make compare-layers-c``: 10 layers, 85,282 instances). The
spare-cell maps list 810 spare gates and flops with their 270 tie cells.

The flow's hold repair after routing inserted 49 (low-power) to 355 (compact) hold
buffers and routed 123 to 802 nets again, and every level's fast hold came out at 0.108 to
0.119 ns against the repair's aim of 0.07 ns, so the repair overshoots its aim on every
level.

Left open
---------

- The band is held at placement only. At sign-off the wide-search derivative's spares are
  2.72% of its placed cells, near the band's lower edge, and no check holds the share of
  the signed-off layout.
- The hold repair after routing overshoots its aim (above), which costs cells and power.
- The compact derivative's grid of 77.7 um puts clusters into its north band only at the
  east end, five between x = 2,084 and 2,385 um, so 2,213 of the band's cells, most of
  them the fill's, lie more than 100 um from a spare flop, up to 296 um (release 1.8's
  route 5 had every cell within 95.3 um). The floorplan check holds only the clusters'
  spacing, which those five meet among themselves. The figures come from a one-off
  measurement on the placed DEF that no make target repeats. The other levels have 26 to
  44 cells more than 100 um from a spare flop, most of them port buffers.
- The compact derivative's global route ends 2 tracks over the adjusted capacity at two
  Metal5 gcell edges in the east street; its detailed route has no DRC marker.
- The via-resistance trial of revision A (``make rc-trial-TARGET``) keeps one RC for all
  corners and is outside ``make signoff`` and the landing checks. Its record's figures come
  from the trial's files at commit 7ebff37.
