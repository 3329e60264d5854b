Revision A to GDS and its first sign-off
========================================

Three routes of revision A, all from the netlist of commit 1188dfc with the clock tree
chosen in `clock tree trials <clock-tree-trials.rst>`_. Each went through the tree, timing
repair at both corners with 0.1 ns of hold margin, global and detailed routing on Metal2 to
Metal5, fill cells and the GDS merge. Global routing ended with no overflow every time, at
about 19% of the routing capacity in use. The second and third were signed off in full.

Macro gaps
----------

The two halves of a window bank sit side by side. The floorplan snapped each to the site
grid alone, which left them 0.37 um apart on the west and 0.05 um apart on the east. The
router could not clear the east gaps: 8 spacing markers stayed on Metal1 to Metal4 along
the 137 um of both east pairs, between the macros' own obstructions.

In the second route the east halves stood one site further apart (0.53 um), and the router
finished clean. Sign-off's DRC then found the real limit. The memories' n-wells reach their
cell edges, and the kit wants a p-well strip between the wells of two macros::

  fail rule/NBL.c: 16 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different
    net) is 3.2 um' at (753.41, 668.54) in tnr, (753.41, 107.25) in tnr, (1713.82, 107.25)
    in tnr and 13 more
  fail rule/NBL.d: 16 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different
    net) is 2.2 um' at (1713.82, 668.54) in tnr, ...
  fail rule/NW.b1: 8 of '5.1.NW.b1 : Min. PWell width between NWell regions (different
    net) is 1.8 um' at (1713.82, 722.65) in tnr, ...

Every marker lies in one of the four gaps. The floorplan now keeps a macro gap of 3.36 um
(FLOORPLAN_MACRO_GAP), which snaps to 3.73 um on the west and 3.41 um on the east, and the
core grows by the two gaps so that the centre channel keeps its 120 um. The die is 6.7 um
wider and, since the starting utilization sets the height, one row lower (2,474.4 x
1,069.7 um).

Supply straps
-------------

The first route read 2.18% of static drop on VDD in the flow's own estimate at the slow
corner, over the 2% limit. The worst cells sat in the blend's multipliers, 38 um from the
nearest VDD strap, so the drop was along the Metal1 rails between the TopMetal1 straps and
not in the straps. We moved the straps from a 75.6 um to a 50.4 um pitch, which shortens
each rail span by a third. The same estimate then read 1.04% (VDD) and 1.05% (VSS), and
1.00% and 1.07% in the third route. Sign-off could not measure the drop, because its
workload does not pass yet.

Scan input buffers
------------------

Ports are buffered at global placement, while the scan inputs are still unread, so six of
the nine scan inputs reached their first flop without a buffer::

  fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0],
    scan_in[1], scan_in[3], scan_in[4], scan_in[6] and 1 more

The stitching script now puts a buffer on each scan input after it connects the chains,
and the check passes.

Results
-------

========================  ==============  ===============  ==============
Figure                    Route 1         Route 2          Route 3
========================  ==============  ===============  ==============
Bank half gaps (um)       0.37 and 0.05   0.37 and 0.53    3.73 and 3.41
Strap pitch (um)          75.6            50.4             50.4
Router markers            8               0                0
Sign-off DRC markers      not run         40               0
Flow's VDD drop           2.18%           1.04%            1.00%
Setup, func slow (ns)     not read        +0.558           +0.919
Setup, shift slow (ns)    not read        +0.558           +0.964
Hold, fast (ns)           not read        +0.009           +0.049
Cell area (um2)           not read        523,242          525,265
Placed cells              not read        27,657           27,722
========================  ==============  ===============  ==============

Setup and hold slack are sign-off's, with extracted parasitics and 5% derates; TNS is zero
in every mode and corner. The register-port crossing bound, which missed by 0.196 ns at
placement, is met by 0.96 ns after repair sized the read multiplexer. In route 3 the
worst setup path runs from u_regs.hist_read_request through the read multiplexer into
u_regs.read_data_q[6] (+0.919 ns), and the worst hold path from reg_addr[2] into
u_regs.cfg_address_q[2] (+0.049 ns at the fast corner).

The clock tree of route 3 has a latency of 1.51 ns at the slow corner and 0.66 ns at the
fast one. Register leaves arrive between 1.38 and 1.57 ns at the slow corner, and the memory
clock pins between 0.76 and 1.04 ns, 0.44 to 0.73 ns ahead of the register mean. Sign-off
reads 0.20 ns of clock skew, 0.08 ns of skew at the port registers and 61 ps of clock slew.

The whole flow, from the netlist to GDS, takes about 70 seconds on 8 threads, and a second
run from the same files gave the same DEF and netlist.

Sign-off of route 3
-------------------

The full run (both modes, every group) took 24 minutes and ended::

  PASS  slack        39 of 39 items passed, 80 s
  PASS  electrical   19 of 19 items passed, 74 s
  PASS  lvs          12 of 12 items passed, 381 s
  PASS  drc          3 of 3 items passed, 1452 s
  OPEN  rtl          5 of 6 items passed, 410 s
          fail registers: 9 of 4693 registers' next states differ from the RTL:
          u_fill.queue_short_q[0], u_fill.queue_short_q[1], u_fill.queue_short_q[2],
          u_fill.queue_short_q[3], u_fill.queue_short_q[4] and 4 more
  SIGNOFF OPEN tnr (not signed off): 21 passed; open: bench, coverage, mutants, gatesim,
  rtl, power, ir, goals, record; not applicable: frozen, rebuilt, levels, faults

Every layout and timing group passes. The open items are the testbench, which fails 5 of
its 6 runs, and what rests on it (coverage, mutants, gate simulation, power, drop, the
throughput goal and the run record), and the rtl check. The final netlist is proved equal to
the synthesized one, so the nine registers of the fill unit that the rtl check finds
different come from synthesis or from the check's reading of the RTL, not from the layout.

Not checked: density (sign-off leaves it out, and no metal fill is drawn), the insides of
the twelve memories (the kit's black boxes), the kit's stricter antenna deck of the closing
notes, and crosstalk.
