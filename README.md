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
moved tie joins. The fast grade `tnr_fast` is revision B's function laid out afresh at
166.7 MHz (6.0 ns) in A's outline and pins, for 1080p72.

![Routed layout of revision A](doc/images/tnr_routed.png)

## Targets and results

Figures of A and B come from the whole sign-off runs (`signoff run --record`) of route 6,
revision A at commit 08092f3, and of revision B on that layout, both SIGNOFF PASS. Figures
of the fast grade come from its whole sign-off run with `--record` on route 3, at commit
9304c1e, SIGNOFF PASS ([runs/fast-grade.rst](runs/fast-grade.rst)). The spare figures come
from `make check-floorplan` and `make fast-check-floorplan` in the clean rebuild of
commit 9304c1e (`make signoff`, A's placement equal to route 6's), and B's own figures from `make compare-layers revision-b-spares
compare-lef`. The run records are in [runs/](runs/runs.rst), route 6 in
[runs/route-6-closure.rst](runs/route-6-closure.rst).

| Target (the specification's) | Revision A (route 6) | Revision B | Fast grade (route 3) |
|---|---|---|---|
| `clk` at slow, 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty: 143 MHz (7.0 ns), fast grade 166.7 MHz (6.0 ns) | setup slack +0.799 ns (func), +0.799 ns (shift), TNS 0 | +0.184 ns (func), +0.184 ns (shift) | +0.120 ns (func), +0.120 ns (shift), TNS 0 |
| hold at fast and every corner, 50 ps uncertainty | +0.023 ns (fast), +0.137 ns (slow) | +0.023 ns (fast), +0.137 ns (slow) | +0.063 ns (fast), +0.131 ns (slow) |
| `cfg_clk` 27 MHz asynchronous, 1.0 ns uncertainty; shift at 25 MHz | met in both modes; crossings bounded by one `clk` period (7.0 ns) | same | met in both modes; crossings bounded by 6.0 ns |
| port budgets: 3.2 ns in and 3.5 ns out (west, east), 3.8 ns (north), 15 ns (south); fast grade 2.75, 3.0, 3.25 and 15 ns | met (sign-off sdc and slack checks); port skew 0.10 ns | met; port skew 0.10 ns | met; port skew 0.16 ns |
| one constant latency of at most 24 cycles | 20 cycles in every run | 20 cycles | 20 cycles |
| throughput at least 0.99 pixel per cycle (1920-wide frames) | 1.00 | 1.00 | 1.00 |
| twelve SRAM macros; size (an estimate of about 30,000 cells) | 19,650 cells synthesized and 12 macros; 27,332 placed (with scan, spares, tree and repair) | the same instances | 19,675 synthesized and 12 macros; 27,303 placed |
| rectangle about twice as wide as tall | die 2,474.4 x 1,069.7 um (2.65 mm2, goal at most 2.75), ratio 2.31 | unchanged | A's outline; LEF equal to A's in outline, pins and obstructions |
| 54% starting utilization | 55.2% after placement (scan flops and spares in); 66.1% at sign-off | unchanged | 55.0% after placement; 66.1% at sign-off |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | met; no wire on TopMetal1 or TopMetal2 | met, TopMetal1 and TopMetal2 frozen | met; no wire on TopMetal1 or TopMetal2 |
| static IR drop within 2% per rail | 0.07% fed at the TopMetal1 pins | 0.07% | 0.08% |
| spares about 3% of instances, clusters at most 100 um apart, flops clocked and on chains | 3.40% (878 cells of 25,798 instances, 135 clusters on an 88.9 um grid), nearest neighbour at most 93.7 um (`spare_16_flop`), every spare flop on a chain | 12 spares in use, the flag's flop on its leaf and chain | 3.42% (878 cells of 25,636 instances, 135 clusters), nearest neighbour at most 95.0 um (`spare_108_flop`), every spare flop on a chain, none in use |
| each change of B in at most 30 spare gates | - | 8 gates (lookup change), 3 gates and one flop (flag), none (ID stepping, two joins moved) | - |
| no instance added, moved or resized; clock tree unchanged | - | 0 added, 0 moved, 0 resized, 47 nets routed again (frozen check) | - |
| every layer below Metal1 as in A | - | 10 layers equal, 85,245 instances | - |
| DRC and LVS | 0 markers (kit deck with the extra rules, without its density rules), LVS clean | 0 markers (the same), LVS clean | 0 markers (the same), LVS clean |
| power at the workload | 62.3 mW (74.2 mW at route 5, with register enables) | 62.3 mW | 72.5 mW at 166.7 MHz (no target) |

## Status

Release 1.1 is commit 0855122 (record in [runs/release-1.1.rst](runs/release-1.1.rst)).
It adds the fast grade to the two revisions of release 1.0, whose RTL, constraints in
effect and layouts are unchanged. A's and B's synthesized netlists and routed DEFs rebuilt
from commit 9304c1e equal those of release 1.0's clean rebuild byte for byte. A fresh clone of commit 9304c1e rebuilt A, B and
the fast grade from the RTL to GDS, and `make signoff` on that build at commit 0855122
(which adds only the fast grade's record) ended in SIGNOFF PASS for all three levels, with
every own check passing, A's four planted faults and B's and the fast grade's one caught,
and each record check at 18 of 18.

`signoff run --release` on the fast grade at commit 0855122 ended in SIGNOFF PASS with its
record check at 18 of 18. A's and B's release runs are those of release 1.0. Like all
release runs of a block of this size, they leave out the kit's extra DRC rules, which the
recorded and clean runs applied (0 markers). The fast grade's layout figures come from
commit 9304c1e, A's from commit 08092f3, and later commits change only documents and
records. The fast grade needed no RTL change: its RTL is revision B's patched copy. The
landing checks (`.ci/run` with an empty HOME) passed on a clean clone of commit e97da6d,
13 of 13 steps in 5 minutes, the fast grade's placement and checks among them.

Closed:

- specification, ports and registers, integration notes and the design review table
  (`doc/`), with the review of the restored clock gates and the `ID` stepping (DR-27 to
  DR-31) and of the fast grade (DR-38 to DR-46);
- the reference model and the RTL with all twelve macros and 196 clock gates; the
  testbench's seven runs pass on A and, with `+revision_b`, on B and on the fast grade; the
  resets run passes from a random start of every register and memory word (`make
  random-start`, in CI); the RTL's assertions are on from the end of the first resets; the
  sticky run fails unless a clamped vector meets a STATUS access in its cycle;
- the layout flow from synthesis to GDS with the hand-off views of both revisions and the
  fast grade, and the own checks (floorplan and scan targets, scan shift through every
  chain, four-state runs);
- revision B: the patch, the metal-only change script with its three changes, its sign-off
  configuration with a frozen table, the layer comparison, the LEF comparison and the
  spare-cell map;
- the fast grade: constraints by grade in the one constraint file, A's outline taken as
  given by the floorplan script, a setup repair after placement with the scan nets held
  (placed timing -0.085 ns, the memory reads that the tree's early macro clock closes), its
  sign-off configuration, views, spare-cell map and LEF comparison with A; no RTL change;
  CI places it, proves the placed netlist equal to B's RTL, runs `signoff run --early` on
  the placed DEF and the floorplan and scan check;
- clock skew: route 5's rise came from weak trunk cells, and the tree is now built from
  buf_4, buf_8 and buf_16 (route 6 record);
- the proof that the input's ready between frames needs no empty-buffer term in
  functional use, on A and on B, with random runs of the same units (`make prove`, in
  CI); both fail on a copy in which a frame ends too early, which the sign-off also
  plants as a fault.

Open, and what no run checked:

- the kit deck's density rules are not run by the sign-off's DRC (its note "density was
  not checked") on A, B or the fast grade, because no metal fill is drawn in the block;
  the chip's fill and density check must cover it;
- the rtl check's register comparison is not a full proof: 448 of 17,045 compare points in
  A, 442 of 17,051 in B and 415 of 17,051 in the fast grade rest on 20,000 random cycles
  (the blend's mix registers among them); the sign-off's equivalence check (with `scan_en`
  at 0 and the scan outputs left out) passes on each level, and the project's equivalence
  run proves the placed netlists of A and the fast grade equal to their RTL in CI;
- the fast grade's LEF abstract is compared with A's in outline, pins and obstructions
  only: the antenna figures of 238 of its 241 pins differ, because they describe its own
  wiring behind each pin, so the chip's antenna check must read the fast grade's abstract;
- the fast grade's worst setup path is the register port's crossing at +0.120 ns (2% of
  the period); route 1, without the placement repair, had +0.489 ns there and missed the
  placed-timing target, and the run was not repeated to win the margin back;
- with the draw `--seed 2` one mutant survives: `pixels_next == 2'd0` stuck at 1 in the
  input's ready (tnr_input). `make prove` shows that it changes no output while `scan_en`
  is low, and a random run reaches its condition only with `scan_en` toggled
  ([runs/ready-proof.rst](runs/ready-proof.rst)), so no testbench run can kill it. The
  sign-off's own analysis of such mutants gives no answer on this design, and it stays a
  survivor of that draw;
- with the clock gates, a mutant that inverts one curve entry's gate clock survives in both
  draws and on the fast grade: the write then lands half a cycle early, and the interface
  leaves free which pixel first uses a new curve entry, so no test within the
  specification sees it;
- the sticky run's alignment in revision A rests on the request synchronizer's two stages,
  since A shows nothing of it at the ports; only B's checks confirm it;
- the power-up order in which `rst_n` has ended before `cfg_rst_n` is first asserted now
  runs from a random start (`clk_then_cfg`, seed 14 in `make random-start`, and seeds 15
  to 17 once) and passes, but the runs do not report whether a random request was pending
  on the `cfg_clk` side, which could then perform one access as the `cfg_rst_n` rules
  allow, so that case may not have been reached;
- the four-state run of the RTL cannot see a missing reset on a register that only feeds an
  `if` condition; the netlist run covers it;
- fast-corner hold is +0.023 ns into a window bank's data pin in A and B, the smallest
  margin of any signed-off route;
- the static drop is fed at every TopMetal1 pin of the block; the chip's share of the 2%
  depends on its own bumps and grid (integration notes);

Release 1.0 is commit 81e4e91 (record in [runs/release-1.0.rst](runs/release-1.0.rst)).

Hand-off views (`make views`): GDS, LEF abstract, Liberty at the slow, typical and fast
corners, routed netlist, SPEF, SDC, database and DEF of A, B and the fast grade in
`build/tnr/views/`, `build/tnr_b/views/` and `build/tnr_fast/views/`, with B's spare-cell
map, layer comparison and LEF comparison, and the fast grade's spare-cell map and LEF
comparison. Integration notes: [doc/integration.rst](doc/integration.rst).

## Using the repository

The test command, which CI runs on every landing:

    make ci

It lints the RTL, runs the proof of the input's ready between frames, runs the sign-off
command on the sources (lock, design, testbench, mutants, coverage), runs the resets run
from a random start, synthesizes and places the block, runs the scan-shift and four-state
checks on the placed netlist, proves that netlist equal to the RTL, checks the constraints
of the placed layout (`signoff run --early`) and holds the placed design to its floorplan
and scan targets. It then synthesizes and places the fast grade, proves its placed netlist
equal to B's RTL, and runs `signoff run --early` (on the placed DEF) and the floorplan and
scan check on it.

| Target | What it builds or checks |
|---|---|
| `make synth` | netlist in `build/tnr/synth/` |
| `make place` | floorplan, scan, spare cells and placement in `build/tnr/place/` |
| `make timing-placed` | slow-corner func timing of the placed layout |
| `make final` | clock tree, routing, GDS in `build/tnr/final/` |
| `make eco` | revision B from A's final database in `build/tnr_b/final/` |
| `make compare-layers` | B's GDS against A's on every layer below Metal1 |
| `make revision-b-spares` | spare use of B against A, and the spare-cell map |
| `make signoff` | both revisions and the fast grade from a clean checkout to GDS, then the sign-off command on each and the own checks |
| `make own-checks` | scan shift through every chain and the four-state runs |
| `make views` | hand-off views of A, B and the fast grade (database, DEF, GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF, SDC) in `build/tnr/views/`, `build/tnr_b/views/` and `build/tnr_fast/views/`, with the spare-cell maps, B's layer comparison and both LEF comparisons |
| `make fast-TARGET` | any target above for the fast grade in `build/tnr_fast/` (`make fast-place`, `make fast-gds`, `make fast-timing-placed`, `make fast-check-floorplan`) |
| `make compare-lef-fast` | the fast grade's LEF abstract against A's |
| `make timing-classes` | worst setup slack by class of path, from a whole sign-off run's layout and parasitics |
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
| [doc/plan.rst](doc/plan.rst) | the specification: arithmetic, pipeline, memories, clocks, floorplan, power grid, test, spares, revision B, fast grade |
| [doc/interface.rst](doc/interface.rst) | ports, link rules, register map, resets and conflict outcomes |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their fixes |
| [runs/runs.rst](runs/runs.rst) | table and records of the layout and sign-off runs |
