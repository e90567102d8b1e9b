# Honeybee-TRK

Honeybee-TRK (`trk_top`) is the drift-chamber positron track trigger of a muon-decay trigger ASIC. It takes the hits of all 16 chamber sectors on a 24-bit valid/ready stream, issues each hit twice (left and right of its wire), looks up its azimuth cell in eight curvature columns from a sector table held in two SRAMs, and accumulates a count and two fit sums per cell in eight SRAM banks, one per column, with two ping-pong halves. Once an event is complete its half is scanned, 3x3 local maxima above threshold are found with azimuth wrap-around, and each maximum is fitted and sent as a 32-bit candidate with the back-to-back direction at the timing-counter radius. Tables, thresholds and fit coefficients load over a daisy-chained register ring on its own clock, and so does a sector mask that drops the hits of a dead or noisy chamber sector.

The block is one flat level on sky130 (`sky130_fd_sc_hd` and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros) for 80 MHz at ss, 1.60 V, 100 C with a 6% end-of-life derate on top of 5% OCV. It takes one hit every four cycles, and the 512-cycle scan of one event overlaps the fill of the next.

![Routed trk_top: eight bank SRAMs in two columns of four, the two table SRAMs at the west, the peak finder and fit in the central spine](runs/routed.png)

The specification, interface, integration notes, constraints, floorplan, clock tree, own checks and review table are in [doc/](doc/index.rst). The tools that run each step, their versions and their commands are in [tools/](tools/README.rst).

## Release

**Release 1.0** of `trk_top` to chip integration is declared in this README, at commit 8e0154d. Its views are built by `make handoff` (see Build and test) and described in the integration notes. From clean checkouts of 8e0154d, `make signoff` and `signoff run signoff/trk_top.toml --release` both give `SIGNOFF PASS` (run record [signoff_release](runs/signoff_release.rst)).

### Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Testbench on the RTL (12 runs) | all pass | 12 of 12 pass | `signoff_release`, 8e0154d |
| Testbench on the synthesized and final netlists | all pass from random starts | 24 of 24 pass | `signoff_release`, 8e0154d |
| Line and branch coverage | 90% | 99.7% of lines, 99.2% of branches | `signoff_release`, 8e0154d |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 95% (19 of 20); of the survivors, 1, 6 and 105 caught by the invariant assertions, 109 argued | `signoff_release`, 8e0154d; `make mutant-asserts`, `function_survivors`, 1e97272 |
| Reference model against hand-computed words | all pass | passes | `make model-test`, CI of 3c29b4f |
| Sustained rate | at most 4.0 cycles per hit | 4.0 | bench run `workload`, `signoff_release`, 8e0154d |
| Latency, last hit transferred to first candidate | at most 560 cycles | 543 | bench run `workload`, `signoff_release`, 8e0154d |
| Cells (synthesized) | locked `cells` = 68,000; the synthesized netlist at most 1.5 x 68,000 = 102,000 | 15,048 and 10 SRAMs, COLUMNS = 8 | `signoff_release`, 8e0154d |
| Setup slack, func_aged at ss, 1.60 V, 100 C (aged slow corner) | not negative | +1.228 ns; by path group in [runs/timing_func_aged.rst](runs/timing_func_aged.rst) | `signoff_release`, 8e0154d |
| Setup slack, every mode and corner, fresh and aged | not negative | +1.228 ns worst (func_aged at ss) | `signoff_release`, 8e0154d |
| Hold slack, every mode and corner, fresh and aged | not negative | +0.061 ns worst (func_aged at ff) | `signoff_release`, 8e0154d |
| Trunk: every `clk_trunk_*` wire on met4 or met5 at double width | every wire | 0 of 224 wires off, 407 pieces of pin access | `make check-trunk`, `signoff_release`, 8e0154d |
| Trunk: no other net above met4 | none | 0 of 25,996 routed nets | `make check-layers`, `signoff_release`, 8e0154d |
| Transition at ss, aged | 0.75 ns data, 0.5 ns clock | no net over; worst clock pin 0.450 ns, worst data pin 0.626 ns | electrical check and `make report-timing`, `signoff_release`, 8e0154d |
| Capacitance and fanout | Liberty limits, fanout 16 | no miss (220 SRAM address and mask pins held to 0.1 ns of transition) | `signoff_release`, 8e0154d |
| Clock-domain crossings | every one listed and of its scheme | 8 of 8 items pass | `signoff_release`, 8e0154d |
| Clock insertion at ss, aged | 3.5 ns | 3.33 to 3.88 ns (open) | `make check-clocks`, `signoff_release`, 8e0154d |
| Clock skew at ss, aged | 0.6 ns | 0.545 ns | `make check-clocks`, `signoff_release`, 8e0154d |
| SRAM read registers (estimate) | macro pin later by the register's hold time and the hold uncertainty | +0.015 ns least margin (ff, fresh), all 352 | `make check-clocks`, `signoff_release`, 8e0154d |
| SRAM read registers on the routed netlist, read data unknown from the clock edge | bench passes at ss and ff | passes at both | `make sram-read-sim`, `signoff_release`, 8e0154d |
| Static IR drop per rail | 3% | 0.65% (11.7 mV at tt, 1.80 V), an estimate | `signoff_release`, 8e0154d |
| DRC, LVS, antennas | clean | DRC 0 markers, LVS clean, no antenna violation | `signoff_release`, 8e0154d |
| Scan shift through every chain | all 8 chains | passes on the final netlist | `make scan-sim`, `signoff_release`, 8e0154d |
| Die area | at most 7,000,000 um2 | 6,967,084 um2 (3225.98 x 2159.68 um) | `signoff_release`, 8e0154d |
| Hand-off views | every view built and read back | 21 files, read back | `make handoff`, `signoff_release`, 8e0154d |
| Placed setup slack at ss, aged (trial netlist) | at least -0.625 ns | +1.455 ns | `place_wide_spine`, b6506c2 |

## Release 1.1

Release 1.1 adds the sector mask and the masked-hit count (specification, section Sector mask, and interface, registers 5 and 6 of space 2). On the RTL of 55e43db, sign-off's bench, coverage and mutants pass: 12 of 12 runs, 99.704% of lines and 99.27% of branches, 27 of 30 mutants and 17 of 20 in control logic, with 4.0 cycles per hit and a latency of 543 cycles as before (run record [function_sector_mask](runs/function_sector_mask.rst)). The layout of 1.1 is not built yet, and the targets below are those of release 1.0.

## Status

**Signed off, with one target of the specification open.** `make signoff` from a clean checkout of the release commit 8e0154d (run record `signoff_release`, as `signoff_closing` on e996989 before it) gives `SIGNOFF PASS`: all 29 sign-off checks pass, among them routing with the clock trunk on met5, which the corrected locked limit now allows, and the release bars pass too. Lock, frozen, rebuilt, levels and record have nothing to judge in a clean checkout; `signoff lock` passes in the working checkout. The project's own clock check, which measures what sign-off does not, misses the clock insertion cap at ss, and 16 of the 17 steps of `make signoff` pass.

Open:

- **Clock insertion** (in [signoff/pending](signoff/pending)) at ss, aged, is 3.33 to 3.88 ns against the 3.5 ns cap, measured by the own clock check over every register and SRAM clock pin. Five attempts were made after the first tree (run records `cts_insertion_attempt2`, `cts_attempt3`, `cts_taps_at_groups`, `route_fresh_balance`, `cts_sram_branches`). What limits it is the path from the clock pin at the southwest corner to the far loads: 1.3 ns of feed over 2.6 mm, 0.55 ns in an arm driver at the middle, 0.45 ns in a repeater for loads beyond 600 um, and two or three cells in the leaf, with the SRAM macro pins and their read registers the latest at 3.72 ns before balance. The SRAM branch attempt brought those pins to 2.7 to 3.5 ns on the global route, but its latest pin once routed was 3.81 ns, and it was not adopted. Skew (0.545 ns) meets its 0.6 ns.
- **Mutant 109** of sign-off's draw (108 in the release run's) reloads the row tag on every row. It changes no state in any run, because the tag it reloads is always the one already held; an assertion of that premise (`row_tag_held`) holds on every row of the 12 bench runs and fails on a release moved four reads early. Its equivalence proof ended without an answer, so it is argued and shown on the runs, not proved. Mutants 1, 6 and 105, which change no port either, are now caught by assertions of the invariants they break (`make mutant-asserts`, run record `function_survivors`). Sign-off's mutant bars are met (93% of 30, 95% of 20 in control logic), so this is listed as a miss in the run record and not as a pending item.

Closed: mutant 4 is caught by the bench, and mutants 1, 6 and 105 by invariant assertions; the locked routing limit now allows met5 for the clock trunk, and the own layer check holds every other net below met5 on the routed layout; the read-register rule of design review R8 has a stated margin (the register's hold time and the hold uncertainty) that the clock check holds at every corner, and the gate-level run with read data unknown from the macro's clock edge passes at ss and ff.

Latency is counted from the transfer of the last hit, as design review finding R4 settles: events shorter than 129 hits cannot have both one hit every four cycles and 560 cycles from the first offer of their last hit, so the block paces them to one `last` every 516 cycles and holds the stream with `hit_ready`, and the receiver absorbs the back-pressure (integration notes, Limits of the block).

The block holds about 15,000 cells (15,048 after synthesis) and ten SRAMs, in place of the 34,000 of the plan. The function needs no more, and nothing was added to reach the planned size.

Figures on paths into and out of the SRAMs rest on their typical-only timing view and are estimates, and so is the SRAM's share of power and IR drop (3 mW each, as the specification counts it). Flat timing across a hierarchy does not apply: the block is one flat level.

## Build and test

The build needs the installed tools named in [tools/](tools/README.rst), the sky130A kit under `$PDK_ROOT`, OpenROAD's flow scripts under `$FLOW_HOME` (for the sky130hd platform files), KLayout's Python module (`$PYTHON_EXE`), and the sign-off command `signoff`, which judges every result and is required. Every result lands under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command, as CI runs it: the testbench, coverage and mutants on the RTL by sign-off, the reference model's self-test and its bad input, the table generator and its bad input, the mutant proof's bad input, the invariant assertions on the RTL with mutants 1, 6 and 105, mutant 100 of the release 1.1 draw and an early release as bad inputs, the masked-hit count from presets with a wrapping count as bad input, the grade step, synthesis, the flow through placement, equivalence of the placed netlist, sign-off's early run on the placed layout, the floorplan and scan targets, the scan shift and four-state simulations, each own check on its bad input |
| `make signoff` | the layout rebuilt to GDS and the hand-off views with their read-back, the whole sign-off run, the own checks on the final netlist and routed layout with their bad inputs, and the timing report by path group |
| `make synth` | synthesis to `build/synth/trk_top.v` |
| `make place` | floorplan, power grid, scan insertion and stitching, placement to `build/flow/3_place.{odb,def,v}` |
| `make finish` | clock tree, routing, clock balance, ECO, final DEF, netlist and GDS in `build/flow/` |
| `make handoff` | GDS, abstract LEF, netlists with and without supply pins, SPEF (slow, typical, fast), Liberty for ss aged and fresh, tt aged and ff fresh and aged, both SDC files with the grade step's files, read back into `build/handoff/listing.txt` |
| `make report-timing` | the report of `func_aged` at ss by path group, from a finished sign-off run, in `build/timing/` |
| `make equivalence` | proves the placed netlist equal to the RTL |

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
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | table of runs, run records, sign-off excerpts and the layout pictures |
| `doc/` | reference documents |
| `tools/` | tool commands, synthesis script, versions |
