Curve depth 64, first synthesis
===============================

The first synthesis of the complete RTL (commit 3c846f6, curve depth 64) gave 17,755 cells,
of which 4,153 are registers and 12 are macros, against the plan's estimate of about
30,000. Cells by unit, from the synthesis report:

======== ===== ========= ====== =====
Unit     Logic Registers Macros Total
======== ===== ========= ====== =====
top        245         4      0   249
u_agen     469       219      0   688
u_blend   4267      1529      0  5796
u_fill     804       411      3  1218
u_input   1046       225      0  1271
u_interp  3381       518      0  3899
u_match    722       688      0  1410
u_noise   1067       278      1  1346
u_regs    1339       121      0  1460
u_wcache   250       160      8   418
======== ===== ========= ====== =====

The curves are the part that moves size most, so the curve depth was raised to the
deepest that the requirements accept (see the run at depth 96). The placement of this
netlist through detailed placement gave a worst slack of +0.41 ns in the flow's own mode,
in which scan_en and test_mode are left free.
