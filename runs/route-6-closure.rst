Route 6: clock gates back, ID stepping in metal, and both revisions signed off again
===================================================================================

A review of the signed-off route 5 (reading only) found that the clock gates had been
replaced by register enables on a wrong diagnosis (run record Testbench in the sign-off's
simulator and the clock gates), that both revisions read the same ``ID``, and that clock
skew had risen from 0.17 to 0.39 ns without a recorded cause. The RTL freeze stands, and
this review is the reason for each RTL change below:

- the clock gates of commit 1b6f806 are restored behind ``tnr_clock_gate`` (three in the
  match stage, one for the blend pipeline, one for each of the 192 curve entries), with
  ``scan_en`` as test enable and no gate on the spare flops or the memories (commit
  55d074d);
- bits [7:0] of ``ID`` come from ``tnr_metal_bit``, a tie-high and a tie-low cell per bit,
  kept through synthesis and every layout step, and B moves the joins of bits 0 and 1 in
  metal (0x7A01 in A, 0x7A02 in B).

Route 6 is revision A at commit 08092f3, built by ``make gds`` and signed off in full with
``signoff run --record``::

  PASS  bench 11 of 11, gatesim 14 of 14, mutants 2 of 2, equiv 6 of 6, rtl 7 of 7
  PASS  slack 39 of 39, clocks 16 of 16, electrical 19 of 19, power 4 of 4, ir 2 of 2
  PASS  lvs 12 of 12 (603 s), drc 3 of 3 (2459 s), goals 3 of 3
  SIGNOFF PASS tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

That run read the testbench of commit 08092f3, from before the random-start, sticky and
``ID`` changes of commit 5853159. The release run of A at commit 81e4e91 reads the new one
and passed bench, gatesim and mutants with it.

Clock skew
----------

The sign-off's clock report of route 5, rebuilt from its commit, put the skew at the
register leaves, not at the memories (their pins are early on purpose and are not part of
the figure)::

  port_skew/func/slow_1p08V_125C/clk  0.23423 ns (at most 0.5),
      u_fill.response_data_q[72]$_DFF_P_/CLK at 1.706, mean 1.471

Of 4,792 ``clk`` registers, 168 arrived between 1.60 and 1.75 ns against a body at 1.37
to 1.60 ns: curve entries 64 to 76 of the chroma curve, a spare flop and the frame-store
response registers. All 168 hang below one trunk branch, and every register is nine
cells from the root, so the levels were balanced. The branch held a ``sg13g2_buf_2``
under a ``sg13g2_inv_1``, weak cells that the tree builder had taken from the kit's whole
list. Three builds from route 5's commit tell the cause apart:

===================================  ==========  ===========  ==========  =========
Route 5 rebuilt with                 Skew (ns)   Port skew    Setup (ns)  Hold (ns)
===================================  ==========  ===========  ==========  =========
the tree as it was                   0.388       0.234        +0.327      +0.045
the tree held during repair          0.388       0.234        +0.327      +0.045
a skew bound of 0.15 ns              0.258       0.163        +0.221      +0.011
buffers buf_4, buf_8, buf_16 only    0.153       0.059        +0.578      +0.028
===================================  ==========  ===========  ==========  =========

Holding the tree changed nothing, so repair was not the cause. The skew bound balanced the
memories with the registers and cost setup. The clock tree script now builds from
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone (``CTS_BUF_LIST``, commit
08092f3). On the gated design the same list took skew from 0.199 to 0.166 ns and setup
from +0.654 to +0.799 ns, and fast hold fell from +0.055 to +0.023 ns.

Power
-----

Power comes from the sign-off's figure at the workload. Route 5's clock figures come from
its rebuild, whose power equals its record (74.2 mW).

=============================  ===========  ===========
Figure                         Route 5      Route 6
=============================  ===========  ===========
Power at the workload (mW)     74.2         62.3
Clock network (mW)             11.7         10.4
Registers (mW)                 32.5         22.6
Memories (mW)                  25.4         25.4
Clock tree buffers             787          825
Clock gates                    0            196
=============================  ===========  ===========

The gates take 9.9 mW off the registers. The tree has 38 more buffers, because its cells
are now buf_4 and up and the gates' branches are balanced against the free ones.

Before and after
----------------

==================================  ==============  ==============
Figure                              Route 5         Route 6
==================================  ==============  ==============
Synthesized cells (sign-off count)  25,800          19,650
Placed cells                        33,954          27,332
Cell area (um2)                     567,191         520,450
Die (um)                            2,474.4 x       2,474.4 x
                                    1,107.5         1,069.7
Utilization at sign-off             65.5%           66.1%
Setup, func slow (ns)               +0.327          +0.799
Hold, fast (ns)                     +0.045          +0.023
Clock skew / port skew (ns)         0.39 / 0.23     0.17 / 0.10
Clock latency (ns)                  1.47            1.46
Static drop                         0.09%           0.07%
Power at the workload (mW)          74.2            62.3
DRC markers                         0               0
==================================  ==============  ==============

Own checks on route 6: the floorplan and scan targets (utilization 55.2%, die 2,474.4 x
1,069.7 um, aspect ratio 2.31, spares 3.48% in 135 clusters at most 92.2 um apart), scan
shift through all nine chains of the placed netlist and the four-state runs passed. The
spare figures were not reproduced later: ``make check-floorplan`` on the placed layout of
the clean rebuilds of commits 33779f6 and 9304c1e, whose sign-off figures equal route 6's,
prints 878 spare cells, 3.40% of 25,798 instances, nearest neighbour at most 93.7 um
(``spare_16_flop``). No log of route 6's own check was kept to show which placed DEF it
read, and the README gives the rebuilt figures.

The fast hold margin of +0.023 ns is the smallest of any signed-off route. Its path runs
from ``u_fill.beat_q[1]`` into a data pin of the window bank ``u_bank00_lo``, and the next
are the frame-store inputs (+0.034 ns). The sign-off's fast corner pairs the cells at -40 C
with the memories' -55 C view, which errs toward hold misses (plan, section Timing
budgets). No margin was added for this route, and it is listed as a weakness: a change
that moves the memories' clock later, or a port's delay shorter, can break it.

Revision B on route 6
---------------------

B's change script of commit e0cb43d ran on route 6's final database (``make eco``, 1 min 21
s on four threads) and wired 12 spares: for the lookup change seven mux2 and one inverter,
for the flag a flop, an o21ai, an inverter and a mux2. For the stepping it moved the loads of
bits 0 and 1 between their tie cells (``FLW-0951 ID stepping 0x02: 2 joins moved``). Its
whole sign-off with ``--record`` ended in SIGNOFF PASS::

  PASS  frozen 11 of 11, equiv 6 of 6, rtl 7 of 7, bench 11 of 11, mutants 2 of 2
  PASS  slack 39 of 39, clocks 16 of 16, electrical 19 of 19, drc 3 of 3 (2808 s)
  SIGNOFF PASS tnr_b: 30 passed; not applicable: rebuilt, levels, faults, record

That run read the testbench as it stood before its last edits, which changed comments and
the form of two conditions in the sticky run; the rebuild by ``make signoff`` runs the
committed one.

B's setup slack is +0.184 ns against A's +0.799 ns. The worst path is the register-port
crossing bounded by one ``clk`` period, from ``u_regs.cfg_address_q[6]`` to
``u_regs.read_data_q[2]``, which now passes the flag's read mux ``spare_74_mux``::

  (sg13g2_o21ai_1) u_regs._2962_/Y ^
  (sg13g2_mux2_1) spare_74_mux/X ^
  (sg13g2_sdfrbpq_1) u_regs.read_data_q[2]$_DFFE_PP_/D ^
  max_delay 7.0000
  0.1843 slack (MET)

The next are bits 1 and 0 of the same read data (+0.456 and +0.762 ns), whose read
multiplexer now takes the moved stepping joins. No path of the pixel pipeline is below
+0.8 ns.

B's own checks: the layer comparison (10 layers below Metal1 equal, 85,245 instances), the
spare-cell check (8 spare gates for the lookup change, 3 gates and one flop for the flag,
no spare and 2 joins for the stepping; ``tests/cases/revision_b_spares/move_id_join_across.py``
fails it), the LEF comparison with A (equal; ``tests/cases/compare_lef/shift_pin.py`` fails
it) and the scan shift through B's chains.

==================================  ==============  ==============
Figure                              Route 6 (A)     Revision B
==================================  ==============  ==============
Synthesized cells (sign-off count)  19,650          19,809 (patched RTL)
Placed cells                        27,332          27,332
Setup, func slow (ns)               +0.799          +0.184
Hold, fast (ns)                     +0.023          +0.023
Clock skew / port skew (ns)         0.17 / 0.10     0.17 / 0.10
Static drop                         0.07%           0.07%
Power at the workload (mW)          62.3            62.3
Cells added, moved, resized         -               0, 0, 0
Nets routed again                   -               47
DRC markers                         0               0
==================================  ==============  ==============
