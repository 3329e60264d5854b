# tnr: motion-compensated temporal noise reducer

`tnr` is the temporal noise reducer of a 1080p frame-rate converter, hardened as one block in IHP SG13G2 at 143 MHz.
It filters each 4:2:2 10-bit pixel against a motion-compensated reference from the previous filtered frame, one pixel per cycle with a constant latency of 20 cycles.
The block holds twelve SRAM macros, and its pipeline and curve entries are clock-gated.
Revision A is built with spare cells in place.
Revision B, its metal-only respin, reads the chroma curve at the larger of the two curve indices, adds the sticky `STATUS.clamp_seen` flag and reads its own stepping in `ID` (0x7A02 against A's 0x7A01), wired from 12 of A's spare cells and two moved tie joins.
Revision C, a metal-only respin of B, lets `rst_n` also reset the register port's `cfg_clk` side through that side's synchronizer, so that no power-up order of the two resets performs a register access that no master made, and reads 0x7A03 in `ID`. It moves two pins of B's layout and uses no spare cell.
Four derivatives have revision B's function: the fast grade `tnr_fast` at 166.7 MHz (6.0 ns) in A's outline and pins, for 1080p72, the compact derivative `tnr_compact` at 143 MHz in an outline of at most 2.25 mm2 (2,474.4 x 907.2 um), the low-power derivative `tnr_lp` at 143 MHz in A's outline and pins, which reads a window-bank word once where B reads it again and takes 43.8 mW against B's 62.3 mW, and the wide-search derivative `tnr_wide` at 143 MHz, which clamps horizontal vectors at ±52 pixels where B clamps at ±20, from a 128-pixel window in 512-word macros, in an outline of 2,404.8 x 1,255.0 um.

![Routed layout of revision A](doc/images/tnr_routed.png)

## Targets and results

Revision A's figures come from the whole sign-off run (`signoff run --record`) of route 6 at commit 08092f3, and revision B's from its whole sign-off run on that layout, both SIGNOFF PASS ([runs/route-6-closure.rst](runs/route-6-closure.rst)).
The spare figures come from `make check-floorplan` in the clean rebuild of commit 9304c1e (`make signoff`, A's placement equal to route 6's), and B's own figures from `make compare-layers revision-b-spares compare-lef`.
Revision C's figures come from its whole sign-off run with `--record` on B's layout at commit b160fa4, SIGNOFF PASS, and its own figures from `make compare-layers-c revision-c-spares compare-lef-c` ([runs/revision-c.rst](runs/revision-c.rst)).

| Target (the specification's) | Revision A (route 6) | Revision B | Revision C |
|---|---|---|---|
| `clk` 143 MHz (7.0 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty | setup slack +0.799 ns (func), +0.799 ns (shift), TNS 0 | +0.184 ns (func), +0.184 ns (shift) | +0.184 ns (func), +0.184 ns (shift) |
| hold at fast and every corner, 50 ps uncertainty | +0.023 ns (fast), +0.137 ns (slow) | +0.023 ns (fast), +0.137 ns (slow) | +0.023 ns (fast), +0.137 ns (slow) |
| `cfg_clk` 27 MHz asynchronous, 1.0 ns uncertainty, shift at 25 MHz | met in both modes, crossings bounded by one `clk` period (7.0 ns) | same | same |
| port budgets: 3.2 ns in and 3.5 ns out (west, east), 3.8 ns (north), 15 ns (south) | met (sign-off sdc and slack checks), port skew 0.10 ns | met, port skew 0.10 ns | met, port skew 0.10 ns |
| one constant latency of at most 24 cycles | 20 cycles in every run | 20 cycles | 20 cycles |
| throughput at least 0.99 pixel per cycle (1920-wide frames) | 1.00 | 1.00 | 1.00 |
| twelve SRAM macros, size (an estimate of about 30,000 cells) | 19,650 cells synthesized and 12 macros, 27,332 placed (with scan, spares, tree and repair) | the same instances | the same instances |
| rectangle about twice as wide as tall | die 2,474.4 x 1,069.7 um (2.65 mm2, goal at most 2.75), ratio 2.31 | unchanged | unchanged |
| 54% starting utilization | 55.2% after placement (scan flops and spares in), 66.1% at sign-off | unchanged | unchanged |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | met, no wire on TopMetal1 or TopMetal2 | met, TopMetal1 and TopMetal2 frozen | met, TopMetal1 and TopMetal2 frozen |
| static IR drop within 2% per rail | 0.07% fed at the TopMetal1 pins | 0.07% | 0.07% |
| spares about 3% of instances, clusters at most 100 um apart, flops clocked and on chains | 3.40% (878 cells of 25,798 instances, 135 clusters on an 88.9 um grid), nearest neighbour at most 93.7 um (`spare_16_flop`), every spare flop on a chain | 12 spares in use, the flag's flop on its leaf and chain | B's 12 in use, none added |
| each change of B and C in at most 30 spare gates | - | 8 gates (lookup change), 3 gates and one flop (flag), none (ID stepping, two joins moved) | none (reset: one pin moved to a copy of `rst_n`, ID: one join moved) |
| no instance added, moved or resized, clock tree unchanged | - | 0 added, 0 moved, 0 resized, 47 nets routed again (frozen check) | 0 added, 0 moved, 0 resized, 4 nets routed again against B |
| every layer below Metal1 as in A | - | 10 layers equal, 85,245 instances | 10 layers equal to B's and A's |
| DRC and LVS | 0 markers (kit deck with the extra rules, without its density rules), LVS clean | 0 markers (the same), LVS clean | 0 markers (the same), LVS clean |
| power at the workload | 62.3 mW (74.2 mW at route 5, with register enables) | 62.3 mW | 62.3 mW |

## Derivatives

Each derivative's figures come from its whole sign-off run with `--record`, and its spare figures from its floorplan check; the detail, target by target, is in [runs/status.rst](runs/status.rst).

| Derivative | Function and clock | Layout (commit) | Setup, hold slack | Die | Power at the workload | Verdict |
|---|---|---|---|---|---|---|
| fast grade `tnr_fast` | B's, 166.7 MHz (6.0 ns), for 1080p72 | route 3 (9304c1e) | +0.120 ns, +0.063 ns | A's outline and pins | 72.5 mW | SIGNOFF PASS |
| compact `tnr_compact` | B's, 143 MHz | route 5 (9dc99a6) | +0.655 ns, +0.055 ns | 2,474.4 x 907.2 um, 2,244,776 um2 (at most 2,250,000) | 62.9 mW | SIGNOFF PASS |
| low-power `tnr_lp` | B's, 143 MHz, window-bank words read once | route 6 (c16d7cd) | +0.373 ns, +0.040 ns | A's outline and pins | 43.83 mW (at most 56.0), 70.4% of B's | SIGNOFF PASS |
| wide-search `tnr_wide` | B's with a horizontal range of ±52 pixels (128-pixel window in 512-word macros), `ID` 0x7A12, 143 MHz | route 1 (30a364e) | +0.418 ns, +0.071 ns | 2,404.8 x 1,255.0 um, 3,017,928 um2 (at most 3,100,000), ratio 1.92 | 71.00 mW, against B's 62.28 mW | SIGNOFF PASS |

The wide-search derivative's routed layout is [doc/images/tnr_wide_routed.png](doc/images/tnr_wide_routed.png), and its read path before and after the window macros' clock branch is in [runs/wide-derivative.rst](runs/wide-derivative.rst).

## Status

Release 1.6 is commit 3d44f60 (record in [runs/release-1.6.rst](runs/release-1.6.rst)). It hands over the views of release 1.5's seven levels, which are unchanged, by corner and checked against each layout ([runs/hand-off-views.rst](runs/hand-off-views.rst)).
A fresh clone of commit 17e797d rebuilt all seven levels from the RTL to GDS, and `make signoff` on it ended in SIGNOFF PASS for each in 75 minutes, with every own check passing, every level's views built and checked, and each record check at 18 of 18; the netlists and routed DEFs equal release 1.5's rebuild byte for byte, and `make views` passed on the same clone.
The landing checks passed on a clean clone of commit f74c46a, 39 of 39 steps in 16 minutes with that rebuild sharing the machine.

Release 1.5 is commit f43b1a6, revision C added to release 1.4 ([runs/release-1.5.rst](runs/release-1.5.rst), [runs/revision-c.rst](runs/revision-c.rst)).
Release 1.4 is commit f30af16, the wide-search derivative added to release 1.3 ([runs/release-1.4.rst](runs/release-1.4.rst)).
Release 1.3 is commit 7d9a9cb, the low-power derivative added to release 1.2 ([runs/release-1.3.rst](runs/release-1.3.rst)).
Earlier releases are 1.2 (commit fefe15a, the compact derivative), 1.1 (commit 0855122, the fast grade) and 1.0 (commit 81e4e91, both revisions), with their records in [runs/](runs/runs.rst) and the full status in [runs/status.rst](runs/status.rst).

Closed:
- specification, ports and registers, integration notes and the design review table, with the reviews of the four derivatives ([doc/design_review.rst](doc/design_review.rst))
- the reference model and the RTL with all twelve macros and 196 clock gates, and the testbench's seven runs passing on A, B, C and the four derivatives, with the horizontal range and revision C as settings (`+wide_search`, `+revision_c`) and the changes against release 1.4 listed with their reasons in [runs/release-1.5.rst](runs/release-1.5.rst) ([runs/status.rst](runs/status.rst))
- layout flow from synthesis to GDS, hand-off views and own checks of A, B and the derivatives ([runs/release-1.2.rst](runs/release-1.2.rst))
- hand-off views of all seven levels by corner: SPEF with the vias' own resistance at maximum, nominal and minimum RC, Liberty by mode and corner with the block's OCV in its checks, no port optimistic by more than 1 ps against the flat layout (tolerance 10 ps), and LEF abstracts that match their DEF and GDS ([runs/hand-off-views.rst](runs/hand-off-views.rst))
- revision B's patch, metal-only change script, sign-off configuration with a frozen table, layer and LEF comparisons and spare-cell map ([runs/route-6-closure.rst](runs/route-6-closure.rst))
- revision C, from a plan section read by a reviewer who had no part in it (DR-66 to DR-71): a patch after B's in which `rst_n` also resets the register port's `cfg_clk` side through that side's synchronizer (an AND ahead of it, the first version, cleared the port's outputs at any moment of a `cfg_clk` cycle, DR-66), a change script that moves two pins of B's layout, its sign-off, layer comparisons with B and A, spare-cell map, LEF comparison with B, views, the testbench's `+revision_c` setting with `random_request` at seed 42 passing, the planted fault without the change, and CI steps ([runs/revision-c.rst](runs/revision-c.rst))
- the fast grade's constraints, outline, placement repair, sign-off, views and CI steps, with no RTL change ([runs/fast-grade.rst](runs/fast-grade.rst))
- the compact derivative's outline derived in the plan and read by a reviewer who had no part in it (DR-47 to DR-55), its floorplan chosen at global route with no overflow, its port buffers, sign-off, views and CI steps, with no RTL change ([runs/compact-derivative.rst](runs/compact-derivative.rst))
- the low-power derivative at 43.83 mW against B's 62.28 mW, from B's power table and a plan section read by a reviewer who had no part in it (DR-56 to DR-61): a tree with full leaf clusters (1.24 mW), and a patch on B's sources that leaves out window-bank reads of words that a macro already holds (18.34 mW), with its sign-off, views, LEF comparison, planted-fault check and CI steps ([runs/low-power-derivative.rst](runs/low-power-derivative.rst))
- the wide-search derivative at ±52 pixels in 3,017,928 um2, from a plan section read by a reviewer who had no part in it (DR-62 to DR-65, fixed in the plan): a patch on B's sources with 512-word window banks, a clock branch from the tree's root that clocks the window macros 0.86 to 0.97 ns ahead of their read-data registers (the stock tree missed by 0.067 ns), its check before routing, sign-off, views, planted-fault check, directed and full-size runs and CI steps ([runs/wide-derivative.rst](runs/wide-derivative.rst))
- the power-up orders that reach a request pending on the `cfg_clk` side, run from a random start on A, B and the low-power and wide-search derivatives in CI ([runs/status.rst](runs/status.rst))
- clock skew, whose rise at route 5 came from weak trunk cells, with the tree now built from buf_4, buf_8 and buf_16 ([runs/route-6-closure.rst](runs/route-6-closure.rst))
- the proof that the input's ready between frames needs no empty-buffer term in functional use, on A and B ([runs/ready-proof.rst](runs/ready-proof.rst))

Open, and what no run checked:
- the workload run of every level now fails below 0.99 pixels per cycle and on a frame gap of more than 1,024 cycles, where release 1.3 only printed them, and the port hash that shows the default runs' stimulus unchanged (`tests/cases/wide_bench/port_hash.sv`) is run by hand, not by a make target ([runs/release-1.4.rst](runs/release-1.4.rst))
- the kit deck's density rules are not run on A, B or any derivative, because the block draws no metal fill, so the chip's fill and density check must cover them ([runs/status.rst](runs/status.rst))
- the rtl check's register comparison is not a full proof, because 448 compare points in A, 442 in B, 415 in the fast grade, 441 in the compact derivative, 442 in the low-power derivative and 418 in the wide-search derivative rest on 20,000 random cycles ([runs/status.rst](runs/status.rst))
- the fast grade's and the low-power derivative's LEF abstracts are compared with A's in outline, pins and obstructions only, and their pins' antenna figures differ, so the chip's antenna check must read each one's own abstract ([doc/integration.rst](doc/integration.rst))
- the fast grade's worst setup path is the register port's crossing at +0.120 ns, and the run was not repeated to win the margin back ([runs/fast-grade.rst](runs/fast-grade.rst))
- with the draw `--seed 2` the mutant `pixels_next == 2'd0` stuck at 1 survives, and no testbench run can kill it ([runs/ready-proof.rst](runs/ready-proof.rst))
- a mutant that inverts one curve entry's gate clock survives in both draws and on every derivative, and no test within the specification sees it ([runs/status.rst](runs/status.rst))
- the sticky run's alignment in revision A rests on the request synchronizer's two stages, and only B's checks confirm it ([runs/status.rst](runs/status.rst))
- A, B and the four derivatives keep the power-up fault that C removes: a request that the `cfg_clk` side powers up holding, with `rst_n` ended before `cfg_rst_n` is first asserted, is performed although no master made it (random-start order `random_request`, seed 42, `make random-start-miss`, a listed miss outside the landing checks). With them the chip must assert `cfg_rst_n` before it releases `rst_n` at power-up, an order that `make random-start-rule` runs on A and B ([doc/integration.rst](doc/integration.rst), [runs/status.rst](runs/status.rst))
- the models are checked only with the specification's driver and ideal clocks at the block's pins, hold at inputs with long wires reads up to 78 ps pessimistic in them, the abstracts' obstructions cover each layer whole so that their check finds only a shrunk one, and each level's `final/tnr.spef` keeps the platform's tenfold low via resistance ([runs/hand-off-views.rst](runs/hand-off-views.rst))
- the four-state run of the RTL cannot see a missing reset on a register that only feeds an `if` condition, and the netlist run covers it ([runs/status.rst](runs/status.rst))
- fast-corner hold is +0.023 ns into a window bank's data pin in A and B, the smallest margin of any signed-off route ([runs/route-6-closure.rst](runs/route-6-closure.rst))
- the static drop is fed at every TopMetal1 pin of the block, and the chip's share of the 2% depends on its own bumps and grid ([doc/integration.rst](doc/integration.rst))
- the power check prices a memory read by the product of two pin probabilities that belong to one net, so the low-power derivative's 43.83 mW understates its power at the true read rates (about 48.6 mW) by more than B's figure does (about 63.4 mW), and the chip's budget should take the higher figure ([doc/plan.rst](doc/plan.rst), section Low-power derivative)
- the low-power derivative's RTL is not proven equal to B's as a whole, because its read enables differ and the macros are compared at their pins, so the testbench covers the whole and a proof by k-induction covers the left-out reads of one macro, whose write check the testbench never reaches ([runs/low-power-derivative.rst](runs/low-power-derivative.rst))
- the compact derivative's north band is 35% full against the street's 51%, and no check holds each cell's distance to a spare, only the clusters' spacing (every cell of route 5 is within 95.3 um of a spare flop) ([runs/compact-derivative.rst](runs/compact-derivative.rst))
- the compact derivative's spares are 2.84% of its placed instances against A's 3.40%, because the grid rule aims at 3% of the cells before spares and repair, and A's larger rows held more points at the 90 um pitch limit ([doc/plan.rst](doc/plan.rst), section Compact derivative)

## Using the repository

The test command, which CI runs on every landing:

    make ci

It lints the RTL and runs the proof of the input's ready between frames and the held-word proof of the low-power derivative, the sign-off command on the sources (lock, design, testbench, mutants, coverage) of A and C, the resets run from a random start on A, B, C and the low-power and wide-search derivatives, C's planted fault, the power-up rule's order on A and B, and the full-size run on A, B, C and the two derivatives.
It synthesizes and places the block, runs the scan-shift and four-state checks on the placed netlist, proves that netlist equal to the RTL, checks the constraints of the placed layout (`signoff run --early`) and holds the placed design to its floorplan and scan targets.
It then synthesizes and places the fast grade and the compact, low-power and wide-search derivatives, proves each placed netlist equal to its RTL (B's, or for the low-power and wide-search derivatives B's with its own patch), and runs `signoff run --early` (on the placed DEF) and the floorplan and scan check on each.

| Target | What it builds or checks |
|---|---|
| `make synth` | netlist in `build/tnr/synth/` |
| `make place` | floorplan, scan, spare cells and placement in `build/tnr/place/` |
| `make timing-placed` | slow-corner func timing of the placed layout |
| `make final` | clock tree, routing, GDS in `build/tnr/final/` |
| `make eco` | revision B from A's final database in `build/tnr_b/final/` |
| `make compare-layers` | B's GDS against A's on every layer below Metal1 |
| `make eco-c`, `make compare-layers-c`, `make revision-c-spares`, `make compare-lef-c` | revision C from B's final database in `build/tnr_c/final/`, its GDS against B's and A's below Metal1, its spare use and map, its LEF abstract against B's |
| `make random-start-c`, `make random-start-c-fault`, `make random-start-rule` | C's random start with seed 42, the same on C's sources without the change (which must fail), and the power-up rule's order on A (`random-start-rule-b` on B) |
| `make request-clear` | the time from `cfg_rst_n` to the cleared request on a level's routed layout (`REQUEST_CLEAR_LEVEL=build/tnr_b`), behind the power-up rule's margin |
| `make revision-b-spares` | spare use of B against A, and the spare-cell map |
| `make compare-lef`, `make compare-lef-fast`, `make compare-lef-lp` | B's, the fast grade's and the low-power derivative's LEF abstracts against A's |
| `make signoff` | the three revisions and the four derivatives from a clean checkout to GDS, then the sign-off command on each and the own checks |
| `make own-checks` | scan shift through every chain and the four-state runs |
| `make views` | hand-off views of all seven levels in their `views/` folders: GDS, LEF, SPEF at maximum, nominal and minimum RC, Liberty by mode and corner, netlist and SDC, with the models checked port by port against the flat layout (`make check-liberty`) and the abstract against the DEF and GDS (`make check-lef`) |
| `make fast-TARGET` | any target above for the fast grade in `build/tnr_fast/` (`make fast-place`, `make fast-gds`, `make fast-timing-placed`, `make fast-check-floorplan`) |
| `make compact-TARGET` | any target above for the compact derivative in `build/tnr_compact/` (`make compact-place`, `make compact-grt`, `make compact-congestion-picture`, `make compact-gds`) |
| `make lp-TARGET` | any target above for the low-power derivative in `build/tnr_lp/` (`make lp-place`, `make lp-gds`, `make lp-write-fault`, the planted fault that its held-word assertion must report) |
| `make wide-TARGET` | any target above for the wide-search derivative in `build/tnr_wide/` (`make wide-place`, `make wide-gds`, `make wide-read-lead`, the window macros' read-clock lead before routing, `make wide-read-clock`, its read path on a sign-off run's layout, `make wide-reach-fault`, the planted fault that its columns assertion must report) |
| `make power-table POWER_RUN=DIR` | power of a whole sign-off run by group, unit and macro, with each macro's read and write rates |
| `make grt`, `make congestion-picture` | the layout to global routing, and the congestion map of that global route |
| `make timing-classes` | worst setup slack by class of path, from a whole sign-off run's layout and parasitics |
| `make random-start` | the resets run from a random start of every register and memory word, eight orders and seeds of the first resets side by side (`make random-start-b`, `make wide-random-start`), and `make random-start-miss`, the listed miss alone |
| `make full-size` | the testbench's run of a 1920 x 1088 frame between two of 64 x 32 (`make full-size-b`, `make wide-full-size`) |
| `make prove` | the proof of the input's ready between frames on A and B, its fault case and the random runs of its harness, and the held-word proof of the low-power derivative with its fault case |

`build/` is a scratch folder, and it may be a link to a larger disk. Nothing in it is committed.
The build needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, KLayout, Verilator, Tcl and Python 3, Yosys with SymbiYosys, ABC and Yices for the proof, the IHP SG13G2 PDK under `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst).
The documents are in [doc/](doc/plan.rst), and the table and records of the runs in [runs/runs.rst](runs/runs.rst).
