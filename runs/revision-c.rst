Revision C: the reset of the register port's cfg_clk side
=========================================================

Revision C is built on B's routed database by ``make eco-c`` (change script of commit
fb8a2c6, RTL patch of the same commit) and signed off as ``tnr_c``. Its whole sign-off run
with ``--record`` ran at commit b160fa4 and ended in SIGNOFF PASS. Two versions of the
change were built, and the first was replaced before its sign-off was complete.

The AND ahead of the synchronizer
---------------------------------

The first change followed the plan as first written: a spare mux2 (``spare_14_mux``, at
1318.6, 228.7 um) with ``rst_n`` on its select, the buffered ``cfg_rst_n`` on A1 and A0 on
its tie-low net, ahead of the ``cfg_clk`` side's reset synchronizer. The change script wired
it in one pass, with 6 nets routed again and no violation, and a sign-off run of the layout
groups (``--only`` without the bench, power and drop) passed all 21 of them at the same
setup and hold as B's. The reading of the plan's section (DR-66) then showed that this
asserts the side at any moment of a ``cfg_clk`` cycle. Timed on B's routed layout, the
reset pins reach ``reg_ack`` in 6.39 to 6.45 ns and ``reg_rdata`` in 6.25 to 7.22 ns, so a
master that samples the port while ``rst_n`` falls can take an acknowledge with some read
data bits already cleared. In B only ``cfg_rst_n`` could do that, and it resets the master's
own side.

The second change takes ``rst_n`` through both stages of the synchronizer. The first stage
loaded its tie-high net in B and loads the nearest buffered copy of ``rst_n`` in C, so the
side enters reset on the second ``cfg_clk`` edge after ``rst_n`` falls and the port's outputs
change only after a clock edge. It needs no spare cell. The change script's report::

  u_cfg_reset_sync.stage1_q$_DFF_PN0_   D    net532                              -> net7146
  u_regs._2062_                         A1   u_regs.g_revision\[0\].u_bit.low    -> u_regs.g_revision\[0\].u_bit.high
  [INFO FLW-0971] ID stepping 0x03: 1 joins moved.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0973] Revision C: 2 pins moved, no spare cell, 4 nets routed again.

``net532`` is a tie-high net that also holds seven reset pins of the blend unit, and
``net7146`` is a buffered copy of ``rst_n`` about 30 um from the first stage, with room under
the fanout limit.

Sign-off
--------

The whole run (``signoff run signoff/tnr_c.toml --record``) passed 31 checks, with rebuilt,
levels and record not applicable, and wrote C's row of ``runs/signoff.csv``::

  PASS  crossings    8 of 8 items passed
  PASS  frozen       11 of 11 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 443 of 17051 compare points rest on 20000 random cycles
  PASS  drc          ... ran 862 KLayout rules (density was not checked)
  PASS  lvs          12 of 12 items passed
  SIGNOFF PASS tnr_c: 31 passed; not applicable: rebuilt, levels, record

The crossing check found ``rst_n`` at the first stages of both reset synchronizers and took
both under the reset entry. The survivor of the mutants check is the known gate-clock
mutant of the curve entries.

=========================================  ==================  ==================
Figure                                     Revision B          Revision C
=========================================  ==================  ==================
Setup, func and shift, slow (ns)           +0.184, +0.184      +0.184, +0.184
Hold, fast and slow (ns)                   +0.023, +0.137      +0.023, +0.137
Port skew at the slow corner, clk (ns)     0.10                0.10
Static drop, VDD                           0.07%               0.07%
Power at the workload (mW)                 62.28               62.28
DRC markers, LVS                           0, clean            0, clean
Spare cells in use                         12 of 878           12 of 878
Cells added, removed, resized, moved       0                   0
Nets routed again against the start        47 (against A)      4 (against B)
=========================================  ==================  ==================

Comparisons
-----------

``make compare-layers-c`` compares C's GDS with B's and with A's on every layer below
Metal1::

  revision C against revision B
  compared 10 layers below Metal1 (1/0, 14/0, 16/0, 189/4, 25/0, 31/0, 5/0, 6/0, 63/0, 99/31)
  top cell tnr: 193 cells below it, 85245 instances
  PASS: every layer below Metal1 is the same in both files
  revision C against revision A
  ...
  PASS: every layer below Metal1 is the same in both files

``make revision-c-spares`` checks the spare use against B and A and writes the map with
each spare's use in B and C::

  cfg_clk side reset by either reset: 0 spare gates, 0 spare flops, 1 pins moved
  ID stepping: 0 spare gates, 0 spare flops, 1 pins moved
  spares of A: 878, in use in B: 12, added in C: 0
  PASS: revision C's spare-cell use meets its rules

It failed, as it should, on two bad inputs of ``tests/cases/revision_c_spares``: a spare of
B rewired to C's net, and the first stage fed from its own reset net. ``make compare-lef-c``
found C's LEF abstract equal to B's in outline, pins and obstructions, antenna figures
included. The scan shift through all nine chains and the four-state runs of C's RTL and
routed netlist passed.

Testbench
---------

On C's RTL the seven runs pass, with ``rst_n`` swept over each clk cycle of a write, a read
and a ``HIST_DATA`` read, a write and a read in the first cycle after ``rst_n``, and both
resets at their minimum lengths. The random start passes its eight orders and
``random_request`` at seed 42 on C, and still fails seed 42 on A and B. A copy of C's
sources without the reset change (``make random-start-c-fault``) fails seed 42 with "the
clk side performed an access that no master made". The power-up rule's order passes on A,
B and C at eight seeds (``make random-start-rule``, ``-rule-b``, ``-rule-c``).

Not checked, or weak:

- On A and B the new check of accesses that no master made is an error only where the
  power-up rule holds. Where the order breaks it, the CI seeds 31, 47 and 61 show a read
  that no master made (addresses 0x30, 0x1D and ``NOISE_MANUAL``), which changes no
  register, so the runs pass and the reads are only printed.
- An acknowledge inside ``rst_n`` on C is caught by the cycle-exact protocol check on
  ``cfg_clk``, not by the sweeps' outcome checks.
- Only the wait for the histogram clear is swept over every cycle for a ``HIST_DATA`` read.
  The wait for a frame's scan is cut once, at a random offset.
- That a transfer is performed once is seen through its single acknowledge and the register
  values. A read performed twice cannot be seen at the ports.
- The access check gives three clk edges of grace after a master's transfer, so an access
  that no master made inside them is not seen.
- The gate-level and scan runs start from the testbench's clean power-up, not from a random
  start.
