Hand-off views by corner
========================

The chip times and places the block from its views, so we checked the views against
the routed layout of all seven levels and fixed what the checks found. Release 1.5's
``make views`` copied the flow's one SPEF to every corner and wrote one Liberty model a
corner, without OCV, from the flow's constraints with the modes free. Nothing compared
either with the layout. No layout changed here: every level's netlist and routed DEF are
those of release 1.5's rebuild.

Two checks were written first. ``make check-liberty`` times every port around the model
and around the flat routed netlist in the same chip-side constraints
(``constraints/tnr_context.sdc``), at each corner and in both modes, and fails on a
missing arc or on a model optimistic by more than 10 ps. ``make check-lef`` compares
the abstract with the routed DEF and the GDS. Each fails on its two planted faults
(``make check-liberty-removed-arc``, ``check-liberty-optimistic-arc``,
``check-lef-moved-pin``, ``check-lef-cut-obstruction``). The integration notes, section
Hand-off views, derive the tolerance and give the chip's side.

Parasitics
----------

The flow's SPEF had each via at a tenth of its resistance. The platform's RC settings set
Via1 to Via4 to 2 ohm where the technology LEF gives 20 (TopVia1 0.4 against 4, TopVia2
0.22 against 2.2), and the extraction takes the database's value. The views now run their
own extraction with the flow's rules after setting each cut layer to the LEF's value.

.. list-table::
   :header-rows: 1

   * - Nominal extraction of C's layout
     - Capacitance
     - Resistance summed over the nets
   * - release 1.5's SPEF (the flow's)
     - 273.7 pF
     - 1.28 Mohm
   * - views' ``tnr_typ.spef``
     - 273.7 pF
     - 5.05 Mohm
   * - sign-off's own nominal extraction
     - 266.6 pF
     - 5.07 Mohm

The kit's minimum, nominal and maximum rules on A's layout gave 593, 670 and 748 pF and
1.14, 1.28 and 1.43 Mohm, 11.5% either side of nominal in both, but 2.5 times the flow's
capacitance, so only their spread is used. The slow and fast SPEFs are the nominal file
with ``*R_UNIT`` and ``*C_UNIT`` at 1.115 and 0.885. The power-up rule's clear path
(``make request-clear``) now reads the views' slow SPEF and grew by 0.04 to 0.06 ns
(3.67 to 3.71 ns in A and B, 4.15 to 4.20 ns in the compact derivative).

Models
------

Release 1.5's models, timed in the check against the new SPEFs, were optimistic by up to
284 ps at the slow corner and 83 ps at the fast one. Their clock-to-output arcs carried no
OCV, and a 5% derate by the chip on a check arc (data less clock) is not the flat block's
late data and early clock. With the modes free their reset arcs ran through the test-mode
bypass to every register, 3.4 ns more pessimistic than the functional mode. Three models
were tried in turn, each judged by the check on all seven levels.

1. Models by mode and corner from ``constraints/tnr.sdc`` with its derates. The router's
   model writer puts the derates into the checks and not into the delay arcs, so the chip
   derates the delay arcs like its own cells and leaves checks alone. Outputs then matched
   within 16 ps, the worst the fast grade's ``cfg_clk`` ports, whose clock pin's net
   the model lumps as well. At an input the model lumps the net's whole capacitance at the pin, so the
   chip's driver switches later than it does into the real wire, which is safe for setup
   and optimistic for hold, the more so the longer the wire: ``vid_out_ready`` by 29 ps
   in A at the slow corner.
2. The low end of each input's capacitance range at the near capacitance of the net's pi
   model, on the SPEF without the via fix. Nothing was optimistic by more than 3 ps, but
   hold was up to 192 ps pessimistic, because the near capacitance gives the driver an
   edge far sharper than any real one. The clocks' ranges moved every check by up to 43 ps,
   and with the clocks left at their whole capacitance the fast grade's ``cfg_clk`` ports
   were 11 ps optimistic (its clock pin's net holds 67 fF).
3. The low end at the effective capacitance for the kit's strongest buffer
   (``sg13g2_buf_16``), on every input, clocks included. A session drives each input with
   that buffer into lumped loads and into the extracted net, and the lumped load with
   the same drive delay is the effective capacitance, down to 37% of the whole. A weaker
   driver sees more of the wire, so the range is safe for every driver of the kit.

The third is what the views now hold. Worst difference of model less flat, functional
mode, in ps (positive is optimistic; shift mode gives the same figures):

.. list-table::
   :header-rows: 1

   * - Level
     - release 1.5 (slow / typ / fast)
     - models 1 (slow / typ / fast)
     - now, optimistic (slow / typ / fast)
     - now, pessimistic (slow / typ / fast)
   * - A, B, C
     - +221 / +81 / +69
     - +29 / +21 / +16
     - +1 / +0 / +0
     - -78 / -48 / -33
   * - fast grade
     - +284 / +128 / +83
     - +18 / +14 / +11
     - +1 / +0 / -0
     - -45 / -29 / -18
   * - compact
     - +206 / +77 / +67
     - +20 / +16 / +13
     - +1 / +0 / +0
     - -47 / -30 / -19
   * - low power
     - +196 / +74 / +58
     - +19 / +14 / +11
     - +1 / +0 / +0
     - -48 / -32 / -20
   * - wide search
     - +284 / +94 / +54
     - +25 / +19 / +14
     - +1 / +0 / +0
     - -63 / -41 / -24

Lines from A's ``liberty_check.txt``::

  level  mode   corner  checks  worst optimistic      worst pessimistic       beyond  verdict
  tnr    func   slow    468     +1 ps scan_in[8] max  -78 ps vid_out_ready min  82      PASS
  tnr    func   fast    468     +0 ps vid_out_data[13] max  -33 ps vid_out_ready min  25  PASS
  pessimistic beyond 10 ps: fs_rsp_data[0] min by 23 ps (flat 0.392, model 0.369, at
    u_fill.response_data_q[0]$_DFF_P_/D), early paths take the input's effective 57 of 80 fF
  check-liberty: PASS

The pessimism beyond 10 ps is hold at inputs with long wires and setup where the whole
net is lumped at the pin, each listed in the report with its cause. The worst is
``vid_out_ready``, whose input buffer stands 1.06 mm from its pin in A. Each level has
10 port checks that neither side times (the clocks, ``scan_en``, ``test_mode`` and the
resets' removal). The model of revision C carries ``rst_n``'s arc into the ``cfg_clk``
synchronizer, which the chip-side constraints set false.

Abstracts
---------

The abstracts are unchanged. All seven pass ``make check-lef``. Lines from A's
``lef_check.txt``::

  pins: PASS, 241 DEF pins (239 signal, 2 supply) against 241 LEF pins, 338 DEF pin shapes compared
  obstructions: PASS, uncovered area in um2: Metal1 0.000, Metal2 0.000, Metal3 0.000,
    Metal4 0.000, Metal5 0.000, TopMetal1 0.000; 18348473 drawn shapes compared
  top metal: PASS, TopMetal2: 0 LEF pin shapes, 0 obstructions, 0 GDS shapes
  antenna: PASS, 239 signal pins (166 input, 73 output), partial areas against the DEF nets' wiring
  note: 241 of 241 pins lie wholly inside an obstruction of their own layer
  check-lef: PASS

The planted faults fail as they should: ``cfg_clk`` moved by 0.48 um on Metal4 shows in
the LEF only and in the DEF only, and a 2 um strip cut out of the Metal2 obstruction leaves
195.414 um2 of drawn Metal2 uncovered.

Not checked
-----------

- The check's chip has one instance with ideal clocks at the block's pins and the
  specification's driver (``sg13g2_buf_4``). The chip's own clock tree, and drivers other
  than ``sg13g2_buf_4``, were not timed around the models. The safety of the capacitance
  ranges for other drivers rests on the argument above, not on a run.
- Each abstract's obstructions cover every layer over the whole die, so the obstruction
  check can only find an obstruction that has shrunk. An abstract with exact obstructions
  (12,658 rectangles) also passed but was not adopted, so the abstracts stay equal to
  those that release 1.5 handed over and that ``make compare-lef`` holds.
- Cut layers are not compared, and only rectangles are read (a polygon fails as unread).
- The flow's own reports and ``tnr.spef`` in each ``final/`` folder keep the platform's
  via resistance. The sign-off extracts afresh and is not affected.
