.. Written by scripts/power_table.py from a sign-off run's power and activity files.

By group

=============  =========  ===========  ============  ==========  ========  =======
group          instances  internal mW  switching mW  leakage uW  total mW  share %
=============  =========  ===========  ============  ==========  ========  =======
memories       12         25.38        0.03          1.5         25.41     40.8
registers      4830       21.38        1.21          3.4         22.59     36.3
clock network  1021       5.19         5.25          0.5         10.45     16.8
combinational  79382      1.23         2.59          2.5         3.83      6.1
total          85245      53.19        9.08          7.9         62.28     100.0
=============  =========  ===========  ============  ==========  ========  =======

By unit

=================  =========  ===========  ============  ========  ================  ========
unit               instances  memories mW  registers mW  clock mW  combinational mW  total mW
=================  =========  ===========  ============  ========  ================  ========
input              1203       0.00         1.60          0.00      0.15              1.74
address generator  676        0.00         1.35          0.00      0.04              1.39
window cache       1817       21.96        1.09          0.00      0.00              23.05
interpolator       3725       0.00         3.33          0.00      1.04              4.37
match              1497       0.00         5.47          0.02      0.27              5.76
blend              6451       0.00         3.97          0.42      0.69              5.08
noise estimator    1440       0.19         1.64          0.00      0.07              1.90
fill               1777       3.26         2.75          0.00      0.03              6.04
register file      2032       0.00         0.51          0.00      0.00              0.51
clock tree         825        0.00         0.00          10.01     0.00              10.01
spares             878        0.00         0.88          0.00      0.01              0.89
top level          62924      0.00         0.02          0.00      1.52              1.54
=================  =========  ===========  ============  ========  ================  ========

By macro

=============================  =========  ========  ======  =======  ==================
macro                          type       total mW  read %  write %  new read address %
=============================  =========  ========  ======  =======  ==================
u_fill.u_prefetch_hi.u_macro   2P_256x16  0.67      35.6    35.7     35.6 to 71.0
u_fill.u_prefetch_lo.u_macro   2P_256x32  1.30      35.6    35.7     35.6 to 71.0
u_fill.u_prefetch_mid.u_macro  2P_256x32  1.30      35.6    35.7     35.6 to 71.0
u_noise.u_histogram.u_macro    1P_256x32  0.19      3.9     2.0      5.1 to 37.8
u_wcache.u_bank00_hi.u_macro   2P_256x16  1.93      94.7    17.8     23.7 to 55.3
u_wcache.u_bank00_lo.u_macro   2P_256x32  3.56      94.7    17.8     23.7 to 55.3
u_wcache.u_bank01_hi.u_macro   2P_256x16  1.93      94.7    17.8     23.6 to 68.8
u_wcache.u_bank01_lo.u_macro   2P_256x32  3.57      94.7    17.8     23.6 to 68.8
u_wcache.u_bank10_hi.u_macro   2P_256x16  1.93      94.7    17.8     23.7 to 55.4
u_wcache.u_bank10_lo.u_macro   2P_256x32  3.57      94.7    17.8     23.7 to 55.4
u_wcache.u_bank11_hi.u_macro   2P_256x16  1.93      94.7    17.8     23.6 to 68.8
u_wcache.u_bank11_lo.u_macro   2P_256x32  3.57      94.7    17.8     23.6 to 68.8
=============================  =========  ========  ======  =======  ==================

Total 62.28 mW over 85245 instances, clk at 142.9 MHz.
