Revision B: the metal-only change
=================================

Revision B was first built on a copy of the working tree at commit cf90592, with the
layout hook of commit 1c77e8c added, by the change script of commit 1be6308 in its
earlier forms. These trial runs decided two things before the script was committed.

Nets missing from A's layout
----------------------------

The first try of the change script on route 4's database stopped at once, because
``u_input.clamp_strobe``, ``u_regs.status_read`` and ``u_blend.chroma_above_luma`` were
not in it. Reading each stage's database for the five tapped nets showed where they went::

  2_1_floorplan: chroma_above_luma=2 clamp_strobe=missing status_read=missing
  4_1_cts:       chroma_above_luma=missing clamp_strobe=missing status_read=missing

Synthesis had kept all five, but the floorplan's dead-logic removal took the two strobes,
which have no load in revision A, and timing repair after the clock tree rebuilt the
comparator's output under another name. The layout now holds the five nets from before the
floorplan on (commit 1c77e8c, DR-26), and every one reaches the final database. The flop of
``clamp_strobe`` is now placed, scanned and stitched like any other, so A's layout changed
and was signed off again (see the run table).

The comparator net on the STAT_CHROMA path
-------------------------------------------

The first complete change took the spare cells nearest each lookup register and hung the
seven mux selects on ``chroma_above_luma`` itself. Frozen checks, equivalence and the
register comparison passed, but setup did not::

  FAIL  slack  setup/func/slow_1p08V_125C: -0.74148 ns, u_blend.chroma_index_q[1]$_DFFE_PP_/Q
        to u_blend.above_count_q[20]$_DFFE_PP0P_/D; 5 of 10036 endpoints miss

  Fanout    Cap    Slew   Delay    Time
     4     89.4   0.570   0.739   2.277 ^ u_blend.chroma_index_q[1]$_DFFE_PP_/Q
     8    143.8   1.832   1.459   4.876 ^ u_blend._14766_/Y (sg13g2_nor2_1)

The comparator's last gate, a nor2_1, now drove eight loads over about 300 um, and the
same net starts the 21-bit increment of the ``STAT_CHROMA`` count. The index registers also
drove their mux inputs at the far spares. The script now hangs the selects on a spare
inverter beside the comparator (with the mux inputs swapped to match), and it takes each
spare that has the least wire to all the cells it joins, not only to the register.

==================================  ============  ============
Figure (``--only frozen,slack``)    First change  Committed
==================================  ============  ============
Spare cells wired                   14            15
Nets routed again                   53            54
Setup, func slow (ns)               -0.741        +0.327
Setup, shift slow (ns)              +0.326        +0.327
Hold, fast (ns)                     +0.053        +0.049
Cells added, removed, resized       0             0
Cells moved                         0             0
==================================  ============  ============

Both changes stayed clean in the router (0 violations after detailed routing, 0 antenna
violations). The whole sign-off runs of both revisions are in the run table.
