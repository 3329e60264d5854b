Compact derivative, routes 1 to 5
=================================

The compact derivative is revision B's RTL synthesized at 7.0 ns and laid out
afresh on a die of 2,474.4 x 907.2 um (2,244,776 um2, 84.8% of A's). Synthesis
of the patched RTL gave 19,779 cells, 4,696 of them registers. The floorplan
takes a core of 234 rows (884.52 um) and halos of 20 um on the macros' south
and north edges, as the plan's section "Compact derivative" derives them. Each
run was judged at placement and global route before it was routed in detail.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS
     - Global route WNS
     - Overflow
     - Tightest gcell
   * - route 1
     - first floorplan
     - +0.609
     - +0.88
     - 0
     - 83%
   * - global route 2
     - the flow's macro step left as in A
     - not kept
     - +0.87
     - 1 (Metal3)
     - 85%
   * - global route 3
     - placement density 0.56
     - not kept
     - +0.93
     - 2 (Metal3, Metal4)
     - 84%
   * - global route 4
     - north band by the fill's and noise estimator's flops
     - not kept
     - +1.13
     - 0
     - 85%
   * - route 5
     - input port buffers restored and held
     - +0.435
     - +1.19
     - 0
     - 88%

Slacks are in ns at the slow corner in func mode. Placed timing comes from
``make compact-timing-placed`` (ideal clocks, OCV and uncertainty), global
route timing from the flow's report after global routing, and the overflow and
tightest gcell from the router's final congestion report.

Route 1: first floorplan
------------------------

The first floorplan script named its south and north halo ``halo_y``. The flow
sources the macro placement script in the scope of its own macro step, which
reads a variable of that name afterwards, so the step made none of the soft
blockages around the macros that it makes in A (``MPL-0076``). The same script
changed A's floorplan database, which the byte comparison with release 1.1's
rebuild showed, and the variable was renamed before anything else was run.

Route 1 placed at +0.609 ns, routed globally with no overflow and in detail with
no violation. Its whole sign-off run (not recorded) failed two checks::

  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: vid_out_ready
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for tnr_compact

Every other check passed, with setup +0.291 ns, hold +0.051 ns, 63.2 mW at the
workload, 0.08% static drop, 0 DRC markers and LVS clean.

Global routes 2 to 4: the street's congestion
---------------------------------------------

With the macro step as in A, global route 2 ended with one overflow, 20 wires
for 19 tracks on Metal3 in the gcell (1,778.4, 338.4) to (1,785.6, 345.6) um of
the street, on the register file's nets and the cfg_clk root. The placement
showed why. The register file's cells (26,136 um2) lay in the east street
beside the blend, between x = 1,326 and 2,173 um, and the north band held only
the fill, the noise estimator and part of the match::

  band     rows (um2)   cells (um2)   fill
  street      797,746       398,108    50%
  north       168,173        50,847    30%

Global route 3 lowered the placement density from 0.62 to 0.56 to spread the
street. It ended with two overflows (Metal3 in the street and Metal4 in the
3.4 um gap between two bank halves) and more wire, and was dropped. It treated
the symptom, not the cause.

Global route 4 sized the north band by the fill's and the noise estimator's
flops alone (``FLOORPLAN_NORTH_UNITS``), a share of 0.147 that the script
raises to its bound of 0.15. The street gained two rows (325.08 to 332.64 um)
and the global route ended with no overflow. This floorplan is the one kept.

Route 5: input port buffers
---------------------------

In global route 4, ``vid_out_ready`` still drove a nand3 of the fill and a
nand2b of the blend itself. The flow buffers every input port before global
placement, but the timing-driven global placement took that buffer out again,
as the database after that step shows. Route 5 gives
each input port that meets logic after the first repair a buffer of its own
again (``port_buffers.tcl``, ``FLW-0942``: one port) and holds the 239 port
buffers through the repair after the tree (``FLW-0941``).

Its global route has no overflow, the tightest gcell at (1,123.2, 288.0) um in
the street at 88%, and Metal3 and Metal5 at 31% and 19% of their capacity.
Detailed routing ended with no violation.

.. image:: ../doc/images/tnr_compact_congestion.png

The congestion map above is OpenROAD's global router run again on route 5's
placement with the same layers and adjustments (``make compact-congestion-picture``),
because the flow's router draws no picture. Its figures differ from the flow
router's (Metal3 50% used), and it shows the same hot area in the east street
and no overflow.

The whole sign-off run of route 5 (commit 9dc99a6, ``signoff run
signoff/tnr_compact.toml --record``) ended in SIGNOFF PASS::

  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed, 1218 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tnr_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1 (not recorded)
     - Route 5 (recorded)
   * - setup slack, slow, func and shift
     - +0.291 ns
     - +0.655 ns
   * - hold slack, fast (slow)
     - +0.051 ns
     - +0.055 ns (+0.166 ns)
   * - port buffers
     - ``vid_out_ready`` unbuffered
     - every port buffered
   * - placed cells, cell area
     - 27,626, 522,801 um2
     - 27,272, 520,579 um2
   * - wire length
     - 1,965,571 um
     - 1,896,805 um
   * - power at the workload
     - 63.2 mW
     - 62.9 mW
   * - static drop, DRC, LVS
     - 0.08%, 0 markers, clean
     - 0.07%, 0 markers, clean

Route 5's clock reaches the registers 1.42 ns after the pin at the slow corner,
and its port skew is 0.11 ns. The floorplan and scan check on its placed DEF
passes: die 2,244,776 um2 and 2,474.4 um wide (held), utilization 65.3% and
aspect ratio 2.73 (reported against A's 54% and 2.31), eight chains of 595 flops
on ``clk`` and one of 48 on ``cfg_clk``, 728 spare cells in 112 clusters (2.84% of
25,671 instances) with the nearest neighbour at most 97.0 um away
(``spare_105_flop``). The scan shift through every chain and the four-state runs
of the RTL and of the placed and routed netlists pass. A copy of the settings
with a die limit of 2.2 mm2 and 2,400 um
(``tests/cases/check_floorplan/compact_small_die_settings.mk``) fails the
floorplan check on both figures.

Left open: the density rules of the kit's deck are not run (the DRC's note
"density was not checked"), the rtl check rests 441 of 17,051 compare points on
20,000 random cycles, and the mutant that inverts a curve entry's gate clock
survives here too. The north band is 35% full against the street's 51%, and
only the clusters' spacing, not each cell's distance to a spare, is held by a
check (every cell is within 95.3 um of a spare flop in route 5).
