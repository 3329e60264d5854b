===============================================
Temporal noise reducer build and check targets
===============================================

Every step of the block is a make target, and ``make`` with no target runs the landing
checks. ``build/`` is a scratch folder, and it may be a link to a larger disk. Nothing in
it is committed.


Landing checks
==============

CI runs ``make ci`` on every landing, through ``.ci/run``. That script installs any
missing package that the scripts use, stops if a tool of the machine image is missing, and
starts the checks from an empty build folder.

The checks lint the RTL and run the proof of the input's ready between frames and the
held-word proof of the low-power derivative, the sign-off command on the sources (lock,
design, testbench, mutants, coverage) of A and C, the resets run from a random start on A,
B, C and the low-power and wide-search derivatives, C's planted fault, the power-up rule's
order on A and B, and the full-size run on A, B, C and the two derivatives.

They then synthesize and place the block, run the scan-shift and four-state checks on the
placed netlist, prove that netlist equal to the RTL, check the constraints of the placed
layout (``signoff run --early``) and hold the placed design to its floorplan and scan
targets.

Last, they synthesize and place the fast grade and the compact, low-power and wide-search
derivatives, prove each placed netlist equal to its RTL (B's, or for the low-power and
wide-search derivatives B's with its own patch), and run ``signoff run --early`` (on the
placed DEF) and the floorplan and scan check on each.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it builds or checks
   * - ``make synth``
     - netlist in ``build/tnr/synth/``
   * - ``make place``
     - floorplan, scan, spare cells and placement in ``build/tnr/place/``
   * - ``make timing-placed``
     - slow-corner func timing of the placed layout
   * - ``make final``
     - clock tree, routing, GDS in ``build/tnr/final/``
   * - ``make eco``
     - revision B from A's final database in ``build/tnr_b/final/``
   * - ``make compare-layers``
     - B's GDS against A's on every layer below Metal1
   * - ``make eco-c``, ``make compare-layers-c``, ``make revision-c-spares``,
       ``make compare-lef-c``
     - revision C from B's final database in ``build/tnr_c/final/``, its GDS against B's
       and A's below Metal1, its spare use and map, its LEF abstract against B's
   * - ``make random-start-c``, ``make random-start-c-fault``, ``make random-start-rule``
     - C's random start with seed 42, the same on C's sources without the change (which
       must fail), and the power-up rule's order on A (``random-start-rule-b`` on B)
   * - ``make request-clear``
     - the time from ``cfg_rst_n`` to the cleared request on a level's routed layout
       (``REQUEST_CLEAR_LEVEL=build/tnr_b``), behind the power-up rule's margin
   * - ``make revision-b-spares``
     - spare use of B against A, and the spare-cell map
   * - ``make compare-lef``, ``make compare-lef-fast``, ``make compare-lef-lp``
     - B's, the fast grade's and the low-power derivative's LEF abstracts against A's
   * - ``make signoff``
     - the three revisions and the four derivatives from a clean checkout to GDS, then the
       sign-off command on each, the own checks, the views and their checks, and the
       correlation
   * - ``make own-checks``
     - scan shift through every chain and the four-state runs
   * - ``make views``
     - hand-off views of all seven levels in their ``views/`` folders: GDS, LEF, SPEF at
       maximum, nominal and minimum RC, Liberty by mode and corner, netlist and SDC, with
       the models checked port by port against the flat layout (``make check-liberty``),
       the abstract against the DEF and GDS (``make check-lef``) and the database's via
       resistance and layout (``make check-vias``)
   * - ``make check-vias-platform-value``, ``make check-vias-moved-cell``
     - the database check's planted faults (Via2 at the platform's 2 ohm, one cell moved
       by a site), which pass only when the check fails
   * - ``make correlation``
     - every level's final database timed with the flow's SPEF, the views' SPEF and its
       sign-off run's parasitics, against that run and the record, in
       ``build/correlation/summary.txt`` and each level's ``correlation/`` folder
       (``make correlation-level`` for one level, ``make correlation-cut-sta`` and
       ``make correlation-record-without-level`` for its planted faults)
   * - ``make rc-trial-TARGET``
     - any target above for the via resistance trial of revision A in
       ``build/tnr_rc_trial/`` (``make rc-trial-gds``, ``make rc-trial-signoff-run``,
       ``make rc-trial-correlation``), which is not released
   * - ``make fast-TARGET``
     - any target above for the fast grade in ``build/tnr_fast/`` (``make fast-place``,
       ``make fast-gds``, ``make fast-timing-placed``, ``make fast-check-floorplan``,
       ``make fast-read-lead``, the read-clock lead of its window bank and prefetch macros
       after the tree)
   * - ``make compact-TARGET``
     - any target above for the compact derivative in ``build/tnr_compact/``
       (``make compact-place``, ``make compact-grt``, ``make compact-congestion-picture``,
       ``make compact-gds``)
   * - ``make lp-TARGET``
     - any target above for the low-power derivative in ``build/tnr_lp/``
       (``make lp-place``, ``make lp-gds``, ``make lp-write-fault``, the planted fault
       that its held-word assertion must report)
   * - ``make wide-TARGET``
     - any target above for the wide-search derivative in ``build/tnr_wide/``
       (``make wide-place``, ``make wide-gds``, ``make wide-read-lead``, the window
       macros' read-clock lead before routing, ``make wide-read-clock``, its read path on
       a sign-off run's layout, ``make wide-reach-fault``, the planted fault that its
       columns assertion must report)
   * - ``make power-table POWER_RUN=DIR``
     - power of a whole sign-off run by group, unit and macro, with each macro's read and
       write rates
   * - ``make grt``, ``make congestion-picture``
     - the layout to global routing, and the congestion map of that global route
   * - ``make timing-classes``
     - worst setup slack by class of path, from a whole sign-off run's layout and
       parasitics
   * - ``make random-start``
     - the resets run from a random start of every register and memory word, eight orders
       and seeds of the first resets side by side (``make random-start-b``,
       ``make wide-random-start``), and ``make random-start-miss``, the listed miss alone
   * - ``make full-size``
     - the testbench's run of a 1920 x 1088 frame between two of 64 x 32
       (``make full-size-b``, ``make wide-full-size``)
   * - ``make prove``
     - the proof of the input's ready between frames on A and B, its fault case and the
       random runs of its harness, and the held-word proof of the low-power derivative
       with its fault case
