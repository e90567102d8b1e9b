# Honeybee-TRK

Honeybee-TRK (`trk_top`) is the drift-chamber positron track trigger of a muon-decay trigger ASIC. It takes the hits of all 16 chamber sectors on a 24-bit valid/ready stream, issues each hit twice (left and right of its wire), looks up its azimuth cell in eight curvature columns from a sector table held in two SRAMs, and accumulates a count and two fit sums per cell in eight SRAM banks, one per column, with two ping-pong halves. Once an event is complete its half is scanned, 3x3 local maxima above threshold are found with azimuth wrap-around, and each maximum is fitted and sent as a 32-bit candidate with the back-to-back direction at the timing-counter radius. Tables, thresholds and fit coefficients load over a daisy-chained register ring on its own clock, and so does a sector mask that drops the hits of a dead or noisy chamber sector.

The block is one flat level on sky130 (`sky130_fd_sc_hd` and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros) for 80 MHz at ss, 1.60 V, 100 C with a 6% end-of-life derate on top of 5% OCV. It takes one hit every four cycles, and the 512-cycle scan of one event overlaps the fill of the next.

![Routed trk_top of release 1.3: eight bank SRAMs in two columns of four, the two table SRAMs at the west, the peak finder and fit in the central spine](runs/routed_release_1_3.png)

Routed layout of release 1.3, from run `release_1_3` (commit 4bce5b7). Its patched nets, beside the bank56 spare cluster, are in [runs/patched_nets_release_1_3.png](runs/patched_nets_release_1_3.png), and the `core_clk` tree of release 1.2, which it keeps, in [runs/clock_tree_release_1_2.png](runs/clock_tree_release_1_2.png).

The specification, interface, integration notes, constraints, floorplan, clock tree, ECO, own checks and review table are in [doc/](doc/index.rst). The tools that run each step, their versions and their commands are in [tools/](tools/README.rst).

## Release

**Release 1.3** (commit 4bce5b7, run record [release_1_3](runs/release_1_3.rst)) is the release of `trk_top` to chip integration. It changes the candidate's quality field from the count of the peak cell divided by 16 to the count divided by 4, held at 7. With 16 trigger wires to a sector, a track's peak cell collects about one update per wire crossed, so almost every peak held fewer than 16 and left the block with quality 0, and the decision logic could not rank candidates. The change is a metal-only ECO on the routed database of release 1.2, whose base layers the parent has placed: six spare cells of the bank56 cluster carry the new logic, and no cell is added, removed, moved, resized or turned. From clean checkouts of 4bce5b7, `make signoff` and `signoff run signoff/trk_top.toml --release` give `SIGNOFF PASS`, and `make signoff-lineage` signs releases 1.0 (commit 8e0154d), 1.1 (commit 8bcefd3) and 1.2 (commit d40dfde) off under their own configurations, each rebuilt with its final DEF identical.

### Release 1.3 against release 1.2

- **Function.** `fitted_quality` in `trk_fit` takes 7 when bit 6 or 5 of the peak count is set, and bits 4 to 2 otherwise (specification, Candidate word). The tree keeps the sources of release 1.2; the RTL, model and testbench of release 1.3 are `eco/sources.patch`, applied to a copy in `build/r1.3/src` and checked against `eco/sources.md5`. The model self-test adds peaks of 3, 4, 27, 28, 32, 40 and 64, the bench an event whose peak holds exactly 40, and two sign-off faults narrow and drop the hold.
- **Patch.** `flow/metal_eco_patch.py` finds the changed register inputs by simulating the release-1.2 and release-1.3 syntheses on the same random register values (the three `fitted_quality` data inputs), takes each one's truth table from its cone in the fresh synthesis, and maps it onto free spares of the nearest cluster with its tie cell for a constant (ECO reference, Metal-only ECO of release 1.3). Bank56 is nearest (152 um; fit 358 um) and takes all six cells: two `nor2_2`, two `nand2_2`, an `a21oi_2` and the `mux2_2` with one input on the tie cell's high output.
- **Masks.** New wiring lies on met1 to met3 with mcon, via and via2: 15 nets, 1,613 um. The base layers and via3, met4, via4 and met5 are those of release 1.2, so the trunk, the power grid and every top-layer wire are unchanged. The 15 nets were routed in a session where every other net was held as special wiring, and only their wiring was spliced into the patched DEF. No antenna violation needed mending.
- **Checks.** `make check-wiring` finds exactly the 15 touched nets changed and nothing on via3 to met5; sign-off's `[frozen]` check gives 0 cells added, removed, resized or moved and 15 nets rerouted. `make check-clocks-compare` finds no read-register figure moved and the mean arrivals at ss and tt, aged, 0.001 ns later. The transition check reads its limits from the grade step's files. The spare table leaves out the spares in use.
- **Lineage.** `make base-1.2-check` rebuilds release 1.2 and compares its final DEF with `release/1.2/final.def.md5` (`638bfbe8…`) before the ECO, which runs in `build/r1.3/eco`. Release 1.2 is signed off under `signoff/trk_top_1_2.toml`.

### Releases 1.0, 1.1 and 1.2, rebuilt

`make base-1.0-check` patches a copy of the sources back to release 1.0 (`release/1.0/sources.patch`, checked against `release/1.0/sources.md5`), runs the full flow with `FLOW_RELEASE=1.0` in `build/r1.0` and compares the final DEF's MD5 with that of run `signoff_release` (`5942659c…`). `make base-1.1-check` then builds the ECO of release 1.1 on it in `build/eco` and compares its final DEF with `release/1.1/final.def.md5` (`b570a31b…`). `make base-1.2-check` runs the full flow of release 1.2 on the tree's sources in `build/flow` and compares its final DEF with `release/1.2/final.def.md5` (`638bfbe8…`). `make signoff` runs all three. `make signoff-lineage` signs releases 1.0, 1.1 and 1.2 off under `signoff/trk_top_1_0.toml`, `signoff/trk_top_1_1.toml` and `signoff/trk_top_1_2.toml`, and runs the transition check on each.

The `[frozen]` table of release 1.2 keeps the ports, pins, pin order and outline of the rebuilt release-1.1 final DEF, and that of release 1.3 the base layers, ports, pins, pin order, outline, clock tree and via3 to met5 of the rebuilt release-1.2 final DEF.

### Targets and results of release 1.3

All figures are of run `release_1_3` (`make signoff` from a clean checkout of 4bce5b7) unless the row names another. Those of releases 1.1 and 1.2 are in their run records.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Testbench on the RTL (12 runs) | all pass | 12 of 12 pass on the release-1.3 copy, and 12 of 12 on the release-1.2 sources (CI) | `release_1_3`, 4bce5b7 |
| Testbench on the synthesized and final netlists | all pass from random starts | 24 of 24 pass | `release_1_3`, 4bce5b7 |
| Line and branch coverage | 90% | 100% of lines, 99.6% of branches (release 1.2: 99.7% and 99.3%) | `release_1_3`, 4bce5b7 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30); 85% (17 of 20, one more proved equivalent). The control draw takes the `scan_start` mutant, which only the invariant assertions catch, in some runs and not in others, on the sources of both releases (17 or 18 of 20); no mutant of the hold is drawn, and the faults `quality_hold_bit_6` and `quality_hold_dropped` stand in for it | `release_1_3`, 4bce5b7 |
| Quality rule, model self-test and bench | counts 3, 4, 27, 28, 32, 40, 64 and 127 give 0, 1, 6, 7, 7, 7, 7, 7; a peak of exactly 40 in the bench | pass; both hold faults caught in `many_peaks+mask_single` | `release_1_3`, 4bce5b7 |
| Sustained rate | at most 4.0 cycles per hit | 4.0 | bench run `workload+mask_workload`, `release_1_3`, 4bce5b7 |
| Latency, last hit transferred to first candidate | at most 560 cycles | 543 | bench run `workload+mask_workload`, `release_1_3`, 4bce5b7 |
| Cells (synthesized) | locked `cells` = 68,000; the synthesized netlist at most 1.5 x 68,000 = 102,000 | 15,296 and 10 SRAMs in the release-1.3 synthesis, COLUMNS = 8; the layout keeps the 15,487 of release 1.2 | `release_1_3`, 4bce5b7 |
| Final netlist equal to the RTL | proved | the ECO's final netlist proved equal to the release-1.3 RTL register by register (`make equivalence-1.3`); equiv against the fresh synthesis and rtl pass | `release_1_3`, 4bce5b7 |
| Metal-only change | no cell added, removed, moved or resized; base layers, via3 to met5, ports, pins, outline and clock tree kept | `[frozen]`: cells added, removed, resized and moved 0, nets rerouted 15, equal to the 15 nets the patch touched; every kept item and layer 0 changes | `release_1_3`, 4bce5b7 |
| Wiring of untouched nets | equal to release 1.2 | 24,962 nets compared, exactly the 15 touched ones changed, nothing on via3 to met5 (`make check-wiring`) | `release_1_3`, 4bce5b7 |
| Releases 1.0, 1.1 and 1.2 rebuilt from this repository | final DEFs identical | identical MD5 for all three | `release_1_3`, 4bce5b7 |
| Setup slack, every mode and corner, fresh and aged | not negative | +1.073 ns worst (func_aged at ss), as release 1.2; by path group in [runs/timing_func_aged.rst](runs/timing_func_aged.rst) | `release_1_3`, 4bce5b7 |
| Hold slack, every mode and corner, fresh and aged | not negative | +0.095 ns worst | `release_1_3`, 4bce5b7 |
| Patched paths | not negative | least setup slack +9.049 ns, least hold slack +0.398 ns over the three patched inputs in 4 modes at 3 corners (`make report-patched-paths`) | `release_1_3`, 4bce5b7 |
| Clock insertion at ss, aged | 3.5 ns | 2.699 to 3.211 ns over 5,198 clock pins | `make check-clocks`, `release_1_3`, 4bce5b7 |
| Clock skew at ss, aged | 0.6 ns (aim 0.55 ns) | 0.512 ns (0.482 ns fresh; at most 0.284 ns at tt and ff) | `make check-clocks`, `release_1_3`, 4bce5b7 |
| Clock figures against release 1.2 | within 0.002 ns | no read-register figure moved; mean arrivals at ss and tt, aged, +0.001 ns (`make check-clocks-compare`) | `release_1_3`, 4bce5b7 |
| SRAM read registers | macro pin early against register late, with credit for the shared path, by the register's hold time and the hold uncertainty (aim +0.03 ns) | +0.010 ns least margin (ff, aged), positive at every corner and aging; the aim is missed | `make check-clocks`, `release_1_3`, 4bce5b7 |
| SRAM read registers on the routed netlist, read data unknown from the clock edge | bench passes at ss and ff | passes at both, with the release-1.3 bench | `make sram-read-sim`, `release_1_3`, 4bce5b7 |
| Trunk: every `clk_trunk_*` wire on met4 or met5 at double width | every wire | 0 of 155 wires off | `make check-trunk`, `release_1_3`, 4bce5b7 |
| Trunk: no other net above met4 | none | 0 of 24,656 routed nets | `make check-layers`, `release_1_3`, 4bce5b7 |
| Transition, clock pins, every mode, fresh and aged | 0.5 ns, read from the grade step | ss 0.419 ns, tt 0.281 ns, ff 0.205 ns, all at `clkbuf_1_0__f_ring_clk/A` (7,830 clock pins judged) | `make check-transition`, `release_1_3`, 4bce5b7 |
| Transition, other pins | 0.75 ns, read from the grade step, or the pin's tighter Liberty limit | ss 0.626 ns, tt 0.372 ns, ff 0.268 ns | `make check-transition`, `release_1_3`, 4bce5b7 |
| Transition of releases 1.0, 1.1 and 1.2 | as above | pass: worst clock pin 0.450 ns at ss (1.0, 1.1) and 0.419 ns (1.2); other pins 0.626 ns (1.0), 0.700 ns (1.1) and 0.626 ns (1.2) | `make check-transition` in `make signoff-lineage`, `release_1_3`, 4bce5b7 |
| Clock-domain crossings | every one listed and of its scheme | 8 of 8 items pass | `release_1_3`, 4bce5b7 |
| Static IR drop per rail | 3% | 0.59% (10.7 mV at tt, 1.80 V), an estimate | `release_1_3`, 4bce5b7 |
| DRC, LVS, antennas | clean | DRC 0 markers, LVS clean, no antenna violation | `release_1_3`, 4bce5b7 |
| Scan shift through every chain | all 8 chains | passes on the final netlist; seven chains of 739 or 740 flops and one of 102 | `make scan-sim`, `release_1_3`, 4bce5b7 |
| Die area | at most 7,000,000 um2 | 6,967,084 um2 (3225.98 x 2159.68 um), the footprint of release 1.1 | `release_1_3`, 4bce5b7 |
| Hand-off views | every view built and read back, standing alone | 21 files, read back; shipped budgets equal to the real ones at every corner, aging and mode; timing views within their limits of the block | `make handoff`, `release_1_3`, 4bce5b7 |
| Exception endpoints | traced by exception, equal to sign-off's count | 1,544 (1,160 in release 1.0, 1,548 in 1.1, 1,544 in 1.2), every line equal | `make exception-endpoints`, `release_1_3`, 4bce5b7 |
| CI | passes with an empty HOME, aim 20 minutes | 35 of 35 steps in 19.6 minutes | `.ci/run`, c124480 |

## Status

**Release 1.3 is declared at 4bce5b7.** From a clean checkout of it, `make signoff` gives `SIGNOFF PASS` with 31 checks and the record compared (the lock, which lies beside the working checkout, is compared there: `LOCK PASS`), and its own steps pass but one, the listed miss below (49 of 50). `signoff run signoff/trk_top.toml --release` gives `SIGNOFF PASS`, and `make signoff-lineage` gives `SIGNOFF PASS` for releases 1.0, 1.1 and 1.2 with their transition checks passing. CI passed 35 of 35 steps on c124480, which differs from 4bce5b7 in the record, the pending list, the README, the pictures and the ECO's copy of its routed DEF under the name that the trunk check's bad input reads.

Open (listed in [signoff/pending](signoff/pending)):

- **Clock transition in sign-off.** Sign-off's electrical check holds clock pins of a propagated tree to the 0.75 ns data limit and does not judge the SDC's 0.5 ns clock-path limit; tried again on sign-off 1.6d with release 1.3, unchanged. `make check-transition` stands in, with 0.419 ns at ss as its worst clock pin.
- **Equivalence bad input on the final netlist.** The paired job that proves the final netlist ends every difference planted in it without an answer, because it pairs registers only through a proof and the 183 gate clones have no partner; tried again on the release-1.3 final netlist, unchanged. `make equivalence-1.3-fault` fails on it and stays in `make signoff` as a listed miss; the search with free registers (`make equivalence-1.3-fault-free`) finds the same difference in the final netlist (tools).
- **Mutant 109** (110 in the current draw) reloads the row tag on every row and changes no state in any run, because the tag it reloads is the one already held. An assertion of that premise (`row_tag_held`) holds on every row of the 12 bench runs and fails on a release moved four reads early, but its equivalence proof ended without an answer, so it is argued, not proved. Mutants 2, 6, 100 and 105 (106 in the current draw) change no port and are caught by the invariant assertions (`make mutant-asserts`), and mutant 14 by the own runs from presets (`make count-ceiling`).

Weaknesses of release 1.3:

- Sign-off's control draw of mutants takes the `scan_start` mutant in some runs and not in others, on the release-1.2 sources as on the release-1.3 copy, so its figure is 17 or 18 of 20 (18 in run `release_1_2`, 17 in run `release_1_3`). No mutant of the new hold is drawn; two sign-off faults stand in for one.
- The patch derivation handles cones of at most three leaves and trees of at most four spare cells, and maps each changed input apart, sharing only equal inner functions. It was run on this one change only.
- Bank56 was taken as the nearest cluster by its distance from the changed registers and their sources (152 um), not the fit cluster that the plan named (358 um).
- The metal-only checks compare wiring as the DEF writes it. A change that the writer would express the same way, such as a rewritten via definition, is caught only by the comparison of the `VIAS` section.
- The least SRAM read margin is +0.010 ns at ff, aged, against an aim of +0.03 ns, as in release 1.2 (run record [route_feed_segments](runs/route_feed_segments.rst)).
- The feed's second segment reaches 0.401 ns at ss, and the SRAM address pins are 12 ps under their 0.1 ns view limit at ss, as in release 1.2.
- The count-ceiling runs and the invariant assertions run on the release-1.2 sources, whose counters and control logic release 1.3 does not change.

Latency is counted from the transfer of the last hit, as design review finding R4 settles: events shorter than 129 hits cannot have both one hit every four cycles and 560 cycles from the first offer of their last hit, so the block paces them to one `last` every 516 cycles and holds the stream with `hit_ready`, and the receiver absorbs the back-pressure (integration notes, Limits of the block). Masked hits count for this pacing like any other.

The block holds about 15,500 cells (15,487 after synthesis) and ten SRAMs, in place of the 34,000 of the plan. The function needs no more, and nothing was added to reach the planned size.

Figures on paths into and out of the SRAMs rest on their typical-only timing view and are estimates, and so is the SRAM's share of power and IR drop (3 mW each, as the specification counts it). Flat timing across a hierarchy does not apply: the block is one flat level.

## Build and test

The build needs the installed tools named in [tools/](tools/README.rst), the sky130A kit under `$PDK_ROOT`, OpenROAD's flow scripts under `$FLOW_HOME` (for the sky130hd platform files), KLayout's Python module (`$PYTHON_EXE`), and the sign-off command `signoff`, which judges every result and is required. Every result lands under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command, as CI runs it: the testbench, coverage and mutants on the RTL by sign-off, the same on the release-1.3 copy with its checksums' bad input, its model self-test and bad input, synthesis and equivalence, the reference model's self-test and its bad input, the table generator and its bad input, the mutant proof's bad input, the invariant assertions on the RTL with mutants 1, 6 and 105, mutant 100 of the release 1.1 draw and an early release as bad inputs, the masked-hit count from presets with a wrapping count as bad input, the grade step, synthesis, the release 1.2 flow through placement with sign-off's early run, the floorplan targets, equivalence and the scan shift on its placed netlist, the four-state simulation, each own check on its bad input |
| `make signoff` | releases 1.0, 1.1 and 1.2 rebuilt with their DEF checks, the floorplan targets of 1.0 and the footprint, floorplan and clock checks of 1.2, the metal-only ECO of release 1.3 with its wiring check, the hand-off views of 1.3 with their read-back and bad inputs, the whole sign-off run of release 1.3 with `[frozen]`, the transition check and the patched paths from it, equivalence of the ECO's final netlist with the 1.3 RTL, the own checks on the 1.3 netlist and layout with their bad inputs and the clock figures compared with 1.2, the exception endpoints, the committed tables against the 1.3 layout, and the timing report by path group |
| `make signoff-lineage` | the sign-off runs of releases 1.0, 1.1 and 1.2 under their own configurations, each with the transition check, apart from `make signoff` |
| `make base-1.2-check`, `make signoff-1.2` | release 1.2 rebuilt in `build/flow` with its final DEF compared with `release/1.2/final.def.md5`, and its sign-off under `signoff/trk_top_1_2.toml` |
| `make metal-eco` | release 1.2 rebuilt and checked, the release-1.3 synthesis, and the metal-only ECO in `build/r1.3/eco`: patch, scratch route, splice, final views, GDS and pictures |
| `make check-clocks-compare` | the clock check of the ECO layout against release 1.2's (`build/checks/r1.2`), every figure within 0.002 ns; `check-clocks-compare-fault` runs its bad input |
| `make report-patched-paths` | the worst setup and hold path into each patched register input in the 12 sessions of a finished sign-off run (`PATCHED_RUN`) |
| `make base-1.0-check`, `make signoff-1.0` | release 1.0 rebuilt in `build/r1.0` from `release/1.0` with its DEF checksum compared, and its sign-off under `signoff/trk_top_1_0.toml` |
| `make base-1.1-check`, `make signoff-1.1` | release 1.0 rebuilt, the ECO of release 1.1 on it in `build/eco` with its DEF checksum compared with `release/1.1/final.def.md5`, and its sign-off under `signoff/trk_top_1_1.toml` |
| `make eco` | the ECO of release 1.1 on `build/r1.0`, every view in `build/eco` under the full flow's names |
| `make check-footprint` | die, core, ports, pins and pin order of `build/flow/1_floorplan.def` (`FOOTPRINT_LAYOUT`) against the release-1.1 DEF in `build/eco`, with two swapped pins as bad input (`check-footprint-fault`) |
| `make synth` | synthesis to `build/synth/trk_top.v` |
| `make sources-1.3`, `make synth-1.3`, `make equivalence-1.3` | the release-1.3 sources in `build/r1.3/src` with their checksums compared (a changed patch as bad input, `sources-1.3-fault`), their synthesis to `build/r1.3/synth/trk_top.v`, and its proof against the 1.3 RTL |
| `make model-test-1.3`, `make model-test-1.3-fault` | the model's self-test on the release-1.3 copy, and its bad input |
| `make place` | floorplan, power grid, scan insertion and stitching, placement to `build/flow/3_place.{odb,def,v}` |
| `make finish` | clock tree, routing, clock balance, ECO, final DEF, netlist and GDS in `build/flow/` |
| `make handoff` | GDS, abstract LEF, netlists with and without supply pins, SPEF (slow, typical, fast), Liberty for ss aged and fresh, tt aged and ff fresh and aged, both SDC files with the grade step's files, read back into `build/handoff/listing.txt` |
| `make check-transition` | the transition of every pin in the 12 sessions of a finished sign-off run (`TRANSITION_RUN`), clock-network pins against the clock-path limit of the grade step's `build/grade/limits.sdc` (0.5 ns) and the others against its design limit (0.75 ns) or their Liberty limit, in `build/checks/transition/`; `check-transition-fault` runs its bad inputs |
| `make check-wiring` | the final DEF of the release-1.3 ECO (`WIRING_LAYOUT`) against release 1.2's (`WIRING_BASE`): only the nets of its `touched_nets.txt` changed, nothing on via3 to met5, and components, pins and special nets unchanged; `check-wiring-fault` runs its bad input |
| `make route-transition` | the route stage's clock transition, on the routed DEF extracted as sign-off extracts it and judged by the transition check (part of `make finish`) |
| `make report-timing` | the report of `func_aged` at ss by path group, from a finished sign-off run, in `build/timing/` |
| `make equivalence EQUIV_NETLIST=build/flow/final.v` | proves the final netlist equal to the RTL (by default the placed one) |
| `make count-ceiling` | the masked-hit count from presets at its carries and ceiling, with a wrapping count as bad input (`count-ceiling-fault`) |

Release 1.2 is built by the full flow in `build/flow` (`FLOW_RELEASE=1.2`, the default) in the footprint of release 1.1: the core size of 1.1 and the pins of its rebuilt final DEF, which `release/1.1/pins.tcl` holds (floorplan, Pins). Its sign-off configuration is `signoff/trk_top_1_2.toml`, whose `[frozen]` table keeps the ports, pins, pin order and outline of `build/eco/final.def`.

Release 1.3 changes the candidate quality to the peak count divided by 4, held at 7. The tree keeps the sources of release 1.2, and `make sources-1.3` writes the 1.3 sources to `build/r1.3/src` by applying `eco/sources.patch` to a copy, checked against `eco/sources.md5`. Its sign-off configuration is `signoff/trk_top.toml`, which takes the copy's design file, its synthesis in `build/r1.3/synth` and the layout in `build/r1.3/eco`, with a `[frozen]` table against the rebuilt release-1.2 final DEF.

CI runs the bench, coverage and mutants on the release-1.2 sources and on the release-1.3 copy, and stops the layout at placement, to keep its run near 20 minutes. These steps are left to `make signoff`:

- the rebuilds of releases 1.0 and 1.1 with their DEF checks, the floorplan targets of release 1.0 and the spare table's bad inputs
- the release 1.2 clock tree, routing, final views and GDS (`make finish`) with its DEF check, and the footprint check on the final DEF
- the metal-only ECO of release 1.3, its wiring check and clock comparison
- the hand-off views with their read-back and bad inputs
- the whole sign-off run of release 1.3, the transition check, the patched paths and the timing report by path group from it
- equivalence of the ECO's final netlist with the 1.3 RTL, and the scan shift, clock, trunk, layer and SRAM read checks on the routed layout with their bad inputs
- the committed spare, pin, scan chain, clock and constraint tables against the final layout
- the sign-off runs of releases 1.0, 1.1 and 1.2, including release 1.2's frozen check against release 1.1, are left to `make signoff-lineage`

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model (SystemVerilog package) and the table generator |
| `tb/` | self-checking top-level testbench and the model's self-test |
| `tests/` | generated tables and bad inputs (`cases/`), mutant patches, fault patches, own testbenches and the bench SRAM model, the CI and sign-off scripts |
| `constraints/` | functional and scan-shift SDC |
| `grade/` | grade step: derates, limits, trunk widths and placement padding generated from the kit |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, hand-off and check scripts, settings by stage |
| `signoff/` | sign-off configurations of release 1.3 (`trk_top.toml`), release 1.2 (`trk_top_1_2.toml`) and the rebuilt releases 1.0 and 1.1, the locked limits and the open items |
| `eco/` | the patch that turns the sources into those of release 1.3, their checksums, and the bench faults for the copy, with the script that writes them |
| `release/1.0/` | the patch, checksums and bench fault that rebuild release 1.0 from the sources of release 1.1 |
| `release/1.1/` | the checksum of the rebuilt release-1.1 final DEF, and its signal pins for the floorplan of release 1.2 |
| `runs/` | table of runs, run records, sign-off excerpts and the layout pictures |
| `doc/` | reference documents |
| `tools/` | tool commands, synthesis script, versions |
