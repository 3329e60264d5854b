Curve depth 96 and nine scan chains
===================================

At a curve depth of 96 (commit cd03c90) synthesis gives 19,661 cells and 4,695 registers.
The blend grows from 5,796 to 7,053 cells and the register port from 1,460 to 2,007 (the
curve read multiplexer). The design stays short of the planned 30,000 cells, because 96 is
the deepest curve that the requirements accept and nothing is added to reach a size.

The first placement at this depth put 683 flops on each of seven clk chains, against about
600 a chain, and the floorplan check failed on all seven::

  MISS: scan chain 0 holds 683 flops (at most 630)
  ...
  check_floorplan: 7 misses

With nine chains (eight for clk, one for the 48 cfg_clk flops) every clk chain holds 597 or
598 flops and the check passes.

Func-mode timing of the placed layout at the slow corner (``make timing-placed``, commit
1188dfc), placement wire estimates, ideal clocks::

  max_delay/setup group clk
  u_blend.luma_product_q[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.449    5.779    0.670 (MET)
  ...
  Startpoint: u_regs.cfg_address_q[0]$_DFFE_PP_
  Endpoint: u_regs.read_data_q[2]$_DFFE_PP_
                  -0.196   slack (VIOLATED)

The clk paths have 0.67 ns to spare. The one miss is the register-port crossing, bounded by
one clk period: from the held address through the register read multiplexer, which now
includes the 96-entry curve read, to the held read data. It is within the -0.35 ns that
placement may leave; timing repair after the clock tree is expected to size its weak
gates (an a22oi_1 and an o21ai_1 take 0.8 and 0.9 ns on it).

======================= ========= ==========
Figure                  Depth 64  Depth 96
======================= ========= ==========
Synthesized cells       17,755    19,661
Registers               4,153     4,695
Placed instances        23,388    25,861
Flow-mode WNS (ns)      +0.41     -0.20
======================= ========= ==========
