Flow and sign-off correlation
=============================

Closure read the flow's timing, and the sign-off judges its own, so we measured how far
apart the two are on the seven released layouts. No layout changed. ``make correlation``
times each level's final database in the router's timer with the sign-off's libraries,
modes, corners, 5% OCV and uncertainties, setup at the slow corner and hold at the fast
one, in func and shift mode. It does so three times: with the flow's own final extraction
(``final/tnr.spef``, what closure saw), with the views' SPEF of the corner, and with the
parasitics that the level's whole sign-off run extracted. Each is compared with the
sign-off run's report, with the record (``runs/signoff.csv``) and, endpoint by endpoint,
with the run's slack table.

The figures below come from the clean rebuild of release 1.7 (a fresh clone of commit
7ebff37), where ``make signoff`` ran the correlation after the seven sign-off runs, in
53 seconds. On copies of release 1.6's rebuild it gave the same report for every level. A difference is the
timing's slack less the sign-off's, in ps, so a positive one is optimistic.

The summary (``build/correlation/summary.txt``) gives each level's worst setup and hold
slack in its record and each source's difference from it. The ends columns count the
endpoints more than 20 ps off in both modes together::

  Level          grade  setup record    flow  views  signoff  flow ends  views ends  signoff ends  hold record   flow  views  signoff  flow ends  views ends  signoff ends
  -----------  -------  ------------  ------  -----  -------  ---------  ----------  ------------  -----------  -----  -----  -------  ---------  ----------  ------------
  tnr                -         0.799  +280.2  -47.6     -0.4      14638        7511           110        0.023  +13.5   +0.6     +0.1       3244         110           114
  tnr_b              -         0.184  +336.6  -34.5     -1.1      14668        7475           110        0.023  +13.5   +0.6     +0.1       3263         108           114
  tnr_c              -         0.184  +336.6  -34.5     -1.1      14668        7698           110        0.023  +13.5   +0.6     +0.1       3263         108           114
  tnr_fast        fast         0.120  +169.0   -9.2     +0.3      14398        8544           110        0.063   -7.5   +4.2     -1.0       2315         134           108
  tnr_compact  compact         0.655  +352.3  -23.1     -0.3      14844        7277           116        0.055   +5.1   +3.3     -1.0       4370         112           116
  tnr_lp            lp         0.373  +311.6  -27.4     -0.4      14381        8672           110        0.040  +31.2   +0.6     -0.1       4512         124           114
  tnr_wide        wide         0.418   -52.2  -91.4     -0.6      14762        9386           110        0.071  -12.1   -8.2    -10.3       2058         154           122

Since release 1.8 the fast grade is route 5, laid out with each corner's RC, and the
correlation reads its corner SPEFs as the flow's. Its row then reads the flow +1.5 ps at
the worst setup and +0.3 ps at the worst fast hold (run record Fast grade, routes 4 and
5). The figures below are route 3's, which release 1.7 shipped.

Causes
------

We split each difference into steps and timed every step in the router on each level,
func mode: the flow's SPEF, then the same rules with the LEF's via resistance (the views'
nominal extraction), then that file with the sign-off's corner scaling of capacitance, then
the sign-off's own SPEF, and last the sign-off's own report. Both extractions use the same
rules file, so the rules themselves are no cause. Both timers apply the same 5% derates
from the constraints, so the derates are no cause either.

.. list-table::
   :header-rows: 1

   * - Cause
     - Where
     - Size
   * - The slow corner's capacitance. The flow times its SPEF at nominal capacitance, and
       the sign-off at 1.12 times it (0.88 at the fast corner).
     - flow
     - setup -55 ps per endpoint on average, down to -345 to -398 ps at each level's
       worst, most of the flow's optimism; at fast, hold down to -43 ps at memory inputs
   * - Via resistance, 2 ohm in the flow against the LEF's 20
     - flow
     - -6 ps on average, -97 to +89 ps; where it makes the capture clock later, slack rises
   * - The extractor. The router's extraction of the views gives 2.6% more capacitance
       than the sign-off's with the same rules and vias (305.4 against 297.3 pF on A's
       slow corner, a median of 6% a net, most on short nets), with resistance equal
       within 0.4%.
     - views, flow
     - +14 to +17 ps on average, up to +118 ps, the sign-off being the optimistic side;
       9 to 91 ps of pessimism at each level's worst endpoint in the views
   * - The views' corner scaling of resistance (1.115 at slow, 0.885 at fast), which the
       sign-off does not apply
     - views
     - mostly under 20 ps, up to 90 ps either way on 145 endpoints of the wide-search
       derivative
   * - The timer at the output ports. The constraints' budget from the mean clock arrival
       takes another clock pin as its reference in the router than in the sign-off's
       timer (tools/README.rst, section Correlation).
     - all three
     - -36 to -134 ps of setup and -20 to -54 ps of hold at 55 to 58 output ports of each
       level, the router being the pessimistic side
   * - The timer on early paths. The router's delay calculation counts inputs that switch
       together.
     - all three, hold only
     - -20 to -30 ps on 2 to 7 register endpoints of each level; -16 ps at the wide-search
       derivative's worst hold endpoint

Examples from the paths:

- A's worst setup endpoint, ``u_regs.read_data_q[0]``, is a 17-stage path of one-drive
  cells (nand2_1, nor2_1, buf_1, nor4_1) from the ``cfg_clk`` address register. With the
  capacitance of every net raised by 12%, each net's load grows by 5 to 9% and each
  stage's delay by 4 to 8%. The arrival moves from 5.571 to 5.900 ns and the slack from
  1.074 to 0.751 ns, 322 ps.
- In the wide-search derivative the flow's worst endpoint, the window bank read
  ``u_wcache.bank_read_data[15]``, reads 65 ps pessimistic against the sign-off's
  0.431 ns. With the LEF's vias its capture clock arrives at 8.456 ns in place of 8.392
  and its launch clock 22 ps later, 42 ps of slack that the flow's SPEF does not have.
- The views' 91 ps of pessimism in the wide-search derivative is at
  ``u_blend.chroma_product_q[24]``, whose 34 data nets have 117.4 fF in the views'
  extraction against 107.0 fF in the sign-off's, most of the difference on short nets.
- The flow's 31 ps of hold optimism in the low-power derivative is at a memory input
  (``u_bank11_lo`` ``A_DIN[31]``): flow 0.071 ns, the views' nominal 0.086, at 0.88 times
  the capacitance 0.043, sign-off 0.040.
- The output port ``vid_out_data[18]``, on the same SPEF: the router's budget takes the
  clock pin of ``u_blend.g_entry[15].chroma_entry_q[0]`` as the mean arrival, with early
  derate and 78 ps of clock reconvergence credit, and the sign-off's timer that of
  ``u_blend.luma_factor_q[5]``, with late derate. The required time is 4.765 against
  4.836 ns.
- The router's ``report_dcalc`` on ``u_regs._3857_`` takes 15.3 ps off the arc B2 to Y
  for inputs that switch together (32.0 against 46.5 ps in the sign-off's timer).

At each level's worst endpoints the differences beyond 20 ps fall to these causes as
follows. The flow's setup optimism of 169 to 352 ps (A, B, C, the fast grade, the compact
and low-power derivatives, and the shift mode of the fast grade and the wide-search
derivative) is the slow corner's capacitance. The flow's 52 ps of pessimism in the
wide-search derivative's func mode is the via resistance of its clock wires. The views'
pessimism of 23 to 91 ps is the extractor, with the views' resistance scaling on some
of the wide-search derivative's paths. The flow's 31 ps of hold optimism in the
low-power derivative is the fast corner's capacitance. Beyond the worst endpoints, the
55 to 58 output ports and the few hold paths that every source reads more than 20 ps
off, the sign-off's own parasitics included, are the two timer differences.

What follows for the flow is in the plan's section Parasitic estimates and in the run
record Via resistance trial of revision A.

Per level
---------

Revision A (route 6), ``tnr/correlation/correlation.txt``::

  Worst slack                    setup func  setup shift  setup worst  hold func  hold shift  hold worst
  flow                                1.079        1.079        1.079      0.037       0.037       0.037
  views                               0.751        0.752        0.751      0.024       0.024       0.024
  signoff parasitics                  0.799        0.799        0.799      0.023       0.023       0.023
  sign-off report                     0.799        0.799        0.799      0.023       0.023       0.023
  record                                  -            -        0.799          -           -       0.023
  flow - sign-off                    +280.2       +280.2       +280.2      +13.5       +13.5       +13.5
  views - sign-off                    -47.6        -47.6        -47.6       +0.6        +0.6        +0.6
  signoff parasitics - sign-off        -0.4         -0.4         -0.4       +0.1        +0.1        +0.1

Its classes of paths, func mode::

  Class, func mode                  setup flow  setup views  setup signoff  hold flow  hold views  hold signoff
  blend luma product                     1.146        1.033          1.086      0.311       0.307         0.305
  blend chroma product                   1.298        1.193          1.262      0.266       0.274         0.274
  noise block sum                        1.118        1.015          1.097      0.271       0.268         0.266
  curve lookup into luma factor          1.496        1.169          1.146      0.366       0.370         0.366
  window bank read data                  1.158        1.189          1.181      1.495       1.471         1.467
  prefetch read data                     1.343        1.363          1.360      1.484       1.460         1.454
  histogram read data                    1.543        1.575          1.565      1.520       1.517         1.517
  register crossing into read data       1.079        0.751          0.799          -           -             -
  clk paths into read data               2.146        1.868          1.908      0.248       0.247         0.245
  macro inputs                           3.892        3.706          3.727      0.037       0.024         0.023
  link and store outputs                 2.043        2.005          2.013      0.146       0.134         0.129
  link and store inputs                  1.308        1.239          1.259      0.045       0.036         0.033

Its sign-off's 20 worst setup endpoints, slow corner, func mode, with each source's
slack and difference::

  Endpoint                               sign-off   flow  difference  views  difference  signoff parasitics  difference
  u_regs.read_data_q[0]$_DFFE_PP_/D         0.799  1.079      +280.2  0.751       -47.6               0.799        -0.4
  u_regs.read_data_q[4]$_DFFE_PP_/D         0.832  1.125      +292.8  0.807       -24.6               0.832        -0.4
  u_regs.read_data_q[1]$_DFFE_PP_/D         0.909  1.227      +318.3  0.885       -23.9               0.908        -0.9
  u_regs.read_data_q[2]$_DFFE_PP_/D         0.994  1.298      +304.1  0.954       -40.2               0.993        -0.6
  u_regs.read_data_q[5]$_DFFE_PP_/D         1.005  1.305      +299.9  1.000        -5.1               1.005        -0.3
  u_regs.read_data_q[6]$_DFFE_PP_/D         1.042  1.211      +169.5  0.989       -52.4               1.042        -0.1
  u_regs.read_data_q[7]$_DFFE_PP_/D         1.062  1.300      +238.1  1.031       -30.9               1.063        +0.2
  u_regs.read_data_q[3]$_DFFE_PP_/D         1.066  1.337      +271.3  1.029       -36.5               1.066        +0.2
  u_blend.luma_product_q[26]$_DFF_P_/D      1.087  1.146       +59.8  1.033       -53.5               1.086        -0.5
  u_blend.luma_product_q[25]$_DFF_P_/D      1.092  1.152       +60.0  1.039       -52.3               1.091        -0.5
  u_noise.block_sum_q[19]$_DFFE_PP_/D       1.097  1.118       +20.3  1.015       -82.7               1.097        -0.1
  u_blend.luma_factor_q[1]$_DFF_P_/D        1.147  1.496      +349.6  1.169       +22.5               1.146        -1.2
  u_noise.block_sum_q[17]$_DFFE_PP_/D       1.156  1.178       +21.4  1.074       -82.3               1.156        -0.1
  u_noise.block_sum_q[18]$_DFFE_PP_/D       1.170  1.191       +20.7  1.088       -82.2               1.170        -0.1
  u_wcache.bank_read_data[1]$_DFF_P_/D      1.182  1.158       -24.3  1.189        +6.8               1.181        -1.1
  u_wcache.bank_read_data[2]$_DFF_P_/D      1.189  1.165       -24.4  1.197        +7.3               1.189        -0.7
  u_wcache.bank_read_data[5]$_DFF_P_/D      1.217  1.206       -11.3  1.224        +6.6               1.216        -0.8
  u_wcache.bank_read_data[11]$_DFF_P_/D     1.219  1.205       -13.3  1.223        +4.6               1.217        -1.3
  u_wcache.bank_read_data[6]$_DFF_P_/D      1.220  1.208       -11.9  1.227        +7.0               1.220        -0.3
  u_wcache.bank_read_data[17]$_DFF_P_/D     1.221  1.205       -15.4  1.224        +3.6               1.220        -0.2

Revision B, ``tnr_b/correlation/correlation.txt``::

  Worst slack                    setup func  setup shift  setup worst  hold func  hold shift  hold worst
  flow                                0.521        0.521        0.521      0.037       0.037       0.037
  views                               0.150        0.150        0.150      0.024       0.024       0.024
  signoff parasitics                  0.183        0.183        0.183      0.023       0.023       0.023
  sign-off report                     0.184        0.184        0.184      0.023       0.023       0.023
  record                                  -            -        0.184          -           -       0.023
  flow - sign-off                    +336.5       +336.7       +336.6      +13.5       +13.5       +13.5
  views - sign-off                    -34.6        -34.4        -34.5       +0.6        +0.6        +0.6
  signoff parasitics - sign-off        -1.1         -1.1         -1.1       +0.1        +0.1        +0.1

Revision C, ``tnr_c/correlation/correlation.txt``::

  Worst slack                    setup func  setup shift  setup worst  hold func  hold shift  hold worst
  flow                                0.521        0.521        0.521      0.037       0.037       0.037
  views                               0.150        0.150        0.150      0.024       0.024       0.024
  signoff parasitics                  0.183        0.183        0.183      0.023       0.023       0.023
  sign-off report                     0.184        0.184        0.184      0.023       0.023       0.023
  record                                  -            -        0.184          -           -       0.023
  flow - sign-off                    +336.5       +336.7       +336.6      +13.5       +13.5       +13.5
  views - sign-off                    -34.6        -34.4        -34.5       +0.6        +0.6        +0.6
  signoff parasitics - sign-off        -1.1         -1.1         -1.1       +0.1        +0.1        +0.1

Fast grade (route 3), ``tnr_fast/correlation/correlation.txt``::

  Worst slack                    setup func  setup shift  setup worst  hold func  hold shift  hold worst
  flow                                0.289        0.440        0.289      0.056       0.056       0.056
  views                               0.111        0.111        0.111      0.068       0.068       0.068
  signoff parasitics                  0.121        0.121        0.121      0.062       0.062       0.062
  sign-off report                     0.120        0.120        0.120      0.063       0.063       0.063
  record                                  -            -        0.120          -           -       0.063
  flow - sign-off                    +169.0       +319.9       +169.0       -7.5        -7.5        -7.5
  views - sign-off                     -9.2         -9.2         -9.2       +4.2        +4.2        +4.2
  signoff parasitics - sign-off        +0.3         +0.3         +0.3       -1.0        -1.0        -1.0

Compact derivative (route 5), ``tnr_compact/correlation/correlation.txt``::

  Worst slack                    setup func  setup shift  setup worst  hold func  hold shift  hold worst
  flow                                1.007        1.007        1.007      0.060       0.060       0.060
  views                               0.632        0.631        0.631      0.058       0.058       0.058
  signoff parasitics                  0.654        0.654        0.654      0.054       0.054       0.054
  sign-off report                     0.655        0.655        0.655      0.055       0.055       0.055
  record                                  -            -        0.655          -           -       0.055
  flow - sign-off                    +352.4       +352.3       +352.3       +5.1        +5.1        +5.1
  views - sign-off                    -23.1        -23.1        -23.1       +3.3        +3.3        +3.3
  signoff parasitics - sign-off        -0.2         -0.3         -0.3       -1.0        -1.0        -1.0

Low-power derivative (route 6), ``tnr_lp/correlation/correlation.txt``::

  Worst slack                    setup func  setup shift  setup worst  hold func  hold shift  hold worst
  flow                                0.684        0.684        0.684      0.071       0.071       0.071
  views                               0.345        0.345        0.345      0.040       0.040       0.040
  signoff parasitics                  0.372        0.372        0.372      0.040       0.039       0.039
  sign-off report                     0.373        0.373        0.373      0.040       0.040       0.040
  record                                  -            -        0.373          -           -       0.040
  flow - sign-off                    +311.6       +311.6       +311.6      +31.3       +31.2       +31.2
  views - sign-off                    -27.4        -27.4        -27.4       +0.6        +0.6        +0.6
  signoff parasitics - sign-off        -0.4         -0.4         -0.4       -0.1        -0.1        -0.1

Wide-search derivative (route 1), ``tnr_wide/correlation/correlation.txt``::

  Worst slack                    setup func  setup shift  setup worst  hold func  hold shift  hold worst
  flow                                0.366        1.044        0.366      0.059       0.059       0.059
  views                               0.327        0.682        0.327      0.062       0.062       0.062
  signoff parasitics                  0.417        0.725        0.417      0.060       0.060       0.060
  sign-off report                     0.418        0.726        0.418      0.071       0.071       0.071
  record                                  -            -        0.418          -           -       0.071
  flow - sign-off                     -52.2       +318.0        -52.2      -12.1       -12.1       -12.1
  views - sign-off                    -91.4        -44.0        -91.4       -8.2        -8.2        -8.2
  signoff parasitics - sign-off        -0.6         -0.8         -0.6      -10.3       -10.3       -10.3

Checks of the measurement
-------------------------

Two planted faults show the correlation failing, and both run in ``make signoff``:
``make correlation-cut-sta`` (the sign-off run's func slow slack table cut in half) and
``make correlation-record-without-level`` (a record without the level's setup slack).
By hand, a session limited to 1 s, a missing run folder, another level's run, a session
file without one of the 20 worst endpoints and a session file with a bad number each
failed with their own line. ``make timing-classes``, which now reads the same list of
classes, printed the same on all seven levels before and after.

Not covered: the class table shows func mode only (the shift mode's classes are in the
session files), the sign-off's slack table is read only for its slack lines and its last
line, and a record that disagrees with the run's report is noted and not failed.
