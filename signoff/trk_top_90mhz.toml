# release 1.4, the 90 MHz grade: the full flow on the tree's sources in build/g90, with the constraints
# and design file that make writes there with core_clk at 11.11 ns
include = "signoff/trk_top_90mhz.limits.toml"
design = "build/g90/design.json"
patience = 3

# stage names an earlier DEF of the flow for the frozen check, such as -D stage=1_floorplan
[vars]
layout = "build/g90"
stage = "final"

[files]
synth = "build/synth/trk_top.v"
def = "$layout/$stage.def"
gds = "$layout/final.gds"

# timing modes
# func_aged is the main mode. AGING picks the derates that the SDC reads from the grade step.
[[mode]]
name = "func_aged"
sdc = ["build/g90/constraints/func.sdc"]
vars = { AGING = "aged" }

[[mode]]
name = "func_fresh"
sdc = ["build/g90/constraints/func.sdc"]
vars = { AGING = "fresh" }

[[mode]]
name = "shift_aged"
sdc = ["build/g90/constraints/shift.sdc"]
vars = { AGING = "aged" }

[[mode]]
name = "shift_fresh"
sdc = ["build/g90/constraints/shift.sdc"]
vars = { AGING = "fresh" }

# SRAM with the run-time views of the grade step
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns, which no cell meets at ss; the run-time view holds them to 0.1 ns, met by a buffer placed at the pin"

# crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_config.acknowledge"]
reason = "four-phase handshake between the ring node and the configuration unit, through a two-flop synchronizer each way"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_*", "u_config.read_data", "u_config.command_done"]
reason = "the command register, the read-data register and the done mark hold still from before the request or acknowledge that qualifies them until the other side has taken them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func_aged", "func_fresh"]
reason = "asserted asynchronously and released through the reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift_aged", "shift_fresh"]
reason = "scan_mode passes both resets straight to the flops in shift, where the tester drives them as timed inputs"

# scan, inserted at layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped and stitched after the floorplan; the RTL declares the scan ports and ties scan_out low"

# grade step
[[fault]]
name = "grade_loose_clock_transition"
patch = "tests/faults/grade_loose_clock_transition.patch"
command = "tclsh grade/grade.tcl"
says = "is looser than the kit's"

# table pins under a core reset
[[fault]]
name = "table_phase_async_reset"
patch = "tests/faults/table_phase_async_reset.patch"
fails = "bench"

# sector mask
[[fault]]
name = "sector_mask_ignored"
patch = "tests/faults/sector_mask_ignored.patch"
fails = "bench"

[[fault]]
name = "sector_mask_not_latched"
patch = "tests/faults/sector_mask_not_latched.patch"
fails = "bench"

[[fault]]
name = "count_clear_drops_hit"
patch = "tests/faults/count_clear_drops_hit.patch"
fails = "bench"

# quality held at 7
[[fault]]
name = "quality_hold_bit_6"
patch = "tests/faults/quality_hold_bit_6.patch"
fails = "bench"

[[fault]]
name = "quality_hold_dropped"
patch = "tests/faults/quality_hold_dropped.patch"
fails = "bench"

# the footprint of release 1.3: outline, ports, pins and pin order of its rebuilt final DEF
[frozen]
start = "build/r1.3/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
