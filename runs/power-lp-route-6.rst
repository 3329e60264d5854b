.. Written by scripts/power_table.py from a sign-off run's power and activity files.

By group

=============  =========  ===========  ============  ==========  ========  =======
group          instances  internal mW  switching mW  leakage uW  total mW  share %
=============  =========  ===========  ============  ==========  ========  =======
memories       12         6.86         0.03          1.5         6.89      15.7
registers      4839       21.50        1.38          3.4         22.89     52.2
clock network  1092       4.89         5.19          0.5         10.08     23.0
combinational  80441      1.40         2.57          2.7         3.97      9.1
total          86384      34.66        9.17          8.0         43.83     100.0
=============  =========  ===========  ============  ==========  ========  =======

By unit

=================  =========  ===========  ============  ========  ================  ========
unit               instances  memories mW  registers mW  clock mW  combinational mW  total mW
=================  =========  ===========  ============  ========  ================  ========
input              1215       0.00         1.61          0.00      0.16              1.77
address generator  905        0.00         1.49          0.00      0.08              1.57
window cache       1815       3.44         1.10          0.00      0.00              4.54
interpolator       3741       0.00         3.32          0.00      1.03              4.35
match              1483       0.00         5.50          0.02      0.26              5.78
blend              6537       0.00         4.06          0.41      0.71              5.19
noise estimator    1429       0.19         1.64          0.00      0.08              1.90
fill               1777       3.26         2.77          0.00      0.03              6.06
register file      2064       0.00         0.51          0.00      0.00              0.51
clock tree         896        0.00         0.00          9.65      0.00              9.65
spares             878        0.00         0.88          0.00      0.00              0.88
top level          63644      0.00         0.02          0.00      1.63              1.64
=================  =========  ===========  ============  ========  ================  ========

By macro

=============================  =========  ========  ======  =======  ==================
macro                          type       total mW  read %  write %  new read address %
=============================  =========  ========  ======  =======  ==================
u_fill.u_prefetch_hi.u_macro   2P_256x16  0.67      35.6    35.7     35.6 to 71.0
u_fill.u_prefetch_lo.u_macro   2P_256x32  1.30      35.6    35.7     35.6 to 71.0
u_fill.u_prefetch_mid.u_macro  2P_256x32  1.30      35.6    35.7     35.6 to 71.0
u_noise.u_histogram.u_macro    1P_256x32  0.19      3.9     2.0      5.1 to 37.8
u_wcache.u_bank00_hi.u_macro   2P_256x16  0.29      29.7    17.8     23.7 to 55.3
u_wcache.u_bank00_lo.u_macro   2P_256x32  0.57      29.7    17.8     23.7 to 55.3
u_wcache.u_bank01_hi.u_macro   2P_256x16  0.29      29.5    17.8     23.6 to 68.8
u_wcache.u_bank01_lo.u_macro   2P_256x32  0.56      29.5    17.8     23.6 to 68.8
u_wcache.u_bank10_hi.u_macro   2P_256x16  0.29      29.7    17.8     23.7 to 55.4
u_wcache.u_bank10_lo.u_macro   2P_256x32  0.57      29.7    17.8     23.7 to 55.4
u_wcache.u_bank11_hi.u_macro   2P_256x16  0.29      29.5    17.8     23.6 to 68.8
u_wcache.u_bank11_lo.u_macro   2P_256x32  0.57      29.5    17.8     23.6 to 68.8
=============================  =========  ========  ======  =======  ==================

Total 43.83 mW over 86384 instances, clk at 142.9 MHz.
