Fast grade, routes 4 and 5
==========================

The correlation of release 1.7 showed that closure read the fast grade's setup 169 ps
optimistic, because the flow's estimates and its final SPEF were nominal while the
sign-off times the slow corner at 1.12 times the capacitance. We gave the flow each
corner's RC (``flow/scripts/corner_rc.tcl``, the plan's section Parasitic estimates) and
laid the grade out again from its floorplan. Route 4 changed nothing else. Route 5 added
two fixes that route 4's paths called for, and it is released as the fast grade. The
synthesized netlist is route 3's, byte for byte.

Route 4: the corner RC alone
----------------------------

Commit 596057a. At placement nothing moved much. Placed timing at the slow corner in func
mode (``timing-placed``, ideal clocks, the platform's nominal RC for both routes) read
-0.082 ns against route 3's -0.085, on the prefetch reads again. The floorplan and scan
check passed with 3.42% spares and the nearest cluster 99.8 um away (route 3: 95.0 um).

At global routing the flow now repaired against the slow corner's capacitance. Its
repair after the tree inserted 521 buffers (route 3: 399) and 519 hold buffers (559). The
global route had no overflow (18.59% usage against 18.55%). Timed with the corner RC, the
worst setup endpoints read::

  u_blend.chroma_product_q[24]/D     +0.168   blend products
  u_fill.beat_q[69]/D                +0.241   prefetch read
  u_regs.read_data_q[2]/D            +0.707   register crossing

Route 3's global route, timed the same way, read -0.255 ns at ``luma_product_q[26]``,
which shows how far its repair had trusted the nominal capacitance.

The whole sign-off run passed every check but the record, which has no row for a route:
setup +0.241 ns in func and +0.600 ns in shift, fast hold +0.034 ns, 72.76 mW. The flow's
own final timing read +0.247 and +0.034 ns. The two limits were these.

Setup ends at the window bank read, where the register takes the macro's output with no
logic between::

  u_wcache.u_bank01_lo.u_macro/B_CLK        0.973   macro clock, late
  u_wcache.u_bank01_lo.u_macro/B_DOUT[29]   6.541   access time 5.567
  u_wcache.bank_read_data[69]/CLK           7.261   register clock, early
  library setup time                        -0.323
  slack                                      0.241

The access time and the register's setup fill the 6.0 ns cycle, and only the 0.29 ns by
which the tree clocks the register after the macro is left. The paths behind the read
registers have far more to spare: at least 2.24 ns behind ``bank_read_data``, 3.14 ns
behind ``beat_q`` and 1.13 ns behind the histogram's ``read_word_q``.

Fast hold ends at a register port input::

  reg_addr[1] (in)                     0.216
  input3120/X (buf_1, 0.102 pF)        0.380
  hold11983 to hold11985 (3 delay cells)  1.098
  u_regs.cfg_address_q[1]/D            1.164   required 1.130, slack +0.034

At global routing the flow had read this end at +0.171 ns, with 0.134 pF on the input
buffer's wire where the extraction finds 0.102 pF, so its repair left it alone. The
histogram's data input ``A_DIN[29]`` fell in the same way from +0.111 to +0.047 ns.

Route 5: late read clock and hold repair after routing
------------------------------------------------------

Commits cc5fd58 and 3392ee2. Two changes, each from a route 4 path:

- After the tree, ``cts.tcl`` puts one buf_4 on each leaf net ahead of the clock pins of
  the registers that take a window bank's or the prefetch buffer's read data straight from
  its pins (``CTS_LATE_READ_MEMORIES``). That is 87 buffers for 240 registers of 11
  macros, each held through the repairs. The histogram's read, at +0.53 ns, keeps its
  clock.
- After detailed routing, ``route_repair.tcl`` extracts, writes the corner SPEFs, repairs
  hold up to 0.07 ns and routes the changed nets again. The final extraction and this one
  take the router's extraction engine that is nearest the sign-off's (tools/README.rst,
  section Corner RC).

Placement is route 4's. At global routing the repair found 16 endpoints below its aim
and rebuilt more (781 buffers, 2,057 resized cells), which ended at +0.233 ns on the
chroma product, with the prefetch read at +0.285 ns and fast hold at +0.100 ns. There was
no overflow (18.63%). The hold repair after routing found 6 endpoints under 0.07 ns,
the worst at +0.047 ns, and ended at +0.105 ns with 217 buffers and 76 resized cells.
It routed 547 nets again, with no antenna violation.

The whole sign-off run passed every check but the record: setup +0.372 ns in func and
+0.767 ns in shift, fast hold +0.105 ns, 73.47 mW. The bank read now reads::

  u_wcache.u_bank01_lo.u_macro/B_CLK        0.964
  u_wcache.u_bank01_lo.u_macro/B_DOUT[29]   6.532
  late_read10902/X (buf_4)                  7.383   +0.141 after the leaf
  u_wcache.bank_read_data[69]/CLK           7.384
  slack                                      0.372

Fast hold now ends at a window bank's enable (``u_bank11_hi`` ``B_MEN``, +0.105 ns), and
the register port's registers at +0.130 ns or more. The release run of the same layout, with
``--record``, is in the record of release 1.8.

A review of the plan found that the step adds a fixed delay to whatever lead the tree
gives (design review, DR-72 and DR-75). ``make fast-read-lead`` now reads each window
bank's and prefetch macro's lead on the database after the tree, with placement wires:
route 5's smallest is 0.393 ns (``u_bank10_hi``), and route 4's tree fails the 0.30 ns
limit at 0.265 ns. ``cts.tcl`` stops if a read bit reaches its register through another
cell, which a buffer put before ``bank_read_data[69]`` in a test session showed. Neither
check changes the layout, and the fast grade rebuilt with them equals route 5 byte for
byte.

Against route 3
---------------

Figures from each route's whole sign-off run, placed timing from ``timing-placed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3
     - Route 4
     - Route 5
   * - placed timing, slow, func (ns)
     - -0.085
     - -0.082
     - -0.082
   * - flow at global routing, setup and hold (ns)
     - +0.258, +0.100 (nominal RC)
     - +0.168, +0.087
     - +0.233, +0.100
   * - setup slack, func and shift (ns)
     - +0.120, +0.120
     - +0.241, +0.600
     - +0.372, +0.767
   * - hold slack, fast and slow (ns)
     - +0.063, +0.131
     - +0.034, +0.180
     - +0.105, +0.325
   * - flow's final timing, setup and fast hold (ns)
     - +0.289, +0.056 (nominal SPEF)
     - +0.247, +0.035
     - +0.374, +0.105
   * - placed cells, cell area (um2)
     - 27,303, 521,003
     - 27,424, 524,050
     - 28,426, 531,773
   * - utilization at sign-off
     - 66.1%
     - 66.3%
     - 66.6%
   * - power at the workload (mW)
     - 72.52
     - 72.76
     - 73.47 (+1.3%)
   * - clock latency, clock skew, port skew (ns)
     - 1.46, 0.26, 0.16
     - 1.38, 0.26, 0.17
     - 1.38, 0.41, 0.17
   * - static drop
     - 0.08%
     - 0.07%
     - 0.07%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean

Route 5's clock skew of 0.41 ns is the late read clock, on purpose. Its port skew stays
within the sign-off's clocks check, which passed.

Correlation
-----------

``make correlation-level`` on each route against its own sign-off run, differences in ps
(a positive one is optimistic):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3 (release 1.7)
     - Route 4
     - Route 5
   * - flow's worst setup, func
     - +169.0
     - +5.7
     - +1.5
   * - flow's worst setup, shift
     - +169.0
     - -44.2
     - +6.8
   * - flow's worst fast hold
     - -7.5
     - +0.2
     - +0.3
   * - mean setup difference per endpoint, func and shift
     - +50.4, +46.0
     - -14.2, -13.5
     - -1.7, -1.5
   * - setup endpoints beyond 20 ps, func
     - 7,200
     - 3,651
     - 1,476

Route 4's final SPEF came from the router's current extraction engine, and route 5's from
the older one that ``tools/extraction.tcl`` selects. Route 5 meets the aims of 30 ps at
the worst endpoints and 15 ps on the mean. Its larger differences have these causes:

- 55 setup and 53 hold endpoints are output ports, and 2 hold endpoints are registers
  (``u_agen.line_q[1]``, ``u_blend.luma_out_q[2]``), which the router reads just as far
  off on the sign-off's own parasitics. These are the two timer differences of the
  correlation record (the output ports' mean-arrival reference, and inputs that switch
  together on early paths), up to -133.5 ps of setup at ``fs_req_addr[6]`` and -56.1 ps
  of hold at ``scan_out[2]``.
- 949 setup endpoints read more than 20 ps pessimistic and 472 optimistic, none of them on
  the sign-off's parasitics. They are the extraction, whose engine reads short nets high
  and long nets a little low (up to -56.7 ps at ``u_match.luma_difference_q[1][7]`` and
  +64.5 ps at the bank input ``u_bank11_lo`` ``A_DIN[6]``). Their sign-off slack is at
  least 0.830 ns, so none of them is near closure.

Not checked
-----------

The deck's density rules were not run, as on every level. The rtl check compares 418 of
17,051 points of route 5 on random cycles only. The mutant run keeps the known survivor,
the inverted gate clock of one curve entry. The late read clock is judged at the slow and
fast corners alone, as the sign-off times them.
