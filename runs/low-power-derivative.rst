Low-power derivative, routes 1 to 6
===================================

The low-power derivative is revision B's function at 143 MHz in A's outline,
at no more than 56.0 mW at the workload against B's 62.28 mW. The plan's
section "Low-power derivative" tabulates B's power and estimates each change
before it was made. Each run below was laid out from synthesis to GDS and
judged by ``signoff run signoff/tnr_lp.toml --only power,slack,clocks`` (with
``electrical`` from route 4 on), each with its own ``--out``. Route 6 then had
the whole sign-off with ``--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Power, mW
     - Clock network, mW
     - Memories, mW
     - Setup, ns
     - Fast hold, ns
   * - B, route 6 of A
     - (release 1.2's rebuild)
     - 62.28
     - 10.45
     - 25.41
     - +0.184
     - +0.023
   * - route 1
     - B's RTL in A's settings
     - 63.01
     - 11.04
     - 25.42
     - +0.709
     - +0.006
   * - route 2
     - clock slew aim 0.16 ns
     - 61.77
     - 9.90
     - 25.42
     - +0.916
     - +0.046
   * - route 3
     - power recovery after the tree (dropped)
     - 61.75
     - 9.89
     - 25.42
     - +0.434
     - +0.047
   * - route 4
     - window-bank reads of held words left out
     - 43.43
     - 9.81
     - 6.89
     - +0.473
     - -0.009
   * - route 5
     - hold repaired to 0.15 ns
     - 43.52
     - 9.81
     - 6.89
     - +0.233
     - +0.021
   * - route 6
     - A's core height and street
     - 43.83
     - 10.08
     - 6.89
     - +0.373
     - +0.040

Setup is the worst over both modes at the slow corner and hold the worst at the
fast corner, both from the sign-off's timing on extracted parasitics. Power is
the sign-off's power check at the typical corner in func mode.

Route 1: B's RTL in A's settings
--------------------------------

Synthesis of B's patched RTL for the derivative gave 19,791 cells, 4,696 of
them registers. With A's settings the tree builder made 920 clock buffers on
clk, 781 of them leaves, and the power came to 63.01 mW, 0.73 mW above B. The
group table differs from B's mainly in the clock network (11.04 against
10.45 mW), since B keeps A's tree of 825 buffers. The leaves drove 6.2
registers on the mean against the fanout limit of eight::

    [INFO LPN-0154] ... leaves of the tree aim at a slew of 83.6 ps at the registers
    (the libraries' pace and -load_ratio; ...) and drive 8 pin(s) at most (set_max_fanout).
    [INFO CTS-0016]     Fanout distribution for the current clock = 1:27, 2:15, 3:11,
    4:24, 5:75, 6:215, 7:77, 8:302..

Fast hold came out at +0.006 ns, on a thin margin. The floorplan sized the
street from the derivative's own cells, which gave one row more than A's
(a die of 2,474.4 x 1,073.5 um), and this stayed unnoticed until route 5.

Route 2: clock slew aim
-----------------------

A hook before the tree sets ``set_max_transition 0.16 -clock_path`` on every
clock, so that the builder aims the register clock pins at 123 ps (it keeps
within twice the libraries' pace) in place of 84 ps. Clock buffers fell from
927 to 771 (655 leaves, 563 of them driving eight registers), the clock
network from 11.04 to 9.90 mW and the total by 1.24 mW, against an estimate of
1.5 mW. The largest slew at a register is 114.5 ps at the slow corner, and the
clocks check passed with the worst typical-corner clock-pin slew at 72.9 ps.
Setup rose to +0.916 ns.

Route 3: power recovery
-----------------------

``repair_timing -recover_power 100`` with a setup margin of 0.3 ns after the
repair that follows the tree resized 809 cells (636 down, 173 up) and cut 0.1%
of the cell area. Power fell by 0.02 mW and setup by 0.48 ns, to +0.434. The
combinational cells take 3.7 mW, and most of that is switching on the nets,
which sizing hardly changes. The change was taken out again. The flow's own
step for this (``RECOVER_POWER``) stops with two corners loaded::

    [ERROR STA-0103] there are several scenes: name one with -scene.

Route 4: window-bank reads
--------------------------

The derivative's patch on B's sources leaves out a window-bank read whose
address is the word that the macro already holds. Synthesis gave 20,011 cells,
4,704 of them registers (8 more). Each bank's read rate fell from 94.7% to
29.5 to 29.7% of cycles, against the estimate of 29.6% (10 of 32), and the
memories from 25.42 to 6.89 mW. The total fell by 18.34 mW to 43.43 mW,
against an estimate of 18.6 mW by the power check's pricing. Setup was
+0.473 ns.

The fast-corner hold check failed on one write-data input of a window bank,
a path that the change does not touch::

    fail hold/func/fast_1p32V_m40C: -0.008605 ns (at least 0),
    u_fill.beat_q[41]$_DFF_P_/Q to u_wcache.u_bank01_lo.u_macro/A_DIN[1]

Setup repair had put a chain of an inverter, a large inverter and a buffer on
the net, and the flow's hold repair had left it at 0.1 ns on global routes.

Route 5: hold margin
--------------------

The derivative repairs hold to 0.15 ns (``HOLD_SLACK_MARGIN``). Fast hold
became +0.021 ns and setup +0.233 ns, at 43.52 mW. The floorplan check on this
route showed the die at 2,474.4 x 1,073.5 um, one row taller than A's, which
also breaks the die-area goal of 2,650,000 um2 (2,656,318 um2). Every route
before had the same die.

Route 6: A's outline
--------------------

The derivative takes A's core height and street (``FLOORPLAN_CORE_HEIGHT`` and
``FLOORPLAN_STREET_HEIGHT``), as the fast grade does, and its die is A's,
2,474.4 x 1,069.7 um. The LEF comparison with A's passes in outline, pins and
obstructions (antenna figures differ on 237 of 241 pins). The tree has 888
buffers on clk, more than route 2's 763 on the taller die, and the clock
network takes 10.08 mW. Power is 43.83 mW, setup +0.373 ns and fast hold
+0.040 ns.

Route 6 whole sign-off
----------------------

``signoff run signoff/tnr_lp.toml --record`` on route 6 (commit c16d7cd, with
the assertion of the next commit the synthesized netlist and routed DEF are
byte-equal) took 23 minutes and ended in SIGNOFF PASS. The last lines::

    PASS  mutants      2 of 2 items passed, 155 s
            note: survivor 17 (all): ...tnr_clock_gate.sv:9: u_blend.g_entry[0].u_chroma_gate.clk
            inverted at pin CLK of u_blend.g_entry[0].u_luma_gate.u_cell
    PASS  drc          3 of 3 items passed, 1361 s
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_pixels_per_cycle=1 bench_latency_cycles=20 bench_cycles=2.5943e+05
    synth_cells=19999 die_area_um2=2.647e+06 core_area_um2=2.1708e+06 cell_area_um2=5.3139e+05
    wire_length_um=1.9555e+06 power_mw=43.83 period_ns=7 setup_slack_ns=0.37279
    hold_slack_ns=0.039564 ...
    SIGNOFF PASS tnr_lp: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - B (release 1.2's rebuild)
     - Derivative, route 6
   * - power at the workload
     - 62.28 mW
     - 43.83 mW (70.4% of B's)
   * - memories, registers, clock network, combinational
     - 25.41, 22.59, 10.45, 3.83 mW
     - 6.89, 22.89, 10.08, 3.97 mW
   * - setup slack, slow corner (func, shift)
     - +0.184, +0.184 ns
     - +0.373, +0.373 ns
   * - hold slack, fast and slow corner
     - +0.023, +0.137 ns
     - +0.040, +0.239 ns
   * - clock latency at the registers, slow corner; port skew
     - 1.46 ns; 0.10 ns
     - 1.40 ns; 0.06 ns
   * - cells synthesized, placed; registers
     - 19,809 (B's netlist), 27,332; 4,696
     - 19,999, 28,726; 4,704
   * - die; utilization at sign-off
     - 2,474.4 x 1,069.7 um; 66.1%
     - 2,474.4 x 1,069.7 um; 66.6%
   * - static drop; DRC; LVS
     - 0.07%; 0; clean
     - 0.07%; 0; clean
   * - clock gates; scan chains; spares
     - 196; 9; 3.40%, nearest cluster 93.7 um
     - 196; 9; 3.36% (878 cells of 26,112 instances), nearest cluster
       92.2 um

The synthesized cell count differs from the 20,011 above because the sign-off
counts without the flow's buffers at the ports. The power tables of B and of
route 6, written by ``make power-table`` on the two runs, are in
``power-revision-b.rst`` and ``power-lp-route-6.rst`` beside this record. The
derivative's own checks passed on route 6: the floorplan and scan check, the
scan shift through every chain, the four-state runs of the RTL and the routed
netlist, the LEF comparison with A's and the planted write fault
(``make lp-write-fault``, which the assertion reports 193.9 us into the
workload). The placed netlist was proven equal to the derivative's RTL.

Not run or not covered
----------------------

- The registers (22.9 mW in route 6) were not searched for further gating.
- A count in a scratch copy of the RTL found that the write check of the held
  words never acts in the workload, stalls and edges runs, so a fault in it
  would pass the locked testbench. The held-word proof covers it for bank 00's
  low macro (``make prove-held-words``, with its fault case), and the other
  seven macros rest on the same generate block.
- The power check prices a read by the product of two pin probabilities that
  belong to one net, so the derivative's figure is about 4.8 mW under its
  power at the true read rates (about 48.6 mW), against 1.15 mW for B.
- The mutant that inverts one curve entry's gate clock survives here as in the
  other levels.
- The derivative's RTL is not proven equal to B's as a whole, since the read
  enables differ and the macros are compared at their pins. The held-word
  proof covers the left-out reads of one macro, and the testbench the whole.
- Routes 1 to 5 were not taken to the whole sign-off, and their DRC and
  overflow were not recorded.
