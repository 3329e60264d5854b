Route 4: revision A with register enables, whole sign-off
=========================================================

Route 4 is the layout of the RTL of commit 6cfd002 (register enables in place of clock
gates, 25,800 synthesized cells), built by the committed flow from synthesis to GDS in
about three minutes on eight threads, and signed off in full in both modes
(``signoff run signoff/tnr.toml``, 29 min 45 s, of which DRC with the kit's extra rules
took 1,780 s). The testbench at that time drove its resets from class methods, so the
mutant model could not run (see the record of the testbench and the clock gates); the
other checks ran on the final layout::

  PASS  slack        39 of 39 items passed, 78 s
  PASS  clocks       16 of 16 items passed, 145 s
  PASS  electrical   19 of 19 items passed, 76 s
  PASS  routing      6 of 6 items passed, 297 s
  PASS  rtl          7 of 7 items passed, 370 s
  PASS  lvs          12 of 12 items passed, 480 s
  PASS  drc          3 of 3 items passed, 1780 s
  FAIL  gatesim      12 of 13 items passed, 167 s
          fail pending/*: nothing fails under the pending row tnr:gatesim: remove the row
  OPEN  mutants      0 of 1 items passed, 59 s
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF FAIL tnr (not signed off): 24 passed; failed: gatesim, power, ir, goals;
    open: mutants, record

Gate-level runs, power, static drop and the goals failed only because their pending rows
were now empty of failures, so the rows were removed; with the fixed testbench the mutant
check catches 30 of 30 and 20 of 20 (landing checks of commit 9771139). What is left is
the record of the figures, which a run with ``--record`` writes.

============================  ===========  ===========
Figure                        Route 3      Route 4
============================  ===========  ===========
Synthesized cells             19,691       25,800
Placed cells                  27,722       33,643
Die (um)                      2,474.4 x    2,474.4 x
                              1,069.7      1,107.5
Utilization at sign-off       66.3%        65.3%
Setup, func slow (ns)         +0.919       +0.410
Setup, shift slow (ns)        +0.964       +0.410
Hold, fast (ns)               +0.049       +0.051
Clock skew / port skew (ns)   0.20 / 0.08  0.17 / 0.10
Static drop VDD / VSS         not run      0.06% / 0.05%
Power at the workload (mW)    not run      74.4
DRC markers                   0            0
============================  ===========  ===========

The worst setup path is the register-port crossing, bounded by one clk period, from the
held address ``u_regs.cfg_address_q[2]`` through the read multiplexer, which now includes
the 96-entry curve read, to ``u_regs.read_data_q[4]``: +0.410 ns. The static drop is fed
at all 50 VDD and 49 VSS pin shapes on TopMetal1, which sign-off takes as ideal supplies;
the flow's own vectorless estimate, fed the same way but at the slow corner's peak,
read 1.00% and 1.07% on route 3.
