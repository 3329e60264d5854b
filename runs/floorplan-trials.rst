Floorplan trials
================

The first placements on the designed floorplan were run at a curve depth of 64 while the
floorplan script was written, with the frame-store pins above the three prefetch macros
of the north row. Timing-driven placement was on in every trial but the second.

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst func slack (ns)
     - Worst path
   * - pins over the north macros
     - -0.24
     - ``fs_req_ready`` to ``u_fill.credits_q[8]``
   * - same, timing-driven placement off
     - -2.11
     -
   * - handshake pins moved to the middle of the north edge
     - -0.29
     - ``fs_req_addr[10]`` around the macro row
   * - channels of about 40 um in the north row, pins over them
     - +0.09
     - SRAM read into its data register
   * - read-data registers held to a strip along each macro's pin edge
     - +0.63
     - ``u_blend.gain_q[1]`` to ``u_blend.luma_product_q[26]``

The memories close Metal1 to Metal4 over their whole area, and none of the three macro
kinds leaves a vertical Metal4 gap. A pin above a macro can therefore reach the logic only
around the row, and the placement wire estimate of ``fs_req_addr[10]`` went about 2 mm
round it. We opened channels between the north-row macros and put the frame-store pins over
them. The SRAM read paths then led the list: the register that takes each read had been
placed wherever its loads pulled it, up to a few hundred um from the macro. The floorplan
now keeps those registers in a four-row strip along each macro's pin edge, which is what
the plan means by read-data registers beside the macros.

Not run in these trials: the clock tree, routing and hold.
