# tnr: motion-compensated temporal noise reducer

`tnr` is the temporal noise reducer of a 1080p frame-rate converter, hardened as one block
in IHP SG13G2 at 143 MHz. It filters each 4:2:2 10-bit pixel against a motion-compensated
reference from the previous filtered frame, which it reads back from the frame store
through a 32 x 64 pixel window cache, and mixes the two by recursion factors from
programmable luma and chroma curves scaled by a per-frame noise estimate. One pixel enters
and one leaves each cycle, with a constant latency of 20 cycles. The block holds twelve
SRAM macros. Revision A is built with spare cells in place; revision B, its metal-only
respin, reads the chroma curve at the larger of the two curve indices and adds the sticky
`STATUS.clamp_seen` flag, wired from 15 of A's spare cells. Both revisions are signed off.

![Routed layout of revision A](doc/images/tnr_routed.png)

## Targets and results

Figures come from the whole sign-off runs (`signoff run --record`) of route 5, revision A
at commit 0e9f40c (RTL of commit 6cfd002), and of revision B on that commit, both
SIGNOFF PASS, and from the testbench's workload run. The floorplan figures come from
`make check-floorplan` on route 5's placement, and B's own figures from
`make compare-layers revision-b-spares`. The run records are in [runs/](runs/runs.rst).

| Target (the specification's) | Revision A (route 5) | Revision B |
|---|---|---|
| `clk` 143 MHz (7.0 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty | setup slack +0.327 ns (func), +0.327 ns (shift), TNS 0 | +0.327 ns (func), +0.326 ns (shift) |
| hold at fast and every corner, 50 ps uncertainty | +0.045 ns (fast), +0.195 ns (slow) | +0.046 ns (fast), +0.195 ns (slow) |
| `cfg_clk` 27 MHz asynchronous, 1.0 ns uncertainty; shift at 25 MHz | met in both modes; crossings bounded by one `clk` period | same |
| port budgets: 3.2 ns in and 3.5 ns out (west, east), 3.8 ns (north), 15 ns (south) | met (sign-off sdc and slack checks) | met |
| one constant latency of at most 24 cycles | 20 cycles in every run | 20 cycles |
| throughput at least 0.99 pixel per cycle (1920-wide frames) | 1.00 | 1.00 |
| about 30,000 cells, twelve SRAM macros | 25,800 synthesized, 33,954 placed (with scan, spares, tree and repair), 12 macros | the same instances |
| rectangle about twice as wide as tall | die 2,474.4 x 1,107.5 um, ratio 2.23 | unchanged |
| 54% starting utilization | 55.0% after placement (scan flops and spares in); 65.5% at sign-off | unchanged |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | met; no wire on TopMetal1 or TopMetal2 | met, TopMetal1 and TopMetal2 frozen |
| static IR drop within 2% per rail | 0.09% fed at the TopMetal1 pins | 0.09% |
| spares about 3% of instances, clusters at most 100 um apart, flops clocked and on chains | 2.94% (943 cells, 145 clusters), nearest neighbour at most 89.8 um, every spare flop on a chain | 15 spares in use, the flag's flop on its leaf and chain |
| each change of B in at most 30 spare gates | - | 11 gates (lookup change), 3 gates and one flop (flag) |
| no instance added, moved or resized; clock tree unchanged | - | 0 added, 0 moved, 0 resized, 54 nets routed again (frozen check) |
| every layer below Metal1 as in A | - | 10 layers equal, 97,146 instances |
| DRC and LVS | 0 markers (kit deck with the extra rules), LVS clean | 0 markers, LVS clean |
| power at the workload | 74.2 mW | 74.2 mW |

## Status

Both revisions are routed to GDS, and each whole sign-off run ends in SIGNOFF PASS with
the own checks passing. The figures above come from commit 0e9f40c; later commits change
only documents and records. The RTL is frozen at commit 6cfd002: after it, an RTL change
needs a reason from a report, a review or a failing test, written in its commit and in
`runs/`. Revision B's RTL change is `eco/revision_b.patch`, which make applies to a copy.

`make signoff` from a clean clone of commit 86d7342 was started to show the whole rebuild
of both revisions; it had not finished when this status was written, so only the two
sign-off runs above, made from the same commit's build, stand as the sign-off.

Closed:

- specification, ports and registers, integration notes and the design review table
  (`doc/`);
- the reference model and the RTL with all twelve macros; the testbench's seven runs pass
  on A and, with `+revision_b`, on B; its mutants are caught and it covers at least 90% of
  lines and branches;
- the layout flow from synthesis to GDS with the hand-off views, and the own checks
  (floorplan and scan targets, scan shift through every chain, four-state runs);
- revision B: the patch, the metal-only change script, its sign-off configuration with a
  frozen table, the layer comparison against A and the spare-cell map.

Open:

- both revisions report the same `ID` value (interface, open points);
- with another draw (`--seed 2`) one mutant survives: `pixels_next == 2'd0` stuck at 1 in
  the input's ready (tnr_input), which no run reaches yet;
- the four-state run of the RTL cannot see a missing reset on a register that only feeds an
  `if` condition; the netlist run covers it;
- the fill's `credits_in_range` assertion fires on a run from a random start before the
  first reset, so the RTL runs start from reset;
- the sticky run shows a coinciding read and clamp only by its sweep, since the access
  cycle is not visible at the ports; with the fixed seed the clear-wins fault is caught,
  and a draw that misses both coinciding offsets is possible (about 5e-5 by estimate);
- the static drop is fed at every TopMetal1 pin of the block; the chip's share of the 2%
  depends on its own bumps and grid (integration notes).

## Using the repository

The test command, which CI runs on every landing:

    make ci

It lints the RTL, runs the sign-off command on the sources (lock, design, testbench),
synthesizes and places the block, runs the scan-shift and four-state checks on the placed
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
| `make views` | hand-off views of A (database, DEF, GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) in `build/tnr/views/`, and of B (database, DEF, GDS, netlist, SPEF, SDC, spare-cell map, layer comparison) in `build/tnr_b/views/` |

`build/` is a scratch folder; it may be a link to a larger disk. Nothing in it is
committed.

## Tools

The build needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
the ihp-sg13g2 platform, OpenROAD, KLayout, Verilator, Tcl and Python 3, the IHP SG13G2 PDK
under `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools listed with
their versions and steps in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: arithmetic, pipeline, memories, clocks, floorplan, power grid, test, spares, revision B |
| [doc/interface.rst](doc/interface.rst) | ports, link rules, register map, resets and conflict outcomes |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their fixes |
| [runs/runs.rst](runs/runs.rst) | table and records of the layout and sign-off runs |
