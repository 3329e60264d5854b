Route 5 and revision B: whole sign-off of both revisions
========================================================

Route 5 is revision A at commit 0e9f40c: the RTL of commit 6cfd002, with the layout
holding the five nets that revision B taps (DR-26), and the testbench with its seventh
run, sticky. Revision B is the change script of that commit on route 5's database. Each
was built by ``make gds eco`` (2 min 40 s on eight threads) and signed off in full with
``signoff run --record``; both runs ended in SIGNOFF PASS::

  tnr    PASS  slack 39 of 39, clocks 16 of 16, electrical 19 of 19, routing 6 of 6,
               lvs 12 of 12 (809 s), drc 3 of 3 (2585 s), gatesim, mutants, coverage
  SIGNOFF PASS tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  tnr_b  PASS  frozen 11 of 11, equiv 6 of 6, rtl 7 of 7, slack 39 of 39, drc 3 of 3 (2382 s)
  SIGNOFF PASS tnr_b: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path of A is still the register-port crossing bounded by one clk period,
from ``u_regs.cfg_address_q[3]`` to ``u_regs.read_data_q[3]``, at +0.327 ns. It lost
0.08 ns against route 4, since ``status_selected`` and ``read_bit2_rest`` on that read
multiplexer are now held from buffering. The placed estimate of the same crossing reads
-0.027 ns (``make timing-placed``), inside the -0.35 ns allowed at placement.

The first whole run of B (started before commit 0e9f40c) failed ``electrical``: two enable
nets of the lookup registers drove nine loads against the limit of eight, because a spare
nand2 took the enable from a net that already drove eight. The script now takes each
source from a copy in its buffer and inverter tree that can take another load, and it
stops on any touched net above eight loads. That run was stopped, and B was built and run
again.

Before route 5 the own scan-shift check failed on the final netlist, though not on the
placed one: timing repair after the clock tree had hung 13 SCD pins on nets that carry the
previous flop's bit through two inverters, and the tracer followed only buffers. The
tracer now follows inverters with their polarity (commit 50719d7), and both final netlists
shift through all 4,840 flops.

==================================  ===========  ===========  ===========
Figure                              Route 4      Route 5 (A)  Revision B
==================================  ===========  ===========  ===========
Synthesized cells                   25,800       25,800       25,872
Placed cells                        33,643       33,954       33,954
Utilization at sign-off             65.3%        65.5%        65.5%
Setup, func slow (ns)               +0.410       +0.327       +0.327
Setup, shift slow (ns)              +0.410       +0.327       +0.326
Hold, fast (ns)                     +0.051       +0.045       +0.046
Clock skew / port skew (ns)         0.17 / 0.10  0.39 / 0.23  0.39 / 0.23
Static drop                         0.06%        0.09%        0.09%
Power at the workload (mW)          74.4         74.2         74.2
DRC markers                         0            0            0
Cells added, moved, resized         -            -            0, 0, 0
==================================  ===========  ===========  ===========

Own checks on these layouts: floorplan and scan targets (utilization 55.0%, aspect ratio
2.23, spares 2.94% in 145 clusters at most 89.8 um apart), scan shift of both final
netlists, four-state run of A's final netlist, the layer comparison (10 layers below
Metal1 equal, 97,146 instances) and the spare-cell check (11 gates for the lookup change,
3 gates and one flop for the flag) all passed. Clock skew is read from ``clocks`` as
signoff reports it. Route 4's figures come from its own record.
