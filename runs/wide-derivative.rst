Wide-search derivative, stock tree and route 1
==============================================

The wide-search derivative is revision B's function with window banks of 512-word
macros. Both runs below were laid out from synthesis to GDS on the derivative's patch
(patch sha1 7ba7d38e6105, 20,150 synthesized cells, 4,716 of them
registers) and judged by ``signoff run signoff/tnr_wide.toml --only slack,electrical``,
each with its own ``--out``. Route 1 then had the whole sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - stock tree
     - routed, GDS
     - -0.067
     - -0.698
     - +0.060
     - 0
     - 0
     - 526,020 um2
   * - route 1, window clock branch
     - routed, GDS, whole sign-off
     - +0.418
     - 0
     - +0.071
     - 0
     - 0
     - 530,302 um2

Slack figures are the sign-off's, in ns, setup at the slow corner and hold at the fast
corner in func mode. DRC is the router's count, and the sign-off's deck found none on
route 1 either.

Floorplan
---------

The floorplan sizes the bands between the macro rows so that the cells and spares fill
them to the share that they fill in A (0.404). With the 512-word banks it gave a core of
2,384.64 x 1,232.28 um, a street of 408.24 um and a north band of 87.53 um (FLW-0915), and
a starting utilization of 58.9% with the macros (FLW-0912). The die is 2,404.8 x 1,255.0 um,
3,017,928 um2 against the goal of 3,100,000, with an aspect ratio of 1.92. The floorplan
check passes with 845 spare cells in 130 clusters (3.24% of 26,090 instances, nearest
neighbour at most 97.0 um), nine chains of at most 600 flops, and 196 clock gates.

Stock tree
----------

This run had ``POST_CTS_TCL=flow/scripts/cts.tcl`` on make's command line, so the tree
is the builder's own. The builder puts the window macros on a subtree of their own, 0.27 to 0.45 ns ahead of
their read-data registers at the slow corner. Three of the eight macros then miss the read
(``make wide-read-clock`` on the run's layout and parasitics)::

    macro                            clock       registers   ahead     read
    u_wcache.u_bank11_lo.u_macro     1.239   1.556-  1.623   0.317   -0.039
    u_wcache.u_bank01_lo.u_macro     1.236   1.572-  1.683   0.336   -0.012
    u_wcache.u_bank00_lo.u_macro     1.109   1.468-  1.569   0.359   -0.005

The worst endpoint of the run lies in the noise estimator, at -0.067 ns, and 43 endpoints
miss by 0.698 ns in all.

Route 1: window clock branch
----------------------------

After the tree, ``flow/scripts/window_clock.tcl`` takes the window macros' clock pins off
the macro subtree and feeds them from the root buffer's output through a buffer in the
street at the centre of each window row and one at each macro's clock pins. The
read-data registers stay on their leaves. At the slow corner the macros are clocked 0.86 to
0.97 ns ahead of their registers, and 0.38 to 0.43 ns at the fast corner::

    corner slow_1p08V_125C
    macro                            clock       registers   ahead     read    input     next  hold in  hold rd
    u_wcache.u_bank00_lo.u_macro     0.651   1.506-  1.607   0.855    0.431    3.456    4.443    0.516    5.154
    u_wcache.u_bank01_lo.u_macro     0.652   1.594-  1.736   0.942    0.516    2.368    3.027    0.554    5.015
    u_wcache.u_bank11_lo.u_macro     0.630   1.575-  1.620   0.945    0.521    2.339    3.131    0.563    5.124
    corner fast_1p32V_m40C
    u_wcache.u_bank01_lo.u_macro     0.295   0.698-  0.807   0.403    4.558    5.091    5.405    0.219    1.672

The read path now meets by 0.431 ns at least. The macros' inputs (address, enables, write
data) keep 2.34 ns at the slow corner, the read-data registers' next stage 3.03 ns, and
hold into the macros 0.217 ns at the fast corner.

Route 1 whole sign-off
----------------------

``signoff run signoff/tnr_wide.toml`` took 26 minutes. Every layout check passed
(placement, grid, ir, routing, antenna, drc, lvs, parasitics, corners, slack, clocks,
electrical, macros, power), with the goals of throughput 1.0, latency 20 cycles and die
area. The bench run ``+test=registers +revision_b +wide_search`` failed::

    fail run/test=registers,revision_b,wide_search: BENCH FAIL: 1 errors, after: ERROR at
    648119.5 ns, clk edge 92588: the curve write during frame 2 changed no pixel

so bench, coverage, mutants and gatesim failed with it, and record failed because the
level has no row yet. The power at the workload is 71.00 mW, against B's 62.28 mW from
release 1.2's rebuild (memories 33.53 mW).
