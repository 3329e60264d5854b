# tnr: motion-compensated temporal noise reducer

`tnr` is the temporal noise reducer of a 1080p frame-rate converter, hardened as one block
in IHP SG13G2 at 143 MHz. It filters each 4:2:2 10-bit pixel against a motion-compensated
reference from the previous filtered frame, which it reads back from the frame store
through a 32 x 64 pixel window cache, and mixes the two by recursion factors from
programmable luma and chroma curves scaled by a per-frame noise estimate. One pixel enters
and one leaves each cycle, with a constant latency of 20 cycles. The block holds twelve
SRAM macros, and its pipeline and curve entries are clock-gated. Revision A is built with
spare cells in place; revision B, its metal-only respin, reads the chroma curve at the
larger of the two curve indices, adds the sticky `STATUS.clamp_seen` flag and reads its own
stepping in `ID` (0x7A02 against A's 0x7A01), wired from 12 of A's spare cells and two
moved tie joins.

![Routed layout of revision A](doc/images/tnr_routed.png)

## Targets and results

Figures come from the whole sign-off runs (`signoff run --record`) of route 6, revision A
at commit 08092f3, and of revision B on that layout, both SIGNOFF PASS, and from the
testbench's workload run. The floorplan figures come from `make check-floorplan` on route
6's placement, and B's own figures from `make compare-layers revision-b-spares
compare-lef`. The run records are in [runs/](runs/runs.rst), route 6 in
[runs/route-6-closure.rst](runs/route-6-closure.rst).

| Target (the specification's) | Revision A (route 6) | Revision B |
|---|---|---|
| `clk` 143 MHz (7.0 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty | setup slack +0.799 ns (func), +0.799 ns (shift), TNS 0 | +0.184 ns (func), +0.184 ns (shift) |
| hold at fast and every corner, 50 ps uncertainty | +0.023 ns (fast), +0.137 ns (slow) | +0.023 ns (fast), +0.137 ns (slow) |
| `cfg_clk` 27 MHz asynchronous, 1.0 ns uncertainty; shift at 25 MHz | met in both modes; crossings bounded by one `clk` period | same |
| port budgets: 3.2 ns in and 3.5 ns out (west, east), 3.8 ns (north), 15 ns (south) | met (sign-off sdc and slack checks); port skew 0.10 ns | met; port skew 0.10 ns |
| one constant latency of at most 24 cycles | 20 cycles in every run | 20 cycles |
| throughput at least 0.99 pixel per cycle (1920-wide frames) | 1.00 | 1.00 |
| twelve SRAM macros; size (an estimate of about 30,000 cells) | 19,650 cells synthesized and 12 macros; 27,332 placed (with scan, spares, tree and repair) | the same instances |
| rectangle about twice as wide as tall | die 2,474.4 x 1,069.7 um (2.65 mm2, goal at most 2.75), ratio 2.31 | unchanged |
| 54% starting utilization | 55.2% after placement (scan flops and spares in); 66.1% at sign-off | unchanged |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | met; no wire on TopMetal1 or TopMetal2 | met, TopMetal1 and TopMetal2 frozen |
| static IR drop within 2% per rail | 0.07% fed at the TopMetal1 pins | 0.07% |
| spares about 3% of instances, clusters at most 100 um apart, flops clocked and on chains | 3.48% (878 cells, 135 clusters on an 88.9 um grid), nearest neighbour at most 92.2 um, every spare flop on a chain | 12 spares in use, the flag's flop on its leaf and chain |
| each change of B in at most 30 spare gates | - | 8 gates (lookup change), 3 gates and one flop (flag), none (ID stepping, two joins moved) |
| no instance added, moved or resized; clock tree unchanged | - | 0 added, 0 moved, 0 resized, 47 nets routed again (frozen check) |
| every layer below Metal1 as in A | - | 10 layers equal, 85,245 instances |
| DRC and LVS | 0 markers (kit deck with the extra rules), LVS clean | 0 markers, LVS clean |
| power at the workload | 62.3 mW (74.2 mW at route 5, with register enables) | 62.3 mW |

## Status

Both revisions are routed to GDS, and each whole sign-off run ends in SIGNOFF PASS with
the own checks passing. The layout figures above come from commit 08092f3. A's recorded
run read the testbench of that commit, B's recorded run a state of the testbench just
before commit 5853159, and the release runs the testbench of commit 5853159. Later commits
change only documents and records, and add the proof of the input's ready between frames
(commit 6f9b10b) to the landing checks, which passed on a clean clone of commit 455bba4,
and planted faults to the sign-off runs. `make signoff` on a clean clone of commit
33779f6 rebuilt both revisions and ended in SIGNOFF PASS for each, with every own check
and every planted fault caught and the figures equal to route 6's
([runs/clean-rebuild-33779f6.rst](runs/clean-rebuild-33779f6.rst)). The fourth fault of
A (the random run on the early frame end) came after it, at commit 9149d4d, and was run
with the faults group alone (4 of 4 caught). Commit 823ea5c adds a power-up order to the
testbench that only the random-start runs take; the sign-off's bench runs are unchanged by
it (bench 11 of 11 on that commit). `make signoff` again at commit 03f7916, on the same
clone with the layout reused, ended in SIGNOFF PASS for both revisions with all four of
A's faults and B's one caught.
The RTL is frozen: an RTL change needs a reason from a report, a review or a failing test, written in
its commit and in `runs/`. The last ones (commit 55d074d) restored the clock gates and set
the `ID` stepping in metal, on the review recorded in route 6. Revision B's RTL change is
`eco/revision_b.patch`, which make applies to a copy.

Release 1.0 is commit 81e4e91 (record in [runs/release-1.0.rst](runs/release-1.0.rst)).
`signoff run --release` on both configurations at that commit ended in SIGNOFF PASS, with
every recorded figure within its bound; those runs do not apply the kit's extra DRC rules
to a block of this size, and the recorded runs did (0 markers). `make signoff` from a clean
clone of commit 5853159 rebuilt both revisions to GDS and passed every own check; its
revision A run ended in SIGNOFF PASS with every figure equal to the record, and its
revision B run failed only its record check, because that commit still held B's route-5
record. Its B figures equal B's route-6 record, which landed after it. A sign-off run of
B alone on that clean build, from commit 7850da1 with the new record, then ended in
SIGNOFF PASS with its record check at 18 of 18. So both revisions, rebuilt from a clean
checkout, pass the whole sign-off, and every figure of the targets table lies within the
record's 2%.

Hand-off views of both revisions (`make views`): GDS, LEF abstract (B's equals A's),
Liberty at the slow, typical and fast corners, routed netlist, SPEF, SDC, database and DEF,
in `build/tnr/views/` and `build/tnr_b/views/`, with B's spare-cell map, layer comparison
and LEF comparison. Integration notes: [doc/integration.rst](doc/integration.rst).

Closed:

- specification, ports and registers, integration notes and the design review table
  (`doc/`), with the review of the restored clock gates and the `ID` stepping (DR-27 to
  DR-31);
- the reference model and the RTL with all twelve macros and 196 clock gates; the
  testbench's seven runs pass on A and, with `+revision_b`, on B; the resets run passes from
  a random start of every register and memory word (`make random-start`, in CI); the RTL's
  assertions are on from the end of the first resets; the sticky run fails unless a clamped
  vector meets a STATUS access in its cycle;
- the layout flow from synthesis to GDS with the hand-off views of both revisions, and the
  own checks (floorplan and scan targets, scan shift through every chain, four-state runs);
- revision B: the patch, the metal-only change script with its three changes, its sign-off
  configuration with a frozen table, the layer comparison, the LEF comparison and the
  spare-cell map;
- clock skew: route 5's rise came from weak trunk cells, and the tree is now built from
  buf_4, buf_8 and buf_16 (route 6 record);
- the proof that the input's ready between frames needs no empty-buffer term in
  functional use, on A and on B, with random runs of the same units (`make prove`, in
  CI); both fail on a copy in which a frame ends too early, which the sign-off also
  plants as a fault.

Open:

- with the draw `--seed 2` one mutant survives: `pixels_next == 2'd0` stuck at 1 in the
  input's ready (tnr_input). `make prove` shows that it changes no output while `scan_en`
  is low, and a random run reaches its condition only with `scan_en` toggled
  ([runs/ready-proof.rst](runs/ready-proof.rst)), so no testbench run can kill it. The
  sign-off's own analysis of such mutants gives no answer on this design, and it stays a
  survivor of that draw;
- with the clock gates, a mutant that inverts one curve entry's gate clock survives in both
  draws: the write then lands half a cycle early, and the interface leaves free which
  pixel first uses a new curve entry, so no test within the specification sees it;
- the sticky run's alignment in revision A rests on the request synchronizer's two stages,
  since A shows nothing of it at the ports; only B's checks confirm it;
- the power-up order in which `rst_n` has ended before `cfg_rst_n` is first asserted now
  runs from a random start (`clk_then_cfg`, seed 14 in `make random-start`, and seeds 15
  to 17 once) and passes, but the runs do not report whether a random request was pending
  on the `cfg_clk` side, which could then perform one access as the `cfg_rst_n` rules
  allow, so that case may not have been reached;
- the four-state run of the RTL cannot see a missing reset on a register that only feeds an
  `if` condition; the netlist run covers it;
- fast-corner hold is +0.023 ns into a window bank's data pin, the smallest margin of any
  signed-off route;
- the static drop is fed at every TopMetal1 pin of the block; the chip's share of the 2%
  depends on its own bumps and grid (integration notes).

## Using the repository

The test command, which CI runs on every landing:

    make ci

It lints the RTL, runs the proof of the input's ready between frames, runs the sign-off command on the sources (lock, design, testbench,
mutants, coverage), runs the resets run from a random start, synthesizes and places the block, runs the scan-shift and four-state checks on the placed
netlist, proves that netlist equal to the RTL, checks the constraints of the placed layout
(`signoff run --early`) and holds the placed design to its floorplan and scan targets.

| Target | What it builds or checks |
|---|---|
| `make synth` | netlist in `build/tnr/synth/` |
| `make place` | floorplan, scan, spare cells and placement in `build/tnr/place/` |
| `make timing-placed` | slow-corner func timing of the placed layout |
| `make final` | clock tree, routing, GDS in `build/tnr/final/` |
| `make eco` | revision B from A's final database in `build/tnr_b/final/` |
| `make compare-layers` | B's GDS against A's on every layer below Metal1 |
| `make revision-b-spares` | spare use of B against A, and the spare-cell map |
| `make signoff` | both revisions from a clean checkout to GDS, then the sign-off command on each and the own checks |
| `make own-checks` | scan shift through every chain and the four-state runs |
| `make views` | hand-off views of A and of B (database, DEF, GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF, SDC) in `build/tnr/views/` and `build/tnr_b/views/`, with B's spare-cell map, layer comparison and LEF comparison |
| `make random-start` | the resets run from a random start of every register and memory word, four orders of the first resets |
| `make compare-lef` | B's LEF abstract against A's |
| `make prove` | the proof of the input's ready between frames on A and B, its fault case and the random runs of its harness |

`build/` is a scratch folder; it may be a link to a larger disk. Nothing in it is
committed.

## Tools

The build needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
the ihp-sg13g2 platform, OpenROAD, KLayout, Verilator, Tcl and Python 3, Yosys with
SymbiYosys, ABC and Yices for the proof, the IHP SG13G2 PDK under `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools listed with
their versions and steps in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: arithmetic, pipeline, memories, clocks, floorplan, power grid, test, spares, revision B |
| [doc/interface.rst](doc/interface.rst) | ports, link rules, register map, resets and conflict outcomes |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their fixes |
| [runs/runs.rst](runs/runs.rst) | table and records of the layout and sign-off runs |
