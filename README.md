# tnr: motion-compensated temporal noise reducer

`tnr` is the temporal noise reducer of a 1080p frame-rate converter, hardened as one block
in IHP SG13G2 at 143 MHz. It filters each 4:2:2 10-bit pixel against a motion-compensated
reference from the previous filtered frame, which it reads back from the frame store
through a 32 x 64 pixel window cache, and mixes the two by recursion factors from
programmable luma and chroma curves scaled by a per-frame noise estimate. One pixel enters
and one leaves each cycle, with a constant latency of 20 cycles. The block holds twelve
SRAM macros. Revision A is built with spare cells in place; revision B, its metal-only
respin, is specified but not built yet.

![Routed layout of revision A](doc/images/tnr_routed.png)

## Targets and results

Figures come from the whole sign-off run (`make signoff-run`) of route 4, the layout of
commit 71e72c4 (RTL of commit 6cfd002), and from the testbench's workload run; the
floorplan figures come from `make check-floorplan` on its placement. The run records are
in [runs/](runs/runs.rst).

| Target (the specification's) | Result |
|---|---|
| `clk` 143 MHz (7.0 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty | setup slack +0.410 ns (func), +0.410 ns (shift), TNS 0 |
| hold at fast and every corner, 50 ps uncertainty | hold slack +0.051 ns (fast), +0.127 ns (slow) |
| `cfg_clk` 27 MHz asynchronous, 1.0 ns uncertainty; shift at 25 MHz | met in both modes; crossings bounded by one `clk` period |
| port budgets: 3.2 ns in and 3.5 ns out (west, east), 3.8 ns (north), 15 ns (south) | met (sign-off sdc and slack checks) |
| one constant latency of at most 24 cycles | 20 cycles in every run |
| throughput at least 0.99 pixel per cycle (1920-wide frames) | 1.00 |
| about 30,000 cells, twelve SRAM macros | 25,800 synthesized, 33,643 placed (with scan, spares, tree and repair), 12 macros |
| rectangle about twice as wide as tall | die 2,474.4 x 1,107.5 um, ratio 2.23 |
| 54% starting utilization | 55.0% after placement (scan flops and spares in); 65.3% at sign-off |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | met (routing check); no wire on TopMetal1 or TopMetal2 |
| static IR drop within 2% per rail | 0.06% (VDD), 0.05% (VSS) fed at the 50 TopMetal1 pins; the flow's own vectorless estimate reads 1.00% and 1.07% |
| spares about 3% of instances, clusters at most 100 um apart, flops clocked and on chains | 2.93% (943 cells, 145 clusters), nearest neighbour at most 92.7 um, every spare flop on a chain |
| DRC and LVS | 0 markers (kit deck with the extra rules), LVS clean |
| power at the workload | 74.4 mW |

## Status

Revision A is routed to GDS and its whole sign-off run passes every check but `record`,
which needs the committed `runs/signoff.csv` (see below). The RTL is frozen at commit
6cfd002: after it, an RTL change needs a reason from a report, a review or a failing test,
written in its commit and in `runs/`.

Closed:

- specification, ports and registers, integration notes and the design review table
  (`doc/`);
- the reference model and the RTL with all twelve macros; the testbench's six runs pass, its
  mutants are caught (30 of 30, and 20 of 20 in control logic) and it covers at least 90% of
  lines and branches;
- the layout flow from synthesis to GDS with the hand-off views, and the own checks (floorplan and scan targets,
  scan shift through every chain, four-state runs).

Open:

- revision B, the metal-only respin, is specified (kept nets and registers, the testbench's
  `+revision_b` model) but not built, so its ECO, sign-off configuration and layer
  comparison against A do not exist yet;
- both revisions report the same `ID` value (interface, open points);
- with another draw (`--seed 2`) one mutant survives: `pixels_next == 2'd0` stuck at 1 in
  the input's ready (tnr_input), which no run reaches yet;
- the four-state run of the RTL cannot see a missing reset on a register that only feeds an
  `if` condition; the netlist run covers it;
- the fill's `credits_in_range` assertion fires on a run from a random start before the
  first reset, so the RTL runs start from reset;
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
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the own checks |
| `make own-checks` | scan shift through every chain and the four-state runs |
| `make views` | hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) in `build/tnr/views/` |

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
