# tnr: motion-compensated temporal noise reducer

`tnr` is the temporal noise reducer of a 1080p frame-rate converter, hardened as one block in IHP SG13G2 at 143 MHz. It filters each 4:2:2 10-bit pixel against a motion-compensated reference from the previous filtered frame, one pixel per cycle with a constant latency of 20 cycles, and holds twelve SRAM macros, with its pipeline and curve entries clock-gated. Revision A is built with spare cells in place, and revision B, its metal-only respin, reads the chroma curve at the larger of the two curve indices, adds the sticky `STATUS.clamp_seen` flag and reads its own stepping in `ID` (0x7A02 against A's 0x7A01), wired from 12 of A's spare cells and two moved tie joins. Revision C, a metal-only respin of B that moves two pins of B's layout and uses no spare cell, lets `rst_n` also reset the register port's `cfg_clk` side through that side's synchronizer, so that no power-up order of the two resets performs a register access that no master made, and reads 0x7A03 in `ID`.

![Routed layout of revision A](doc/images/tnr_routed.png)

## Targets and results
The figures of all three revisions come from their whole sign-off runs (`signoff run --record`) on the layout made at commit fbf75ad, each SIGNOFF PASS, and the spare figures from `make check-floorplan` on that layout ([runs/spare-reach.rst](runs/spare-reach.rst)). B's change script wires 12 spare cells at that commit, as in release 1.9, and C's moves two pins. Their spare and layer checks (`make revision-b-spares compare-layers`, `make revision-c-spares compare-layers-c`) pass in the clean rebuild of commit e217f62, whose layouts equal those runs' ([runs/release-1.10.rst](runs/release-1.10.rst)).

| Target (the specification's) | Revision A | Revision B | Revision C |
|---|---|---|---|
| `clk` 143 MHz (7.0 ns) at slow, 1.08 V, 125 C, 5% OCV, 0.2 ns setup uncertainty | setup slack +0.696 ns (func), +0.696 ns (shift), TNS 0 | +0.536 ns (func), +0.536 ns (shift) | +0.536 ns (func), +0.536 ns (shift) |
| hold at fast and every corner, 50 ps uncertainty | +0.105 ns (fast), +0.288 ns (slow) | +0.106 ns (fast), +0.288 ns (slow) | +0.106 ns (fast), +0.288 ns (slow) |
| `cfg_clk` 27 MHz asynchronous, 1.0 ns uncertainty, shift at 25 MHz | met in both modes, crossings bounded by one `clk` period (7.0 ns) | same | same |
| port budgets: 3.2 ns in and 3.5 ns out (west, east), 3.8 ns (north), 15 ns (south) | met (sign-off sdc and slack checks), port skew 0.08 ns | met, port skew 0.08 ns | met, port skew 0.08 ns |
| one constant latency of at most 24 cycles | 20 cycles in every run | 20 cycles | 20 cycles |
| throughput at least 0.99 pixel per cycle (1920-wide frames) | 1.00 | 1.00 | 1.00 |
| twelve SRAM macros, size (an estimate of about 30,000 cells) | 19,650 cells synthesized and 12 macros, 27,959 placed (with scan, spares, tree and repair) | the same instances | the same instances |
| rectangle about twice as wide as tall | die 2,474.4 x 1,069.7 um (2.65 mm2, goal at most 2.75), ratio 2.31 | unchanged | unchanged |
| 54% starting utilization | 54.1% at the floorplan, 55.3% after placement (scan flops and spares in), 66.6% at sign-off | unchanged | unchanged |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | met, no wire on TopMetal1 or TopMetal2 | met, TopMetal1 and TopMetal2 frozen | met, TopMetal1 and TopMetal2 frozen |
| static IR drop within 2% per rail | 0.07% fed at the TopMetal1 pins | 0.07% | 0.07% |
| spares about 3% of instances, clusters at most 100 um apart, flops clocked and on chains | 3.22% (840 spare gates and flops of 26,119 placed instances, in 140 clusters of six laid band by band on a 90 um grid with 280 tie cells besides; 3.00% of the 27,959 cells at sign-off), nearest neighbour at most 90.7 um (`spare_138_flop`), every placed cell within 100 um of a spare flop, every spare flop on a chain | 12 spares in use, the flag's flop on its leaf and chain | B's 12 in use, none added |
| each change of B and C in at most 30 spare gates | - | 8 gates (lookup change), 3 gates and one flop (flag), none (ID stepping, two joins moved) | none (reset: one pin moved to a copy of `rst_n`, ID: one join moved) |
| no instance added, moved or resized, clock tree unchanged | - | 0 added, 0 moved, 0 resized, 51 nets routed again (frozen check) | 0 added, 0 moved, 0 resized, 4 nets routed again against B |
| every layer below Metal1 as in A | - | base layers unchanged (frozen check), 10 layers equal with 85,492 instances | base layers unchanged against B (frozen check), 10 layers equal to B's and A's |
| DRC and LVS | 0 markers (kit deck with the extra rules, without its density rules), LVS clean | 0 markers (the same), LVS clean | 0 markers (the same), LVS clean |
| power at the workload | 63.4 mW | 63.4 mW | 63.4 mW |

## Derivatives
Four derivatives have revision B's function, and the wide-search derivative clamps horizontal vectors at ±52 pixels where B clamps at ±20. Each derivative's figures come from its whole sign-off run with `--record` on its layout made at commit fbf75ad, and its spare figures from its floorplan check. Their detail, target by target, is in [runs/status.rst](runs/status.rst#fast-grade-against-the-targets), and the fast grade's routed layout is [doc/images/tnr_fast_routed.png](doc/images/tnr_fast_routed.png) (its late read clock in [runs/fast-grade-routes-4-5.rst](runs/fast-grade-routes-4-5.rst)). The wide-search derivative's routed layout is [doc/images/tnr_wide_routed.png](doc/images/tnr_wide_routed.png), and its read path before and after the window macros' clock branch is in [runs/wide-derivative.rst](runs/wide-derivative.rst).

| Derivative | Function and clock | Layout (commit) | Setup, hold slack | Die | Power at the workload | Verdict |
|---|---|---|---|---|---|---|
| fast grade `tnr_fast` | B's, 166.7 MHz (6.0 ns), for 1080p72 | fbf75ad | +0.333 ns, +0.076 ns | A's outline and pins | 74.2 mW | SIGNOFF PASS |
| compact `tnr_compact` | B's, 143 MHz | fbf75ad | +0.501 ns, +0.060 ns | 2,474.4 x 907.2 um, 2,244,776 um2 (at most 2,250,000) | 62.9 mW | SIGNOFF PASS |
| low-power `tnr_lp` | B's, 143 MHz, window-bank words read once | fbf75ad | +0.663 ns, +0.118 ns | A's outline and pins | 44.38 mW (at most 56.0), 70.0% of B's | SIGNOFF PASS |
| wide-search `tnr_wide` | B's with a horizontal range of ±52 pixels (128-pixel window in 512-word macros), `ID` 0x7A12, 143 MHz | fbf75ad | +0.289 ns, +0.108 ns | 2,404.8 x 1,258.7 um, 3,027,018 um2 (at most 3,100,000), ratio 1.91 | 71.21 mW, against B's 63.43 mW | SIGNOFF PASS |

## Status
Release 1.10 is the commit that adds its record ([runs/release-1.10.rst](runs/release-1.10.rst)), and its figures come from the whole sign-off runs with `--record` of the seven layouts made at commit fbf75ad and from the clean rebuild of commit e217f62, whose layouts equal them byte for byte. It lays the spare clusters band by band, so that every placed cell of every level lies within 100 um of a spare flop, holds the clusters in place through legalization and lays every level out again once ([runs/spare-reach.rst](runs/spare-reach.rst)): setup +0.696 ns in A and +0.536 ns in B, fast hold at least +0.060 ns on every level. `make signoff` on a fresh clone of e217f62 ended in SIGNOFF PASS for each level, with all 58 steps passing and each record check at 18 of 18. The landing checks passed on a clean clone of e217f62, 39 of 39 steps. Earlier releases and their commits are listed in [runs/status.rst](runs/status.rst), and their records in [runs/](runs/runs.rst).

Closed:
- [the specification, ports and registers, integration notes and design review table, with the reviews of the derivatives and of C](runs/status.rst#documents-and-design-review)
- [the reference model, the RTL with twelve macros and 196 clock gates, and the testbench's seven runs on every level](runs/status.rst#reference-model-rtl-and-testbench)
- [the layout flow from synthesis to GDS, the hand-off views and the own checks](runs/status.rst#layout-flow-and-own-checks)
- [the spares counted without their tie cells, six in each cluster, 2.95 to 3.24% of each level's placed instances](runs/status.rst#spare-count-without-the-tie-cells)
- [the spare clusters laid band by band, every placed cell within 100 um of a spare flop on every level](runs/status.rst#spare-reach-over-the-rows)
- [the hand-off views of all seven levels by corner, checked against the flat layout](runs/status.rst#hand-off-views-of-all-seven-levels)
- [the correlation of the flow's timing with the sign-off's on all seven layouts](runs/status.rst#flow-and-sign-off-correlation), [the handed-over databases with the technology's via resistance](runs/status.rst#handed-over-databases-with-the-technology-s-via-resistance) and [the via resistance trial of revision A](runs/status.rst#via-resistance-trial-of-revision-a)
- [revision B's patch, change script, sign-off with a frozen table, comparisons and spare-cell map](runs/status.rst#revision-b)
- [revision C from its reviewed plan section, with its patch, change script, sign-off and planted fault](runs/status.rst#revision-c)
- [the fast grade, with no RTL change, at +0.333 ns of setup and +0.076 ns of fast hold](runs/status.rst#fast-grade), and [each corner's RC in the flow of every level](runs/status.rst#corner-rc-in-the-flow)
- [the compact derivative, with no RTL change](runs/status.rst#compact-derivative)
- [the low-power derivative at 44.38 mW against B's 63.43 mW](runs/status.rst#low-power-derivative)
- [the wide-search derivative at ±52 pixels in 3,027,018 um2, with the window macros' clock branch](runs/status.rst#wide-search-derivative)
- [the power-up orders that reach a request pending on the `cfg_clk` side, from a random start in CI](runs/status.rst#power-up-orders-from-a-random-start)
- [clock skew, with the tree built from buf_4, buf_8 and buf_16](runs/status.rst#clock-skew)
- [the proof that the input's ready between frames needs no empty-buffer term, on A and B](runs/status.rst#proof-of-the-ready-between-frames)

Open, and what no run checked:
- [the workload run now fails below 0.99 pixels per cycle and on a frame gap of more than 1,024 cycles, and the port hash of its stimulus is run by hand, by no make target](runs/status.rst#limits-of-the-workload-run)
- [the kit deck's density rules are not run on any level, so the chip's fill and density check must cover them](runs/status.rst#density-rules)
- [the rtl check's register comparison is not a full proof, because 440 to 450 compare points per level rest on random cycles](runs/status.rst#register-comparison-of-the-rtl-check)
- [the fast grade's and the low-power derivative's abstracts are compared with A's in outline, pins and obstructions only, because their antenna figures differ, so the chip's antenna check must read each one's own](runs/status.rst#antenna-figures-of-the-fast-grade-and-the-low-power-derivative)
- [the fast grade's setup margin rests on its read registers' later clock, whose lead is checked only in `make signoff`](runs/status.rst#read-clock-of-the-fast-grade)
- [with the draw `--seed 2` the mutant `pixels_next == 2'd0` stuck at 1 survives, and no testbench run can kill it](runs/status.rst#surviving-mutant-of-the-draw-with-seed-2)
- [a mutant that inverts one curve entry's gate clock survives on every level, and no test within the specification sees it](runs/status.rst#surviving-mutant-of-a-curve-entry-s-gate-clock)
- [the sticky run's alignment in revision A is confirmed only by B's checks](runs/status.rst#sticky-run-in-revision-a)
- [A, B and the four derivatives keep the power-up fault that C removes (`make random-start-miss`, a listed miss outside the landing checks), so the chip must assert `cfg_rst_n` before it releases `rst_n`](runs/status.rst#power-up-fault-of-a-b-and-the-derivatives)
- [the models are checked only with the specification's driver and ideal clocks, and read hold at long-wire inputs up to 78 ps pessimistic](runs/status.rst#scope-of-the-model-check), and [the abstract check finds only a shrunk obstruction](runs/status.rst#abstract-check)
- [the flow's extraction reads short nets high and long nets a little low against the sign-off's](runs/status.rst#the-flow-s-view-of-the-slow-corner), and [the router's timer reads some output ports and hold paths more pessimistic than the sign-off's](runs/status.rst#timers-of-the-correlation)
- [the wide-search derivative's read-clock lead is checked before routing only in `make signoff`](runs/status.rst#read-clock-lead-of-the-wide-search-derivative), and [its abstract and models are compared with no other level's](runs/status.rst#views-of-the-wide-search-derivative)
- [the four-state run of the RTL cannot see a missing reset on a register that only feeds an `if` condition](runs/status.rst#missing-resets-in-the-four-state-run)
- [the chip's share of the 2% static drop depends on its own bumps and grid](runs/status.rst#chip-share-of-the-static-drop)
- [the power check understates memory reads, so the chip's budget should take about 49.2 mW for the low-power derivative](runs/status.rst#memory-reads-in-the-power-check)
- [the low-power derivative's RTL is not proven equal to B's as a whole, and the held words' write check never acts in the testbench](runs/status.rst#equivalence-of-the-low-power-derivative-s-rtl)
- [the hold repair after routing ends above its 0.07 ns aim in the flow (69 to 255 hold buffers), while the sign-off reads +0.060 ns of fast hold in the compact derivative and +0.076 ns in the fast grade, on frame-store inputs](runs/spare-reach.rst#left-open)

## Using the repository
The test command, which CI runs on every landing, is `make ci`. It lints, proves and simulates the sources and takes revision A and the four derivatives through placement, and [doc/building.rst](doc/building.rst) lists its steps and every make target. The documents are in [doc/](doc/plan.rst), and the table and records of the runs in [runs/runs.rst](runs/runs.rst). The via resistance trial of revision A (`make rc-trial-TARGET`) is outside `make signoff` and the landing checks, and its record's figures come from the trial's files at commit 7ebff37.
The build needs the `signoff` command (the project's sign-off), GNU make and patch, OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, KLayout, Verilator, Tcl and Python 3, Yosys with SymbiYosys, ABC and Yices for the proof, the IHP SG13G2 PDK under `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools listed with their versions and steps in [tools/README.rst](tools/README.rst).
