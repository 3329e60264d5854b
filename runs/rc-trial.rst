Via resistance trial of revision A
==================================

The flow's estimates and its final extraction take the platform's RC settings, which give
Via1 to Via4 2 ohm where the technology LEF gives 20 (TopVia1 0.4 against 4, TopVia2 0.22
against 2.2). We built revision A once more from its floorplan with the LEF's values in
every stage and nothing else changed, to see what closure and the layout gain. The trial
is not released, and A stays route 6.

The trial's settings are ``flow/config_rc_trial.mk``, which takes A's and sets
``LAYER_PARASITICS_FILE`` to ``flow/scripts/layer_rc.tcl``. That file sources the
platform's RC settings and then sets each cut layer whose value differs to the LEF's, so
the estimates of placement, clock tree and repair, and the final extraction, see 20 ohm
vias. Detailed placement sources the platform's file once more for its own report and uses
no parasitics itself. The trial started from A's synthesized netlist, byte-equal to
release 1.6's, with the same seed and eight threads.

The run was made on the working tree of commit ddb873f with the trial's files as later
committed in 7ebff37, by ``make rc-trial-gds`` (1 min 24 s), ``make rc-trial-signoff-run``
(25 min) and ``make rc-trial-correlation``. Its database carries the LEF's values on
every cut layer (Cont 22, Via1 to Via4 20, TopVia1 4.0, TopVia2 2.2 ohm).

Sign-off
--------

The whole sign-off run passed 30 checks. Its record check failed only because
``runs/signoff.csv`` has no row for the trial, which is never recorded::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for tnr_rc_trial: run once with --record, and commit it
  figures: ... wire_length_um=1.9813e+06 power_mw=62.429 period_ns=7 setup_slack_ns=0.76659 hold_slack_ns=0.002339 ...
  SIGNOFF FAIL tnr_rc_trial (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Against route 6
---------------

Route 6's figures are those of release 1.6's rebuild, whose layout is route 6's. The
correlation rows come from ``make correlation`` on that rebuild's data and from
``make rc-trial-correlation``. Differences are the flow's slack less the sign-off's, so a
positive one is optimistic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 6
     - Trial
   * - sign-off setup slack, slow, func (ns)
     - +0.799
     - +0.767
   * - sign-off hold slack, fast (ns)
     - +0.023
     - +0.002
   * - sign-off hold slack, slow (ns)
     - +0.137
     - +0.154
   * - flow's SPEF, worst setup (ns, against the sign-off)
     - +1.079 (+280 ps)
     - +0.781 (+15 ps)
   * - flow's SPEF, worst setup in shift mode
     - +1.079 (+280 ps)
     - +1.001 (+234 ps)
   * - flow's SPEF, worst hold at fast
     - +0.037 (+13.5 ps)
     - -0.005 (-7.8 ps)
   * - flow's SPEF, mean and most optimistic setup endpoint (ps)
     - +46, +378
     - +41, +352
   * - endpoints more than 20 ps off, flow's SPEF, setup func
     - 7,312 of 12,750
     - 6,184 of 12,750
   * - views' SPEF, worst setup (against the sign-off)
     - +0.751 (-48 ps)
     - +0.720 (-47 ps)
   * - setup repair after the tree, buffers and resized cells
     - 411, 2,877
     - 0, 1,581
   * - repair at global route, buffers in nets
     - 126
     - 221
   * - hold buffers, after the tree and at global route
     - 522 + 107 = 629
     - 509 + 193 = 702
   * - placed instances, cell area
     - 27,332, 520,450 um2
     - 27,587, 526,579 um2
   * - wire length at sign-off, vias
     - 1,955,349 um, 209,656
     - 1,981,316 um, 207,310
   * - global route overflow, DRC markers
     - 0, 0
     - 0, 0
   * - power at the workload
     - 62.28 mW
     - 62.43 mW

The flow's worst setup slack in func mode now lies close to the sign-off's, but only
because another path became the worst. The trial's worst endpoint is an input port path
(``u_input.head_flags_q[1]``, flow 0.781 against sign-off 0.772). The register read data,
which the sign-off ranks first, still read 0.23 to 0.35 ns optimistic with the flow's
SPEF, and in shift mode the flow's worst is 234 ps optimistic. Over all endpoints the mean
optimism fell from 46 to 41 ps.

The correlation on release 1.6's layouts shows why (record Flow and sign-off correlation).
Most of the flow's optimism comes from the capacitance of the slow corner. The flow times
its own SPEF at the nominal capacitance, and the sign-off at 12% more. On A's worst path
that alone takes 0.32 ns. The vias move an endpoint by 6 ps on average and by at most
about 0.1 ns, in either direction.

The trial paid for its higher via resistance with 73 more hold buffers, 95 more buffers
in the repair at global route, 1.2% more cell area and 1.3% more wire. Its fast-corner
hold margin fell from 23 to 2 ps, at the frame-store response inputs
(``fs_rsp_data[14]`` into ``u_fill.response_data_q[14]``), where the flow's own SPEF
reads -5 ps. Only one trial was run, so these differences mix the via setting with the
placement that it led to.

Result
------

The plan's section Parasitic estimates takes the LEF's via resistance for a later layout
of this block, and states that it does not by itself correct the flow's view of the slow
corner. The released levels keep the platform's setting, and each level's configuration
says so.

Not run: a trial with the slow corner's capacitance in the estimates, and a second seed
of this trial.
