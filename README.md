# Honeybee-TRK

Honeybee-TRK (`trk_top`) is the drift-chamber positron track trigger of a muon-decay trigger ASIC. It takes the hits of all 16 chamber sectors on a 24-bit valid/ready stream, issues each hit twice (left and right of its wire), looks up its azimuth cell in eight curvature columns from a sector table held in two SRAMs, and accumulates a count and two fit sums per cell in eight SRAM banks, one per column, with two ping-pong halves. Once an event is complete its half is scanned, 3x3 local maxima above threshold are found with azimuth wrap-around, and each maximum is fitted and sent as a 32-bit candidate with the back-to-back direction at the timing-counter radius. Tables, thresholds and fit coefficients load over a daisy-chained register ring on its own clock.

The block is one flat level on sky130 (`sky130_fd_sc_hd` and ten `sky130_sram_2kbyte_1rw1r_32x512_8` macros) for 80 MHz at ss, 1.60 V, 100 C with a 6% end-of-life derate on top of 5% OCV. It takes one hit every four cycles, and the 512-cycle scan of one event overlaps the fill of the next.

![Routed trk_top: eight bank SRAMs in two columns of four, the two table SRAMs at the west, the peak finder and fit in the central spine](runs/routed.png)

The specification, interface, constraints, floorplan, clock tree, own checks and review table are in [doc/](doc/index.rst). The tools that run each step, their versions and their commands are in [tools/](tools/README.rst).

## Status

**Not signed off.** The block is routed and streamed at full size, and the last sign-off run (`signoff_fresh_balance`, `make signoff` from a clean checkout of 8358efa) gives `SIGNOFF OPEN`: 28 checks pass, and routing is open on its one pending item. The own checks pass but one. The open items stand in [signoff/pending](signoff/pending) with their figures:

- The locked limit `[routing] top_layer = "met4"` bars clock nets from met5, while the specification routes the clock trunk on met4 and met5 at double width. The trunk is kept as specified, and the item stays open until the limit and the specification agree.
- Clock insertion at ss, aged, is 3.33 to 3.88 ns against 3.5 ns, after four attempts since the first tree (run records `cts_insertion_attempt2`, `cts_attempt3`, `cts_taps_at_groups`, `route_fresh_balance`).

The trunk check passes since the trunk nets are routed alone on met4 and met5 before the other nets (`route_trunk_first`). The RTL was frozen at 06a9e27 and changed at 9268e52 for two cases of a second review of the plan: the registers that drive the table pins are reset at clock edges, and a ring command cut off by a core reset is answered 00 and not executed ([doc/design_review.rst](doc/design_review.rst)).

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Testbench on the RTL (12 runs) | all pass | 12 of 12 pass | `signoff_fresh_balance`, 8358efa |
| Testbench on the synthesized and final netlists | all pass from random starts | 24 of 24 pass | `signoff_fresh_balance`, 8358efa |
| Line and branch coverage | 90% | 99.7% of lines, 99.2% of branches | `signoff_fresh_balance`, 8358efa |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 95% (19 of 20) | `function_survivors`, f4e56b8 |
| Reference model against hand-computed words | all pass | passes | `make model-test`, CI of 8358efa |
| Sustained rate | at most 4.0 cycles per hit | 4.0 | bench run `workload`, 8358efa |
| Latency, last hit to first candidate | at most 560 cycles | 543 | bench run `workload`, 8358efa |
| Cells (synthesized) | planned 34,000; at most 1.5 x 68,000 | 15,048 and 10 SRAMs, COLUMNS = 8 | `signoff_fresh_balance`, 8358efa |
| Setup slack, func_aged at ss (aged slow corner) | not negative | +1.228 ns | `signoff_fresh_balance`, 8358efa |
| Hold slack, every mode and corner | not negative | +0.061 ns worst (ff, aged) | `signoff_fresh_balance`, 8358efa |
| Setup slack, every mode and corner | not negative | +1.228 ns worst (func_aged at ss) | `signoff_fresh_balance`, 8358efa |
| Slew, capacitance, fanout | 0.75 ns data, 0.5 ns clock, 16 | no miss (220 SRAM address and mask pins held to 0.1 ns) | `signoff_fresh_balance`, 8358efa |
| Clock-domain crossings | every one listed and of its scheme | 8 of 8 items pass | `signoff_fresh_balance`, 8358efa |
| Clock insertion at ss, aged | 3.5 ns | 3.33 to 3.88 ns (open) | `make check-clocks`, `signoff_fresh_balance`, 8358efa |
| Clock skew at ss, aged | 0.6 ns | 0.545 ns | `make check-clocks`, `signoff_fresh_balance`, 8358efa |
| SRAM read registers ahead of their macro (estimate) | every one | +0.012 ns least, at tt | `make check-clocks`, `signoff_fresh_balance`, 8358efa |
| SRAM read registers on the routed netlist, read data unknown from the clock edge | bench passes at ss and ff | passes at both | `make sram-read-sim`, `function_survivors`, 4a5343b |
| Trunk on met4 and met5 at double width | every segment | 0 of 224 wires off, 407 pieces of pin access | `make check-trunk`, `signoff_fresh_balance`, 8358efa |
| Static IR drop per rail | 3% | 0.65% (11.7 mV), an estimate | `signoff_fresh_balance`, 8358efa |
| DRC, LVS, antennas | clean | DRC 0 markers, LVS clean, no antenna violation | `signoff_fresh_balance`, 8358efa |
| Scan shift through every chain | all 8 chains | passes on the final netlist | `make scan-sim`, `signoff_fresh_balance`, 8358efa |
| Outline | about 3:2, 45% starting utilization | 3225.5 x 2159.7 um die, 45.26% at the floorplan | `runs/place_wide_spine.rst`, b6506c2 |
| Placed setup slack at ss, aged (trial netlist) | at least -0.625 ns | +1.455 ns | `runs/place_wide_spine.rst`, b6506c2 |

Figures on paths into and out of the SRAMs rest on their typical-only timing view and are estimates, and so is the SRAM's share of power and IR drop (3 mW each, as the specification counts it). Flat timing across a hierarchy does not apply: the block is one flat level. The measured size of about 15,000 cells replaces the planned 34,000, and nothing was added to reach it.

## Build and test

The build needs the installed tools named in [tools/](tools/README.rst), the sky130A kit under `$PDK_ROOT`, OpenROAD's flow scripts under `$FLOW_HOME` (for the sky130hd platform files), KLayout's Python module (`$PYTHON_EXE`), and the sign-off command `signoff`, which judges every result and is required. Every result lands under `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command, as CI runs it: the testbench, coverage and mutants on the RTL by sign-off, the reference model's self-test and its bad input, the table generator and its bad input, the grade step, synthesis, the flow through placement, equivalence of the placed netlist, sign-off's early run on the placed layout, the floorplan and scan targets, the scan shift and four-state simulations, each own check on its bad input |
| `make signoff` | the layout rebuilt to GDS and the hand-off views, the whole sign-off run, and the own checks on the final netlist and routed layout |
| `make synth` | synthesis to `build/synth/trk_top.v` |
| `make place` | floorplan, power grid, scan insertion and stitching, placement to `build/flow/3_place.{odb,def,v}` |
| `make finish` | clock tree, routing, clock balance, ECO, final DEF, netlist and GDS in `build/flow/` |
| `make handoff` | GDS, LEF, Liberty and SPEF for the slow and fast corners, netlist and SDC in `build/handoff/` |
| `make equivalence` | proves the placed netlist equal to the RTL |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model (SystemVerilog package) and the table generator |
| `tb/` | self-checking top-level testbench and the model's self-test |
| `tests/` | generated tables and bad inputs (`cases/`), fault patches, own testbenches, the CI and sign-off scripts |
| `constraints/` | functional and scan-shift SDC |
| `grade/` | grade step: derates, limits, trunk widths and placement padding generated from the kit |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and check scripts, settings by stage |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | table of runs, run records and the layout pictures |
| `doc/` | reference documents |
| `tools/` | tool commands, synthesis script, versions |
