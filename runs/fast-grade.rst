Fast grade, routes 1 to 3
=========================

The fast grade is revision B's RTL synthesized and laid out afresh at 6.0 ns in A's
outline. Synthesis of the patched RTL at 6.0 ns gave 19,675 cells (the sign-off's count),
and its own estimate missed only the memory reads, by 0.009 ns with balanced clocks. The
floorplan took A's core height and street (FLW-0915: 1,047.06 and 393.12 um), and the
macros, pins and grid came out where they are in A.

Route 1: placement as in A
--------------------------

Commit 922ee7e placed the grade with A's settings. Placed timing at the slow corner in
func mode (``make fast-timing-placed``, ideal clocks) missed by 0.472 ns on a single
endpoint::

  u_blend.out_valid_q/Q (sdfrbpq_1)            0.374
  rebuffer5390/X (buf_1, 0.176 pF, slew 0.90)  1.120
  u_regs._2768_/Y (nor3_1, slew 1.44)          2.811
  ...
  u_regs.read_data_q[1]/D                      5.908   required 5.436   slack -0.472

The blend's output register sits at the east pins (x = 2,300 um) and the register read
multiplexer at the centre of the south edge (x = 1,333 um). Placement's repair of the
design rules left the 1 mm wire on a buf_1, because its slew stayed within the kit's
limit. The next endpoints were the memory reads straight from the macro pins (-0.101 ns
on 160 bank read registers, -0.085 ns on 80 prefetch read registers), which only the
clock tree's early macro clock can close.

The rest of the flow reached GDS in 2 minutes, and the whole sign-off run on it ended in
SIGNOFF PASS: setup +0.259 ns (the blend's luma product), hold +0.042 ns at the fast
corner (a frame-store data input), 71.7 mW, 0 DRC markers, LVS clean. Its record was not
kept, because the placement missed the placed-timing target of -0.3 ns (5% of the period).

Route 2: setup repair after placement
-------------------------------------

A setup repair on placement parasitics after detailed placement (``place_repair.tcl``)
took placed timing to -0.085 ns, with only the memory reads left, and inserted 530
buffers. The floorplan and scan check then failed::

  MISS: scan chain 1 ends at 0 branches after 510 flops
  MISS: 447 scan flops are on no chain, such as spare_35_flop
  MISS: 4831 scan enables are not reached from scan_en by buffers, such as spare_0_flop

The flow times the scan enable and the chain links against the functional period, and
repair had rebuilt the enable tree and some links with inverter pairs (``rebuffer10301``
to ``rebuffer10335``, sg13g2_inv_1 to inv_8). The netlist still shifted correctly, but the
chains are specified as links through buffers. The run was stopped after the flow's GDS
and its sign-off run was ended.

Route 3: scan nets held during that repair
------------------------------------------

Commit 9304c1e holds the 5,642 nets of the chain links and the enable tree during the
placement repair and frees them again for the repair after the tree. Placed timing is
-0.085 ns (the prefetch reads, ideal clocks), 218 buffers were inserted, and the
floorplan and scan check passes (utilization 55.0%, spares 3.42% of 25,636 instances,
nearest cluster 95.0 um away). The tree put the macros' clock pins ahead of their read
registers, and its repair inserted 559 hold buffers. The whole sign-off run with
``--record`` ended in SIGNOFF PASS, 30 checks passed::

  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  faults       1 of 1 items passed
  figures: power_mw=72.525 period_ns=6 setup_slack_ns=0.12038 hold_slack_ns=0.063406
  SIGNOFF PASS tnr_fast: 30 passed; not applicable: frozen, rebuilt, levels, record

The routed layout of route 3, drawn by ``make fast-routed-picture
ROUTED_PICTURE=doc/images/tnr_fast_routed.png``, has A's macro rows, pins and grid:

.. image:: ../doc/images/tnr_fast_routed.png

Paths by class
--------------

Worst setup slack at the slow corner in func mode by class (``make timing-classes`` on
the layout and parasitics of each sign-off run). A's column is the clean rebuild of
commit 33779f6 (route 6's layout) at 7.0 ns. The next one estimates A's paths at
6.0 ns: that figure less the 1.0 ns of the shorter period, with the budgets' own change
added back at the ports (0.45 ns on inputs, 0.5 ns on outputs). The last one is the fast
grade's route 3 at 6.0 ns.

.. list-table::
   :header-rows: 1

   * - Class (endpoint)
     - A at 7.0 ns
     - A's paths at 6.0 ns
     - Fast grade
     - What closed it
   * - blend luma product (``luma_product_q``)
     - +1.087
     - +0.087
     - +0.398
     - synthesis and repair at 6.0 ns
   * - noise block sum (``block_sum_q``)
     - +1.097
     - +0.097
     - +0.749
     - synthesis and repair at 6.0 ns
   * - curve lookup into the luma factor (``luma_factor_q``)
     - +1.147
     - +0.147
     - +0.245
     - synthesis and repair at 6.0 ns
   * - window bank read (``bank_read_data``)
     - +1.182
     - +0.182
     - +0.308
     - macro clock pins 0.31 ns ahead of the read registers
   * - prefetch read (``beat_q``)
     - +1.362
     - +0.362
     - +0.477
     - the same
   * - register crossing, held address to read data
     - +0.799
     - -0.201
     - +0.120
     - repair against the 6.0 ns bound
   * - macro inputs (address, write data, enables)
     - +3.727
     - +2.727
     - +1.875
     - none needed; they pay for the early macro clock
   * - link and frame-store inputs
     - +1.256
     - +0.706
     - +0.648
     - port registers at the pins, as in A
   * - link and frame-store outputs
     - +2.084
     - +1.584
     - +1.618
     - the same

The bank read's clock pin is reached at 1.03 ns (late derate) and its read register at
1.34 ns (early derate), with 0.08 ns of common-path credit. With the two branches
balanced the read would miss by about 0.1 ns, as the placed timing shows.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1
     - Route 3
   * - placed timing, slow, func (ns)
     - -0.472
     - -0.085
   * - setup slack, slow, func and shift (ns)
     - +0.259, +0.489
     - +0.120, +0.120
   * - hold slack, fast and slow (ns)
     - +0.042, +0.092
     - +0.063, +0.131
   * - placed cells, cell area (um2)
     - 27,434, 520,833
     - 27,303, 521,003
   * - power at the workload (mW)
     - 71.7
     - 72.5
   * - clock latency, clock skew, port skew (ns)
     - 1.41, 0.24, 0.15
     - 1.46, 0.26, 0.16
   * - static drop
     - 0.07%
     - 0.08%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Route 3's worst setup path is now the register crossing (+0.120 ns, 2% of the period),
where route 1 had +0.489 ns. The placement repair changed the placement of the register
file's read multiplexer, and the run was not repeated to win that margin back.

Not checked or not proved: the deck's density rules (the sign-off's note "density was not
checked"); 415 of 17,051 compare points of the rtl check rest on 20,000 random cycles
rather than a proof; the mutant run keeps the known survivor 17, the inverted gate clock
of one curve entry.
