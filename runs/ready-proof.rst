Proof of the input's ready between frames
=========================================

With the draw ``--seed 2`` the sign-off's mutant run keeps one survivor in control logic,
``pixels_next == 2'd0`` stuck at 1 in ``tnr_input``'s ready. Between frames the input
raises ``vid_in_ready`` only when its pixel buffer will be empty, a reference is held, the
noise estimator is ready and no frame is active. The mutant drops the first of these
terms. We expected the term to be redundant in functional use, because between frames the
buffer can only hold the last pixel of a frame that has not yet left the pipeline, and no
testbench run had reached the condition. This record shows it by proof. The RTL is that of
commit 55d074d, unchanged since; the proof landed in commit 6f9b10b.

Mutant runs
-----------

Both draws ran on the sources of commit f0b5641 (``signoff run signoff/tnr.toml --only
mutants``, with and without ``--seed 2``). Both pass their bars::

  --seed 2:
  PASS  mutants      2 of 2 items passed, 113 s
        note: all: set aside by rule, without proof, and redrawn: 17. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 9 (all): rtl/lib/tnr_clock_gate.sv:9: u_blend.g_entry[0].u_chroma_gate.clk inverted at pin CLK of u_blend.g_entry[20].u_luma_gate.u_cell
        note: survivor 103 (control): rtl/tnr_input.sv:316: 'pixels_next == 2'd0' stuck at 1, in the logic of u_input.ready_next

  default draw:
  PASS  mutants      2 of 2 items passed, 61 s
        note: survivor 17 (all): rtl/lib/tnr_clock_gate.sv:9: u_blend.g_entry[0].u_chroma_gate.clk inverted at pin CLK of u_blend.g_entry[0].u_luma_gate.u_cell

The sign-off sets aside a mutant that shows only when a clock gate's test pin rises, but
its analysis gave no answer for mutant 103 on this design, so the mutant stays a survivor
of that draw. The default draw does not contain it.

The proof
---------

``formal/ready_between_frames`` holds a harness of ``tnr_input``, ``tnr_match`` and
``tnr_blend`` as the block connects them. Every other input of the three units is free,
except that a vector is taken only while one is held, and ``scan_en`` is held low. The
kit's clock gate is modelled as its latch and AND gate, and the clocks are modelled
explicitly, so the gated registers advance only on their enables. The property says that
the between-frames branch of ``ready_next`` never sees a buffered pixel together with its
other three terms. Then the mutant and the design compute the same ready in every
reachable state, so no input sequence can tell them apart while ``scan_en`` is low.

A first attempt with property-directed reachability alone, on the property without help,
had not decided after about 15 minutes. With eleven lemmas on the frame phases (discarding,
accepting, between frames), the position counters and the last pixel's way through
stages 1 to 18, k-induction of depth 4 proves the property and the lemmas together in
about a second, on revision A and on revision B's patched RTL.

``make prove`` also plants ``tests/cases/ready_proof/frame_ends_early.patch`` in a copy of
the RTL, in which a frame counts as done when its first pixel leaves the blend. The
proof then fails, and a bounded run in a narrowed environment (one-column frames, a pixel
and a reference in every cycle) reaches the condition at step 260, which is 130 clock
cycles: the 128 pixels of the frame and the reset. On the design the same bounded run
found no trace in 320 steps (5.5 minutes)::

  proof functional: PASS, as expected                      (revision A)
  proof functional: PASS, as expected                      (revision B)
  proof functional: UNKNOWN, as expected (the proof does not go through)
  proof directed: FAIL with a trace (property asserted in frame 260), as expected

With ``scan_en`` free the proof cannot go through, because the lemmas hold only while the
gates follow their enables (random runs with ``scan_en`` high broke them in under one
cycle in a hundred). Bounded runs with ``scan_en`` free and with ``scan_en`` held high
found no trace in 505 and 675 steps after more than an hour each, so they were stopped
and dropped. A random run of the same harness in the simulator
(``ready_search_tb``, ``make ready-search``) does reach the condition once ``scan_en``
goes high and low in bursts. By our reading of the RTL, the match stages then take a
waiting head pixel again in each cycle in which they would hold, and a second copy of a
frame's last pixel ends the next frame early; the run's trace was not read to confirm it. With ``scan_en`` low the same run reaches nothing in two million cycles,
and no lemma breaks in them. On the fault case it reaches the condition within the first
frame, and the target fails::

  ready search, scan_toggle, seed 4: READY SEARCH REACHED the condition after 11864 cycles (20 frames done, scan_en 1)
  ready search, scan_low, seed 3: READY SEARCH NOT REACHED in 2000000 cycles (6260 frames done, lemmas broken in 0 cycles)

  on frame_ends_early.patch:
  ready search, scan_low, seed 3: READY SEARCH REACHED the condition after 222 cycles (1 frames done, scan_en 0)
  ready search, scan_low, seed 3: FAIL (expected NOT REACHED)

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - proof, revision A
     - PASS (k-induction, depth 4)
     - 1 s
   * - proof, revision B
     - PASS (k-induction, depth 4)
     - 1 s
   * - proof on ``frame_ends_early.patch``
     - not proved (induction fails)
     - 1 s
   * - bounded run on ``frame_ends_early.patch``
     - trace at step 260
     - 5 s
   * - bounded run on the design, 320 steps
     - no trace
     - 5.5 min
   * - bounded run, ``scan_en`` free
     - no trace in 505 steps, stopped
     - 1.5 h
   * - bounded run, ``scan_en`` high
     - no trace in 675 steps, stopped
     - 1.2 h
   * - random run, ``scan_en`` toggled (seed 4)
     - condition reached after 11,864 cycles
     - under 1 s
   * - random run, ``scan_en`` low (seed 3)
     - not reached in 2,000,000 cycles
     - under 1 s

The mutant therefore changes no output in functional use, and no testbench run can kill
it. Its condition needs ``scan_en`` raised while the block runs, and on the netlist that
also shifts every scan chain, so a run that relied on it would fail the gate-level runs.
The sign-off's faults group plants ``frame_ends_early.patch`` in both the proof and the
random run (commit 9149d4d). The design stays as it is, and the survivor stays listed for the draw ``--seed 2``.

Unchecked
---------

- The harness leaves the other units free, so the proof holds for whatever they do. It
  does not cover the block's resets as separate domains: the three units share ``rst_n``
  here, as they share the synchronized ``clk`` reset in the block.
- The survivor of both draws that inverts one curve entry's gate clock is not covered by
  the proof. It moves a curve write half a cycle earlier, and the interface leaves free
  which pixel first uses a new curve entry.
