Spare reach over every band
===========================

The requirements ask for spares in clusters at most 100 um apart, so that a metal-only
change finds a spare near any logic. Release 1.9's spare step put one grid over the whole
core and solved its pitch from the wanted count, and a grid line that fell on a macro row
was lost whole. On the compact derivative (commit 6d9071d) the grid of 77.7 um had no line
in the north band west of x = 2,075 um, so the fill and the noise estimator there were up
to 296 um from a spare flop. The floorplan check held only each cluster's distance to its
nearest neighbour, which the band's five clusters met among themselves, and it passed.

The check on a bad input
------------------------

The floorplan check now also holds every placed cell within 100 um of a spare flop,
measured between the cells' origins in the placed DEF. Run on the placed DEFs of the clean
rebuild of release 1.9 (commit 0da9577, whose layouts equal those of 6d9071d), it fails on
every level::

  compact  MISS: spare reach: 2245 placed cells lie more than 100 um from every spare flop (farthest u_fill.u_prefetch_mid.u_macro_7931, 296.5 um)
  A        MISS: spare reach: 30 placed cells lie more than 100 um from every spare flop (farthest input3349, 226.1 um)
  fast     MISS: spare reach: 44 placed cells lie more than 100 um from every spare flop (farthest scan_in_buffer_8, 226.2 um)
  lp       MISS: spare reach: 36 placed cells lie more than 100 um from every spare flop (farthest scan_in_buffer_7, 225.1 um)
  wide     MISS: spare reach: 31 placed cells lie more than 100 um from every spare flop (farthest scan_in_buffer_6, 316.0 um)

Outside the compact derivative's north band the cells out of reach were port buffers, tie
cells, inverters and a few flops, in the south and centre channels between the window
macros, which no grid column reached, and at the east and west ends of the street, whose
rows run up to 98 um beyond the last grid column.

Clusters band by band
---------------------

The spare step now finds the bands of rows (abutting rows with the same spans) and lays
clusters in each of them, the largest first (specification, section Spare cells). A band
that still has rows beyond 90 um of a spare flop gets lines and columns centred on it, as
few as bring every point in reach, and a channel narrower than two columns gets lines at
most a pitch apart. The pitches start at 90 um and the pair whose count comes nearest the
wanted one is kept.

The first placements of this script (all five layouts at once) passed the check on four
levels. The fast grade failed it with 10 cells up to 128.4 um from a spare flop: the
legalizer had moved the cluster at the west end of the street's top line 90 um east, from
x = 67.2 to 157.0 um. The cells of a cluster are now set on
their row's sites and orientation and held (FIRM), so that the legalizer moves the logic
around them. Every level then passed, and the layouts below were made from those
placements.

In A's outline the bands need 140 clusters where 3% of the cells asks for 127, since the
76 um north band takes a full line and the two channels take five, so A, the fast grade
and the low-power derivative get 140 clusters at the 90 um limit. The compact derivative,
whose rows are shorter, gets 128 at 81 um along the rows and 90 um across them.

Results
-------

Every level was laid out at commit fbf75ad. The floorplan check on each placed DEF:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters, grid
     - Share at placement
     - Nearest neighbour
     - Cells beyond 100 um (release 1.9)
   * - revision A (B and C the same)
     - 140, 90 x 90 um
     - 3.22% of 26,119
     - 90.7 um
     - 0 (30, up to 226.1 um)
   * - fast grade
     - 140, 90 x 90 um
     - 3.24% of 25,937
     - 90.7 um
     - 0 (44, up to 226.2 um)
   * - compact derivative
     - 128, 81 x 90 um
     - 2.95% of 26,048
     - 86.9 um
     - 0 (2,245, up to 296.5 um)
   * - low-power derivative
     - 140, 90 x 90 um
     - 3.17% of 26,482
     - 90.7 um
     - 0 (36, up to 225.1 um)
   * - wide-search derivative
     - 141, 90 x 90 um
     - 3.19% of 26,534
     - 90.7 um
     - 0 (31, up to 316.0 um)

Each level's whole sign-off run with ``--record`` on that layout ended in SIGNOFF PASS,
with 0 DRC markers and LVS clean on every level. Slacks in ns, setup at the slow corner
in func mode (shift mode in brackets) and hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Power
     - Placed cells
     - Release 1.9
   * - revision A
     - +0.696 (+0.696)
     - +0.105
     - 63.42 mW
     - 27,959
     - +1.129, +0.108, 62.77 mW
   * - revision B
     - +0.536 (+0.536)
     - +0.106
     - 63.43 mW
     - 27,959
     - +0.405, +0.108, 62.77 mW
   * - revision C
     - +0.536 (+0.536)
     - +0.106
     - 63.43 mW
     - 27,959
     - +0.406, +0.108, 62.77 mW
   * - fast grade (6.0 ns)
     - +0.333 (+0.588)
     - +0.076
     - 74.17 mW
     - 28,244
     - +0.401, +0.110, 74.19 mW
   * - compact derivative
     - +0.501 (+0.501)
     - +0.060
     - 62.93 mW
     - 28,235
     - +0.914, +0.108, 62.79 mW
   * - low-power derivative
     - +0.663 (+0.663)
     - +0.118
     - 44.38 mW
     - 29,245
     - +0.878, +0.119, 44.25 mW
   * - wide-search derivative
     - +0.289 (+0.841)
     - +0.108
     - 71.21 mW
     - 28,524
     - +0.375, +0.110, 70.89 mW

A's worst setup path is now the register port's read path, ``u_regs.cfg_address_q[2]`` to
``u_regs.read_data_q[1]`` (+0.696 ns), a bounded crossing from the ``cfg_clk`` address
register. It was B's worst path in release 1.9 and is B's and C's now
(``u_regs.cfg_address_q[7]``, +0.536 ns). The compact and low-power derivatives' worst
paths are the same crossing (+0.501 and +0.663 ns), and the fast grade's and the
wide-search derivative's are window bank reads (``u_bank01_lo``, ``u_bank00_lo``). The
worst fast-corner hold paths are frame-store inputs (``fs_rsp_data`` to
``u_fill.response_data_q``) on A, B, C, the fast grade and the compact derivative. Setup
falls by 0.07 to 0.43 ns on A and the derivatives and rises by 0.13 ns on B and C, and
every margin stays positive. No run separated the causes of these moves.

The compact derivative's global route now ends with no overflow, its tightest gcell at 87%
of what detailed routing can fill (release 1.9: 2 tracks over at two Metal5 edges), and A's
tightest gcell is at 84% (flow logs of the global route).

Revision B's change script wired 12 spare cells, as in release 1.9 (8 gates for the
lookup, 3 gates and one flop for the flag) and routed 45 nets again. The frozen check of
B's sign-off run counts 0 cells added, moved or resized and 51 nets rerouted (release 1.9:
48), and every layer below Metal1 unchanged. The hold repair after routing
inserted 69 (low-power) to 255 (wide-search) hold buffers. Its end in the flow (0.093 to
0.119 ns) lies above its aim of 0.07 ns, but the compact derivative's fast hold at sign-off
is +0.060 ns, below the aim, on a frame-store input. Timed with the sign-off's constraints
on the flow's own SPEFs, every level's worst fast hold lies within 3.3 ps of the sign-off's
(``make correlation`` in the clean rebuild of commit e217f62, run record Release 1.10), so
the gap lies between the constraints with which the repair works and the sign-off's, not
in the parasitics.

Left open
---------

- The spare share is held at placement only. At sign-off the compact derivative's spares
  are 2.72% of its placed cells (768 of 28,235), near the band's lower edge.
- The hold repair after routing ends above its aim in the flow, while the compact
  derivative's fast hold at sign-off (+0.060 ns) comes out below it. The flow's final
  report, with the flow's constraints, reads the derivative's worst fast hold as +0.093 ns.
- The five runs of the check on release 1.9's placements above are not repeated by any make
  target.
