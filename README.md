# Honeybee-TRK

Honeybee-TRK (`trk_top`) is the drift-chamber positron track trigger of a muon-decay trigger ASIC. It takes the hits of all 16 chamber sectors on a 24-bit valid/ready stream, issues each hit twice (left and right of its wire), looks up its azimuth cell in eight curvature columns from a sector table held in two SRAMs, and accumulates a count and two fit sums per cell in eight SRAM banks, one per column, with two ping-pong halves. Once an event is complete its half is scanned, 3x3 local maxima above threshold are found with azimuth wrap-around, and each maximum is fitted and sent as a 32-bit candidate with the back-to-back direction at the timing-counter radius. Tables, thresholds and fit coefficients load over a daisy-chained register ring on its own clock, and so does a sector mask that drops the hits of a dead or noisy chamber sector.

The block is one flat level on sky130 (`sky130_fd_sc_hd` and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros) at ss, 1.60 V, 100 C with a 6% end-of-life derate on top of 5% OCV. Releases 1.0 to 1.3 run `core_clk` at 80 MHz, and release 1.4 is a 90 MHz grade of the same function and footprint. It takes one hit every four cycles, and the 512-cycle scan of one event overlaps the fill of the next.

![Routed trk_top of release 1.4, the 90 MHz grade: eight bank SRAMs in two columns of four, the two table SRAMs at the west, the peak finder and fit in the central spine](runs/routed_release_1_4.png)

Routed layout of release 1.4, from run `release_1_4` (commit 6b6137b). Its `core_clk` tree is in [runs/clock_tree_release_1_4.png](runs/clock_tree_release_1_4.png).

The specification, interface, integration notes, constraints, floorplan, clock tree, ECO, own checks and review table are in [doc/](doc/index.rst). The tools that run each step, their versions and their commands are in [tools/](tools/README.rst).

## Release

**Release 1.4** (commit 6b6137b, run record [release_1_4](runs/release_1_4.rst)) is the release of `trk_top` to chip integration: the 90 MHz grade, `core_clk` at 11.11 ns, with the function of release 1.3 cycle for cycle at the ports and its footprint (outline, ports, pins and pin order). It is a new full layout, signed off under `signoff/trk_top_90mhz.toml`, which includes the grade's locked limits. The grade keeps the long-life corner of the earlier releases: ss, 1.60 V, 100 C with 5% OCV and the 6% late aging derate, hold at every corner fresh and aged, and 0.375 ns and 0.05 ns of setup and hold uncertainty. The period is 11.11 ns rather than 11.111 ns because the testbench keeps time in picoseconds, so half a period must be a whole number of them. From a clean checkout of 6b6137b `make signoff` gives `SIGNOFF PASS`, and `signoff run signoff/trk_top_90mhz.toml --release` gave `SIGNOFF PASS` on 52127bd, which differs from 6b6137b only in the timing report's parser. Releases 1.0 to 1.3 rebuild with their final DEFs identical and sign off under their own configurations (run record [release_1_4](runs/release_1_4.rst) gives where each ran).

### Release 1.4 against release 1.3

- **RTL.** `peak_room` compared the peak queue's next fill plus its reservation with a constant, and the next fill took the fit's pop, the latest signal of the peak finder (26 cells from the queue's `read_index` through the fit's acceptance at sign-off in release 1.3). It is now formed from registers alone for every pop count, with and without an opening event and a second write, and compared ahead; the closing, the second write and the late pop only select among the results. No register is added, removed or renamed, and `make equivalence-rtl-1.3` proves the RTL equal to that of release 1.3 register by register. `serial_mask`, `g_step[0].base[9]` and the `cand_ready` path were tried in the RTL too, and synthesis rebuilt each into the same structure, so they are left to the layout (run record [grade_peak_room](runs/grade_peak_room.rst)).
- **Period.** `CORE_PERIOD` is set once by release (`flow/speed_grade.mk`). For the grade it writes resolved copies of both constraint files and of the design file into `build/g90`, and it clocks the SRAM read simulation, the count-ceiling run and the invariant runs; the hand-off ships the grade's limits and its read-back compares the shipped constraints' period and bounds with them (constraints reference, Budget at 11.11 ns).
- **Layout.** The full flow runs again in `build/g90` with the floorplan, macro columns and orientation, clock tree structure, spares and scan chains of release 1.2, in the release-1.3 footprint. Three flow settings differ (`flow/grade_settings.mk`): a third round of the routed ECO stage gives a clock group that ends more than 0.5 ns before the latest pin one more cell on the extracted wiring; a balance cell that hangs on a trunk line is a `clkbuf_8` or `clkbuf_16`, for the via4 antenna ratio; and the trunk-alone route after the balance gets one pass (run records [grade_skew_trim](runs/grade_skew_trim.rst) and [grade_trunk_cells](runs/grade_trunk_cells.rst)).
- **Lineage.** The tree holds the sources of release 1.4. Releases 1.0, 1.2 and 1.3 are copies made by checked patches (`release/1.0`, `release/1.2`, `release/1.3`), each with its own synthesis at 12.5 ns, and release 1.1 is the ECO on release 1.0.

### How every release rebuilds

| Release | Commit | Sources | Layout | DEF checksum | Configuration |
|---|---|---|---|---|---|
| 1.0 | 8e0154d | `release/1.0` patch, `build/r1.0/src` | full flow, `FLOW_RELEASE=1.0`, `build/r1.0/flow` | `release/1.0/final.def.md5` (`5942659c…`) | `signoff/trk_top_1_0.toml` |
| 1.1 | 8bcefd3 | the release-1.2 copy (`build/r1.2/src`) | functional ECO on 1.0, `build/eco` | `release/1.1/final.def.md5` (`b570a31b…`) | `signoff/trk_top_1_1.toml` |
| 1.2 | d40dfde | `release/1.2` patch, `build/r1.2/src` | full flow, `FLOW_RELEASE=1.2`, `build/flow` | `release/1.2/final.def.md5` (`638bfbe8…`) | `signoff/trk_top_1_2.toml` |
| 1.3 | 4bce5b7 | `release/1.3` patch, `build/r1.3/src` | metal-only ECO on 1.2, `build/r1.3/eco` | `release/1.3/final.def.md5` (`f07cd04d…`) | `signoff/trk_top_1_3.toml` |
| 1.4 | 6b6137b | the tree | full flow, `FLOW_RELEASE=1.4` (the default), `build/g90` | `bf61537a…` (run `release_1_4`) | `signoff/trk_top_90mhz.toml` |

`make base-1.0-check`, `base-1.1-check`, `base-1.2-check` and `base-1.3-check` rebuild each earlier release and compare its final DEF; `make -j4 signoff-lineage SIGNOFF_THREADS=4` signs releases 1.0 to 1.3 off at 12.5 ns, the four runs side by side, and runs the transition check on each. `make signoff` rebuilds releases 1.2 and 1.3, because the grade's `[frozen]` table compares its outline, ports, pins and pin order with the rebuilt release-1.3 final DEF.

### Targets and results of release 1.4

All figures of release 1.4 are of run `release_1_4` (`make signoff` from a clean checkout of 6b6137b) unless the row names another; those of release 1.3 are of run `release_1_3` (4bce5b7).

| Target | Limit | Release 1.4 (90 MHz) | Release 1.3 (80 MHz) |
|---|---|---|---|
| Testbench on the RTL (12 runs, locked release-1.3 bench) | all pass | 12 of 12 at 11.11 ns | 12 of 12 at 12.5 ns |
| Testbench on the synthesized and final netlists | all pass from random starts | 24 of 24 | 24 of 24 |
| Line and branch coverage | 90% | 100%, 99.6% | 100%, 99.6% |
| Mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30); 90% (18 of 20, one more proved equivalent) | 90%; 85% (17 of 20) |
| Sustained rate | at most 4.0 cycles per hit | 4.0 | 4.0 |
| Latency, last hit to first candidate | at most 560 cycles | 543, or 6.03 us (0.75 us sooner than at 80 MHz) | 543 |
| Cells after synthesis | at most 102,000 | 15,751 and 10 SRAMs | 15,296 |
| RTL equal to release 1.3 | proved | register by register (`make equivalence-rtl-1.3`) | — |
| Final netlist equal to the RTL | proved | sign-off's `equiv`; `make equivalence` on the final netlist | proved |
| Footprint of release 1.3 | outline, ports, pins, pin order kept | `[frozen]` 4 of 4, `make check-footprint` passes | — |
| Setup slack, every mode and corner, fresh and aged | not negative | +0.373 ns (func_aged at ss); by path group in [runs/timing_func_aged.rst](runs/timing_func_aged.rst) | +1.073 ns |
| Hold slack, every mode and corner, fresh and aged | not negative | +0.049 ns (ff, aged, func and shift) | +0.095 ns |
| Placed, clock tree, routed and sign-off setup slack at ss, aged | routing from +0.4 ns placed | +0.947, +0.641, +0.314, +0.373 ns (`runs/runs.csv`) | — |
| Clock insertion at ss, aged | 3.5 ns | 2.584 to 3.129 ns over 5,198 clock pins | 2.699 to 3.211 ns |
| Clock skew at ss, aged | 0.6 ns (aim 0.55 ns) | 0.545 ns (0.514 ns fresh; at most 0.276 ns at tt and ff) | 0.512 ns |
| SRAM read registers | not negative at every corner and aging (aim +0.03 ns) | +0.009 ns least (ff, aged); the aim is missed | +0.010 ns |
| SRAM read simulation on the routed netlist at ss and ff | passes, clocked at the grade's period | passes at both with `core_clk` at 11.110 ns | passes at 12.5 ns |
| Transition, clock pins, every mode and corner | 0.5 ns | ss 0.439 ns, tt 0.301 ns, ff 0.228 ns, all at `clkbuf_1_0__f_ring_clk/A` (7,590 clock pins judged) | 0.419 ns at ss |
| Transition, other pins | 0.75 ns or the pin's Liberty limit | ss 0.639 ns, tt 0.381 ns, ff 0.290 ns | 0.626 ns at ss |
| Trunk on met4 and met5 at double width; no other net above met4 | every wire; none | 0 of 153 wires off; 0 of 23,672 routed nets above met4 | 0 of 155; 0 of 24,656 |
| Static IR drop per rail | 3% | 0.68% (12.3 mV at tt, 1.80 V), an estimate | 0.59% |
| Power at sign-off's workload | reported | 103.56 mW | 96.04 mW |
| DRC, LVS, antennas | clean | DRC 0 markers, LVS clean, no antenna violation | clean |
| Scan shift through every chain | all 8 chains | passes on the final netlist | passes |
| Clock-domain crossings | every one listed and of its scheme | 8 of 8 items pass | 8 of 8 |
| Exception endpoints | traced, equal to sign-off's count | 1,544 | 1,544 |
| Hand-off views | built and read back standing alone | 21 files; the shipped constraints' period and bounds equal the shipped grade limits; a copy at 12.5 ns fails | 21 files |
| Releases 1.0 to 1.3 rebuilt | final DEFs identical, each signed off | final DEFs identical; 1.2 and 1.3 `SIGNOFF PASS` on 52127bd, 1.0 and 1.1 `SIGNOFF PASS` on 6b6137b, each with its transition check | — |
| CI | passes with an empty HOME, aim 20 minutes | 31 of 31 steps on 52127bd in 11.4 minutes | 35 of 35 in 19.6 minutes |

## Status

**Release 1.4 is declared at 6b6137b.** From a clean checkout of 6b6137b, `make signoff` gives `SIGNOFF PASS` under `trk_top_90mhz` with 31 checks and the record compared; 45 of its 46 own steps pass, and the one that fails is the listed miss below (run record [release_1_4](runs/release_1_4.rst)). `signoff run signoff/trk_top_90mhz.toml --release` gives `SIGNOFF PASS` on a clean checkout of 52127bd, and releases 1.0 to 1.3 rebuild with identical final DEFs and give `SIGNOFF PASS` under their own configurations, each with its transition check passing. CI passed 31 of 31 steps on 52127bd with an empty HOME in 11.4 minutes; 6b6137b differs from it in the timing report's parser and this README. In the working checkout, beside the lock, `signoff lock` gives `LOCK PASS`. The first release runs of 52127bd lost three processes to the memory limit while six sign-off runs ran side by side; the runs that lost them were repeated with at most three at once (run record [release_1_4](runs/release_1_4.rst)).

Open (listed in [tb/pending](tb/pending) where sign-off has an item):

- **Clock transition in sign-off.** Sign-off's electrical check holds clock pins of a propagated tree to the 0.75 ns data limit and does not judge the SDC's 0.5 ns clock-path limit; tried again on sign-off 1.6d with release 1.4, unchanged. `make check-transition` stands in.
- **Equivalence bad input on the final netlist.** The paired job that proves the final netlist ends every difference planted in it without an answer, because it pairs registers only through a proof and the clock gate clones have no partner; tried again on the grade's final netlist, unchanged. `make equivalence-fault` fails on it and stays in `make signoff` as a listed miss; the search with free registers (`make equivalence-fault-free`) finds the same difference in the final netlist (tools).
- **The `scan_start` mutant is not caught where sign-off's mutants run.** It changes only a bank SRAM's read address while the SRAM's read select is inactive, so no port shows it, and sign-off's design check refuses a bench that reaches inside the design (a bind, or a name below `dut`); its mutants run on a flattened copy of the RTL in which neither the unit's names nor the RTL's assertions remain. A checker bound into the SRAM macros caught it on the RTL and both netlists and was not kept. The project's invariant runs still catch it (`mutant_105_scan_half_between_scans`). So the control figure moves with the draw: 18 of 20 in the release draw, 15 to 20 over the seeds tried (design review, Release 1.4 plan review).
- **Mutant 109** reloads the row tag on every row and changes no state in any run, because the tag it reloads is the one already held. Its assertion (`row_tag_held`) holds in every run, and its equivalence proof ended without an answer, so it is argued, not proved.
- **Read margin aim.** The least SRAM read margin is +0.009 ns at ff, aged, against the +0.03 ns aim; it is not negative at any corner. Slower SRAM pins for the aim took the skew to 0.665 ns, over its limit (run record [grade_skew_trim](runs/grade_skew_trim.rst)).

Weaknesses of release 1.4:

- The read margin of +0.009 ns at ff, aged, is as thin as release 1.2's.
- The skew round of the routed ECO stage, the trunk cells of the balance and the trunk-alone pass were each worked out on this layout only (run records [grade_skew_trim](runs/grade_skew_trim.rst) and [grade_trunk_cells](runs/grade_trunk_cells.rst)). The round adds a cell only where a gap fits one, never on a trunk line, and here it added one `clkbuf_16`. Antennas are still not repaired after the balance; the flow's antenna check reports what the balance leaves.
- Placed slack fell 0.63 ns to sign-off on the first layout and 0.57 ns on the release layout; the routed worst path is the `cand_ready` input, whose scan flops take 0.68 ns of setup at ss.
- The count-ceiling runs, the invariant assertions and the model self-test run on the tree's sources only; releases 1.0 to 1.3 are judged by their sign-off runs in `make signoff-lineage`.
- The patch derivation of the release-1.3 metal-only ECO handles cones of at most three leaves and was run on one change; the wiring check compares DEF text as written.

Latency is counted from the transfer of the last hit, as design review finding R4 settles: events shorter than 129 hits cannot have both one hit every four cycles and 560 cycles from the first offer of their last hit, so the block paces them to one `last` every 516 cycles and holds the stream with `hit_ready`, and the receiver absorbs the back-pressure (integration notes, Limits of the block). Masked hits count for this pacing like any other.

The block holds about 15,800 cells (15,751 after synthesis) and ten SRAMs, in place of the 34,000 of the plan. The function needs no more, and nothing was added to reach the planned size.

Figures on paths into and out of the SRAMs rest on their typical-only timing view and are estimates, and so is the SRAM's share of power and IR drop (3 mW each, as the specification counts it). Flat timing across a hierarchy does not apply: the block is one flat level.

## Build and test

The build needs the installed tools named in [tools/](tools/README.rst), the sky130A kit under `$PDK_ROOT`, OpenROAD's flow scripts under `$FLOW_HOME` (for the sky130hd platform files), KLayout's Python module (`$PYTHON_EXE`), and the sign-off command `signoff`, which judges every result and is required. Every result lands under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command, as CI runs it, on the 90 MHz grade only: the testbench, coverage and mutants by sign-off with the lock, the release copies' checksum bad input, the reference model's self-test and its bad input, the table generator and its bad input, the mutant proof's bad input, the invariant assertions with mutants 1, 6, 105 and 100 and an early release as bad inputs, the masked-hit count from presets with a wrapping count as bad input, the grade step, synthesis, placement in `build/g90` with its worst path by group, sign-off's early run, the floorplan targets, equivalence and its bad input, the exception endpoints, the scan shift on the placed netlist, the four-state simulation |
| `make signoff` | releases 1.2 and 1.3 rebuilt with their DEF checks (and the checksum's bad input), the full flow of the 90 MHz grade in `build/g90` with its worst path by group at placement, clock tree and route, the footprint and floorplan checks, the hand-off views with their read-back and bad inputs (the period's among them), the whole sign-off run under `trk_top_90mhz` with `[frozen]`, the transition check, equivalence of the final netlist, the own checks on the grade's netlist and layout with their bad inputs, the exception endpoints, the committed tables against the grade's layout, the timing report by path group and the count-ceiling run |
| `make signoff-lineage` | releases 1.0 to 1.3 rebuilt with their DEF checks and signed off under their own configurations at 12.5 ns, each with the transition check, and release 1.3's wiring check; `make -j4 signoff-lineage SIGNOFF_THREADS=4` runs the four sign-off runs side by side |
| `make base-1.2-check`, `make signoff-1.2` | release 1.2 rebuilt in `build/flow` from the release-1.2 copy with its final DEF compared with `release/1.2/final.def.md5`, and its sign-off under `signoff/trk_top_1_2.toml` |
| `make base-1.3-check`, `make signoff-1.3` | release 1.2 rebuilt, the metal-only ECO of release 1.3 on it in `build/r1.3/eco` with its final DEF compared with `release/1.3/final.def.md5` (a moved pin as bad input, `base-1.3-check-fault`), and its sign-off under `signoff/trk_top_1_3.toml` |
| `make metal-eco` | release 1.2 rebuilt and checked, the release-1.3 synthesis, and the metal-only ECO in `build/r1.3/eco`: patch, scratch route, splice, final views, GDS and pictures |
| `make check-clocks-compare` | the clock check of the ECO layout against release 1.2's (`build/checks/r1.2`), every figure within 0.002 ns; `check-clocks-compare-fault` runs its bad input |
| `make report-patched-paths` | the worst setup and hold path into each patched register input in the 12 sessions of a finished sign-off run (`PATCHED_RUN`) |
| `make base-1.0-check`, `make signoff-1.0` | release 1.0 rebuilt in `build/r1.0` from `release/1.0` with its DEF checksum compared, and its sign-off under `signoff/trk_top_1_0.toml` |
| `make base-1.1-check`, `make signoff-1.1` | release 1.0 rebuilt, the ECO of release 1.1 on it in `build/eco` with its DEF checksum compared with `release/1.1/final.def.md5`, and its sign-off under `signoff/trk_top_1_1.toml` |
| `make eco` | the ECO of release 1.1 on `build/r1.0`, every view in `build/eco` under the full flow's names |
| `make check-footprint` | die, core, ports, pins and pin order of the grade's `build/g90/1_floorplan.def` (`FOOTPRINT_LAYOUT`) against the release-1.3 final DEF, with two swapped pins as bad input (`check-footprint-fault`) |
| `make synth` | synthesis of the tree's sources at the grade's period to `build/synth/trk_top.v` |
| `make grade-files` | the grade's constraints and design file with `core_clk` resolved to 11.11 ns, in `build/g90` |
| `make report-path-groups` | the worst setup path of each group (register to register, input to register, into and out of the SRAMs, register to output) at ss, aged, on a stage's database (`GROUPS_STAGE`) |
| `make equivalence-rtl-1.3` | the tree's RTL proved equal to the release-1.3 RTL register by register; `equivalence-rtl-1.3-fault` runs its bad input |
| `make sources-1.2`, `make sources-1.3`, `make synth-1.2`, `make synth-1.3` | the release copies in `build/r1.2/src` and `build/r1.3/src` with their checksums compared (a changed patch as bad input, `sources-1.2-fault`), and their syntheses at 12.5 ns |
| `make equivalence-1.3` | the release-1.3 synthesis (or `R13_EQUIV_NETLIST`) proved against the 1.3 RTL |
| `make model-test-1.3`, `make model-test-1.3-fault` | the model's self-test on the release-1.3 copy, and its bad input |
| `make place` | floorplan, power grid, scan insertion and stitching, placement to `build/g90/3_place.{odb,def,v}` (`build/flow` with `FLOW_RELEASE=1.2`) |
| `make finish` | clock tree, routing, clock balance, ECO, final DEF, netlist and GDS in `build/g90/` |
| `make handoff` | GDS, abstract LEF, netlists with and without supply pins, SPEF (slow, typical, fast), Liberty for ss aged and fresh, tt aged and ff fresh and aged, both SDC files with the grade step's files, read back into `build/handoff/listing.txt` |
| `make check-transition` | the transition of every pin in the 12 sessions of a finished sign-off run (`TRANSITION_RUN`), clock-network pins against the clock-path limit of the grade step's `build/grade/limits.sdc` (0.5 ns) and the others against its design limit (0.75 ns) or their Liberty limit, in `build/checks/transition/`; `check-transition-fault` runs its bad inputs |
| `make check-wiring` | the final DEF of the release-1.3 ECO (`WIRING_LAYOUT`) against release 1.2's (`WIRING_BASE`): only the nets of its `touched_nets.txt` changed, nothing on via3 to met5, and components, pins and special nets unchanged; `check-wiring-fault` runs its bad input |
| `make route-transition` | the route stage's clock transition, on the routed DEF extracted as sign-off extracts it and judged by the transition check (part of `make finish`) |
| `make report-timing` | the report of `func_aged` at ss by path group, from a finished sign-off run, in `build/timing/` |
| `make equivalence EQUIV_NETLIST=build/g90/final.v` | proves the final netlist equal to the RTL (by default the placed one) |
| `make count-ceiling` | the masked-hit count from presets at its carries and ceiling, with a wrapping count as bad input (`count-ceiling-fault`) |

Release 1.4, the 90 MHz grade, is the default build (`FLOW_RELEASE=1.4`) in `build/g90`, signed off under `signoff/trk_top_90mhz.toml`. Releases 1.0 to 1.3 are built with `FLOW_RELEASE` set by their own targets, at 12.5 ns, and every flow setting of the grade that differs from release 1.2 stands in `flow/grade_settings.mk`, empty for the other releases.

CI runs the grade's bench, coverage and mutants and stops its layout at placement, to keep its run near 20 minutes. These steps are left to `make signoff`:

- the rebuilds of releases 1.2 and 1.3 with their DEF checks, which give the grade's `[frozen]` start
- the grade's clock tree, routing, final views and GDS (`make finish`), the footprint check on the final DEF and the path groups at the clock tree and route
- the hand-off views with their read-back and bad inputs
- the whole sign-off run of the grade, the transition check and the timing report by path group from it
- equivalence of the final netlist, and the scan shift, clock, trunk, layer and SRAM read checks on the routed layout with their bad inputs
- the committed spare, pin, scan chain, clock, exception and constraint tables against the final layout

The rebuilds of releases 1.0 to 1.3 with their sign-off runs, the patched paths and clock comparison of release 1.3 and its wiring check are left to `make signoff-lineage` and to the release-1.3 targets.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model (SystemVerilog package) and the table generator |
| `tb/` | self-checking top-level testbench and the model's self-test (locked), and the list of open items |
| `tests/` | generated tables and bad inputs (`cases/`), mutant patches, fault patches, own testbenches and the bench SRAM model, the CI and sign-off scripts |
| `constraints/` | functional and scan-shift SDC, with `core_clk`'s period set once in each |
| `grade/` | grade step: derates, limits, trunk widths and placement padding generated from the kit |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, hand-off and check scripts, settings by stage |
| `signoff/` | sign-off configurations of the 90 MHz grade (`trk_top_90mhz.toml`) and of releases 1.0 to 1.3 (`trk_top_1_0.toml` to `trk_top_1_3.toml`), and the locked limits of both grades |
| `eco/` | the release-1.3 change as it was made on the release-1.2 sources at 4bce5b7 (its patch and checksums, from which `release/1.3` is written) and the bench faults of the release-1.3 copy, with the script that wrote them there |
| `release/1.0/`, `release/1.2/`, `release/1.3/` | the patch and checksums that turn the tree's sources into those of each release, the bench faults of the copies, and the final DEF checksums; `release/generate.sh` writes those of 1.2 and 1.3 |
| `release/1.1/` | the checksum of the rebuilt release-1.1 final DEF, and its signal pins for the floorplan of release 1.2 |
| `runs/` | table of runs, run records, sign-off excerpts and the layout pictures |
| `doc/` | reference documents |
| `tools/` | tool commands, synthesis script, versions |
