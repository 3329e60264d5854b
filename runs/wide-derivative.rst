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

That run's bench failure came from the testbench of that time, whose registers run chose
the curve index for its write from frame 1's errors, which the spread vectors of the wide
range drive up. The testbench of commit 332bc31 estimates the index at frame 2's gain
under ``+wide_search``, and the recorded run below passes it.

Read-clock lead before routing
------------------------------

``make wide-read-lead`` reads the database after the tree (``4_cts.odb``) at the slow
corner, with wires estimated from the placement, and fails if any window macro's clock
pin arrives less than 0.65 ns before the earliest of its read-data registers. On route 1's
database it passes, and on the stock tree's database it fails::

    route 1
    macro                             clock    first     last     lead
    u_wcache.u_bank00_lo.u_macro      0.703    1.616    1.669    0.913
    u_wcache.u_bank11_hi.u_macro      0.630    1.633    1.650    1.003
    READ LEAD PASS: smallest lead 0.913 ns, at least 0.65 ns needed

    stock tree
    u_wcache.u_bank10_hi.u_macro      1.331    1.591    1.627    0.260
    u_wcache.u_bank11_hi.u_macro      1.208    1.637    1.654    0.429
    READ LEAD FAIL: smallest lead 0.260 ns, at least 0.65 ns needed

The leads before routing lie 0.03 to 0.06 ns above those on the routed layout's
parasitics (0.855 to 0.945 ns for the macros shown in route 1's read-clock report above).

Route 1 recorded sign-off
-------------------------

``signoff run signoff/tnr_wide.toml --record`` on route 1, started at commit dfbba6c with
the testbench of commit 332bc31, took 55 minutes while six other sign-off runs shared the
machine, and ended in SIGNOFF PASS. Its figures are the level's row of ``signoff.csv``.
The last lines::

    PASS  mutants      2 of 2 items passed, 223 s
            note: survivor 19 (all): ...tnr_clock_gate.sv:9: u_blend.g_entry[0].u_chroma_gate.clk
            inverted at pin CLK of u_blend.g_entry[0].u_luma_gate.u_cell
    PASS  lvs          14 of 14 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 3250 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 50 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_pixels_per_cycle=1 bench_latency_cycles=20 bench_cycles=2.5962e+05
    synth_cells=20150 die_area_um2=3.0179e+06 core_area_um2=2.5509e+06 cell_area_um2=5.303e+05
    wire_length_um=2.0044e+06 power_mw=70.996 period_ns=7 setup_slack_ns=0.41794
    hold_slack_ns=0.070689 ...
    SIGNOFF PASS tnr_wide: 30 passed; not applicable: frozen, rebuilt, levels, record

The bench, coverage, mutants and gatesim checks ran the seven runs with
``+revision_b +wide_search``. The mutant that survives is the one that inverts a curve
entry's gate clock, which survives on every level (Status in detail, section Open).

.. list-table::
   :header-rows: 1

   * - Figure
     - B (clean rebuild of commit dfbba6c)
     - Derivative, route 1
   * - power at the workload (no target)
     - 62.28 mW
     - 71.00 mW
   * - memories, registers, clock network, combinational
     - 25.41, 22.59, 10.45, 3.83 mW
     - 33.53, 22.74, 10.78, 3.95 mW
   * - setup slack, slow corner (func, shift)
     - +0.184, +0.184 ns
     - +0.418, +0.726 ns
   * - hold slack, fast, typical and slow corner
     - +0.023, +0.096, +0.137 ns
     - +0.071, +0.115, +0.141 ns
   * - clock latency at the registers, slow corner; port skew
     - 1.46 ns; 0.10 ns
     - 1.69 ns; 0.13 ns
   * - cells synthesized, placed; registers
     - 19,809, 27,332; 4,696
     - 20,150, 27,779; 4,716
   * - die; utilization at sign-off
     - 2,474.4 x 1,069.7 um; 66.1%
     - 2,404.8 x 1,255.0 um; 70.0%
   * - static drop; DRC; LVS
     - 0.07%; 0; clean
     - 0.12%; 0; clean

The memories take 8.12 mW more than in B, since the 512-word macros draw more a read; the
rest is within 0.6 mW of B's.
