Release 1.5
===========

Release 1.5 adds revision C, ``tnr_c``, to revision A (route 6), revision B, the fast grade
(route 3) and the compact (route 5), low-power (route 6) and wide-search (route 1)
derivatives, which are unchanged from release 1.4. Revision C is B's function with the
register port's ``cfg_clk`` side reset also by ``rst_n``, through that side's synchronizer,
and ``ID`` 0x7A03, built as a metal-only change of B's routed database that moves two pins
(run record Revision C). Its RTL patch and change script come from commit fb8a2c6, its
testbench setting from commit 6247a8f, its make targets from commit b160fa4 and its record
from commit c7a757b. The release is the commit that adds this record, and the README and
Status in detail name it.

The testbench and model changed for revision C, and the rows of the section Testbench and
model against release 1.4 below list every change with its reason. The six released
levels' netlists and layouts are those of release 1.4, byte for byte, and they pass their
sign-off with the new testbench. The power-up fault of A, B and the derivatives stays, and
the integration notes give the chip the rule that avoids it.

Release run
-----------

``signoff run signoff/tnr_c.toml --release`` in the project's workspace at commit c7a757b,
on the layout whose synthesized netlist and routed DEF equal those of the clean rebuild
below, ended in SIGNOFF PASS in 10 minutes::

  PASS  lock         1 of 1 items passed, 0 s
  ...
  PASS  frozen       11 of 11 items passed, 174 s
  PASS  drc          3 of 3 items passed, 521 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  faults       1 of 1 items passed, 55 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tnr_c: 32 passed; not applicable: rebuilt, levels

Like the other release runs it leaves out the kit's extra DRC rules, which the recorded
run applied (0 markers). The release runs of the six other levels are those of releases
1.0 to 1.4.

Clean rebuild
-------------

A fresh clone of commit c7a757b with an empty build folder ran ``make signoff``, which
rebuilt A, B, C and the four derivatives from the RTL to GDS, C after B, and then ran the
seven sign-off runs, four at a time, beside the own checks. It took 76 minutes 52 seconds,
with the landing checks of another clone sharing the machine for the first half, and every
step passed, with each record check at 18 of 18::

  prove              PASS in 65 s
  ...
  scan-shift-c       PASS in 22 s
  four-state-c       PASS in 3 s
  four-state-final-c PASS in 7 s
  compare-layers-c   PASS in 23 s
  revision-c-spares  PASS in 7 s
  ...
  wide-read-lead     PASS in 2 s
  signoff-run        PASS in 2017 s
  signoff-run-b      PASS in 2127 s
  signoff-run-c      PASS in 2032 s
  fast-signoff-run   PASS in 2050 s
  compact-signoff-run PASS in 3641 s
  lp-signoff-run     PASS in 3737 s
  wide-signoff-run   PASS in 3922 s
  signoff-run verdict: SIGNOFF PASS tnr: 30 passed; not applicable: lock, frozen, rebuilt, levels
  signoff-run-b verdict: SIGNOFF PASS tnr_b: 31 passed; not applicable: lock, rebuilt, levels
  signoff-run-c verdict: SIGNOFF PASS tnr_c: 31 passed; not applicable: lock, rebuilt, levels
  fast-signoff-run verdict: SIGNOFF PASS tnr_fast: 30 passed; not applicable: lock, frozen, rebuilt, levels
  compact-signoff-run verdict: SIGNOFF PASS tnr_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  lp-signoff-run verdict: SIGNOFF PASS tnr_lp: 30 passed; not applicable: lock, frozen, rebuilt, levels
  wide-signoff-run verdict: SIGNOFF PASS tnr_wide: 30 passed; not applicable: lock, frozen, rebuilt, levels

The synthesized netlists and routed DEFs of A, B, the fast grade and the compact,
low-power and wide-search derivatives equal those of release 1.4's clean rebuild (of
commit c488284) byte for byte, and C's equal those of its recorded and released run. The
six released levels pass with the new testbench. B takes 62.28 mW at the workload and C
the same. The lock check has nothing to judge in a clone outside the project's workspace,
so it is not applicable there, and it passes in the workspace and in the release run.
``make views`` was not run on the clone. In the workspace ``make views-c`` built C's views
and found its LEF abstract equal to B's.

Landing checks
--------------

The landing checks passed on a clean clone of commit e4e9cf8 with an empty ``HOME``, 39 of
39 steps, in 27 minutes 33 seconds while the clean rebuild's sign-off runs shared the
machine. Of the seven new steps, C's function checks took 81 s, its random start 57 s,
its planted fault 50 s, the power-up rule's order 29 s on A and 27 s on B, C's four-state
run 1 s and its full-size run 16 s in that run.

Testbench and model against release 1.4
---------------------------------------

We compared the testbench and the reference model with those of release 1.4 as the git
diff of ``tb/`` and ``model/`` from release 1.4's commit f30af16 to commit 6247a8f, which
holds every change. The default runs, those without ``+revision_c``, are meant to drive the
ports and draw their random numbers as in release 1.4. The port hash case
(``tests/cases/wide_bench/port_hash.sv``), bound into both testbenches, gave equal hashes
for each of the seven runs on A and on B, 14 pairs, run by hand.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - File
     - Change
     - Reason
   * - ``model/tnr_model_pkg.sv``
     - An argument ``revision_c`` with a default of 0 for ``id_value`` and
       ``register_reset_value``, which gives the stepping 0x03, and the comment
       on ``ID``.
     - ``ID`` reads 0x7A03 on C. With the argument at 0 both functions return
       release 1.4's values.
   * - ``tb/tnr_tb.sv``
     - The setting ``revision_c`` and the plusarg ``+revision_c``, which needs
       ``+revision_b`` and refuses ``+wide_search`` with a fatal error. Every
       ``ID`` expectation takes it.
     - C is a respin of B, and no derivative carries it, so C's setting on
       A's function or on the wide range would test nothing that ships.
   * - ``tb/tnr_tb.sv``
     - The cycle check of ``reg_ack`` and ``reg_rdata`` on ``cfg_clk`` takes
       the ``cfg_clk`` side as in reset also from the second ``cfg_clk`` edge
       after the one that first samples ``rst_n`` low, on C only.
     - In C ``rst_n`` resets the side through its synchronizer, and both
       outputs must be 0 while it is held. On A and B the expression is that
       of release 1.4.
   * - ``tb/tnr_tb.sv``
     - A command marked immediate can start in the first cycle after ``rst_n``
       ends, as it could after ``cfg_rst_n``.
     - The first access after each reset is tested on C. The runs of A and B
       never queue such a command at that moment, so they are unchanged.
   * - ``tb/tnr_tb.sv``
     - The sweep of ``rst_n`` over each clk cycle of a write counts, on C, from
       the first clk edge after the request rises, and judges the outcome by
       whether the master saw the acknowledge before the reset ended: if so
       the reset has undone the write, if not the write must be in effect.
     - This is C's specified outcome. On A and B the sweep counts and judges as
       in release 1.4, which starts about five clk cycles into the transfer.
   * - ``tb/tnr_tb.sv``
     - On C only: ``rst_n`` over each clk cycle of a read and of a
       ``HIST_DATA`` read that waits for the histogram's clear, ``rst_n``
       while a ``HIST_DATA`` read waits for a frame's scan, a write and a read
       offered in the first cycle after ``rst_n``, a request raised and
       withdrawn inside ``rst_n``, and both resets at their minimum lengths
       with ``rst_n`` released first.
     - These are the cases that the interface specifies for C alone. They run
       after the sweeps that every revision runs, so A's and B's stimulus is
       unchanged.
   * - ``tb/tnr_tb.sv``
     - The power-up order ``rule`` (``+power_up=rule``): ``cfg_rst_n`` first
       asserted at a random time inside ``rst_n``, a quarter of the time in
       its last four cycles, and the two released in random order.
     - The power-up rule of A, B and the derivatives, from the same random
       start as ``random_request``.
   * - ``tb/tnr_random_start_check.sv``
     - On C, ``random_request`` must find a request held on the ``cfg_clk``
       side when ``rst_n`` is first asserted and ``rst_n`` ended before the
       first ``cfg_rst_n``. The order ``rule`` must find a request held at the
       first ``rst_n`` and ``cfg_rst_n`` asserted inside it.
     - In C ``rst_n`` clears the request, so the old condition (a request
       still pending at the first ``cfg_rst_n``) can no longer hold. The new
       one shows that the order that finds the fault is reached.
   * - ``tb/tnr_random_start_check.sv``
     - An access of the ``clk`` side after the first release of ``rst_n``
       with no transfer of the master in flight (three clk edges of grace) is
       an error on C, and on A, B and the derivatives where the power-up rule
       held. Elsewhere it is printed, as in release 1.4.
     - Release 1.4 only printed such accesses before the first ``cfg_rst_n``.
       On A and B where the rule is broken the CI seeds 31, 47 and 61 perform
       reads that no master made, so an error there would fail the landing
       checks on the listed fault.

What was not run
----------------

- ``make views`` on the fresh clone. The views of the six other levels are those of
  release 1.4.
- The kit's density rules, on any level, as before.
- The release runs of the six other levels, which are those of releases 1.0 to 1.4.
- A gate-level or scan run of C from a random start. C's netlists run the testbench from
  its clean power-up in the sign-off's gatesim check.
- Mutants and coverage of the changed testbench on A, B and the derivatives beyond the
  sign-off runs of the clean rebuild, which ran them on every level.
