# release 1.1, the ECO rebuilt by make base-1.1-check on the rebuilt release 1.0, in build/eco, with the RTL of the release-1.2 copy (the RTL of 1.1)
include = "signoff/trk_top.limits.toml"
design = "build/r1.2/src/design.json"
patience = 3

[vars]
layout = "build/eco"

[files]
synth = "build/r1.2/synth/trk_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# timing modes
# func_aged is the main mode. AGING picks the derates that the SDC reads from the grade step.
[[mode]]
name = "func_aged"
sdc = ["constraints/func.sdc"]
vars = { AGING = "aged" }

[[mode]]
name = "func_fresh"
sdc = ["constraints/func.sdc"]
vars = { AGING = "fresh" }

[[mode]]
name = "shift_aged"
sdc = ["constraints/shift.sdc"]
vars = { AGING = "aged" }

[[mode]]
name = "shift_fresh"
sdc = ["constraints/shift.sdc"]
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
patch = "release/1.2/faults/table_phase_async_reset.patch"
fails = "bench"

# sector mask
[[fault]]
name = "sector_mask_ignored"
patch = "release/1.2/faults/sector_mask_ignored.patch"
fails = "bench"

[[fault]]
name = "sector_mask_not_latched"
patch = "release/1.2/faults/sector_mask_not_latched.patch"
fails = "bench"

[[fault]]
name = "count_clear_drops_hit"
patch = "release/1.2/faults/count_clear_drops_hit.patch"
fails = "bench"

# release 1.1 as a functional ECO on the routed layout of release 1.0
[frozen]
start = "build/r1.0/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new clock leaf copies, spares, the resized pin leaf of table_low clk0, and the new registers
  "eco_clk_leaf_*", "spare_*", "clkbuf_leaf_0_clk_sram_leaf_10", "u_input.event_open*",
  "u_input.event_mask[*", "u_input.dropped*", "u_config.sector_mask[*", "u_config.masked_hits[*",
  # gates of the old cones that lost every load and were swept
  "hold12025", "hold12053", "hold12067", "hold13001",
  "hold13008", "hold13009", "hold13013", "hold13014",
  "hold13018", "load_slew8141", "load_slew8142", "load_slew8152",
  "load_slew8153", "load_slew8154", "load_slew8156", "load_slew8157",
  "rebuffer1711", "rebuffer1712", "rebuffer1713", "rebuffer1717",
  "rebuffer1720", "rebuffer1721", "rebuffer1722", "rebuffer1724",
  "rebuffer1739", "rebuffer3298", "rebuffer3301", "rebuffer3302",
  "rebuffer3303", "rebuffer3984", "rebuffer3985", "rebuffer3986",
  "rebuffer3987", "rebuffer4033", "rebuffer4034", "rebuffer4267",
  "rebuffer4268", "rebuffer4269", "rebuffer4270", "rebuffer4271",
  "rebuffer4272", "rebuffer4273", "rebuffer4294", "rebuffer4659",
  "rebuffer4660", "rebuffer6202", "rebuffer6203", "rebuffer6205",
  "rebuffer6206", "rebuffer6207", "rebuffer6208", "rebuffer6209",
  "rebuffer6210", "rebuffer6211", "rebuffer6212", "rebuffer6213",
  "rebuffer6214", "rebuffer6839", "rebuffer6995", "rebuffer6996",
  "rebuffer7066", "rebuffer7067", "rebuffer717", "rebuffer718",
  "rebuffer720", "rebuffer721", "rebuffer722", "rebuffer7220",
  "rebuffer723", "rebuffer726", "rebuffer727", "rebuffer7310",
  "rebuffer735", "rebuffer736", "rebuffer737", "rebuffer738",
  "rebuffer742", "rebuffer743", "rebuffer745", "rebuffer746",
  "rebuffer749", "rebuffer750", "rebuffer753", "rebuffer754",
  "rebuffer755", "rebuffer7558", "rebuffer756", "rebuffer8625",
  "rebuffer8626", "rebuffer8627", "rebuffer8665", "rebuffer8666",
  "rebuffer8667", "rebuffer8668", "rebuffer9170", "u_config._117_",
  "u_config._118_", "u_config._123_", "u_config._126_", "u_config._134_",
  "u_config._140_", "u_config._141_", "u_config._142_", "u_config._143_",
  "u_config._144_", "u_config._145_", "u_config._146_", "u_config._147_",
  "u_config._148_", "u_config._151_", "u_config._152_", "u_config._155_",
  "u_config._156_", "u_config._157_", "u_config._158_", "u_config._159_",
  "u_config._160_", "u_config._161_", "u_config._162_", "u_config._163_",
  "u_config._164_", "u_config._165_", "u_config._166_", "u_config._167_",
  "u_config._168_", "u_config._169_", "u_config._170_", "u_config._171_",
  "u_config._172_", "u_config._173_", "u_config._174_", "u_config._175_",
  "u_config._176_", "u_config._177_", "u_config._178_", "u_config._179_",
  "u_config._180_", "u_config._181_", "u_config._182_", "u_config._183_",
  "u_config._184_", "u_config._185_", "u_config._186_", "u_config._187_",
  "u_config._188_", "u_config._189_", "u_config._190_", "u_config._191_",
  "u_config._192_", "u_config._193_", "u_config._194_", "u_config._195_",
  "u_config._196_", "u_config._197_", "u_config._198_", "u_config._199_",
  "u_config._200_", "u_config._201_", "u_config._202_", "u_config._203_",
  "u_config._204_", "u_config._205_", "u_config._206_", "u_config._207_",
  "u_config._208_", "u_config._209_", "u_config._210_", "u_config._211_",
  "u_config._212_", "u_config._213_", "u_config._214_", "u_config._215_",
  "u_config._216_", "u_config._217_", "u_config._218_", "u_config._219_",
  "u_input._038_", "u_input._041_", "u_input._042_", "u_input._043_",
  "u_input._044_", "u_input._045_", "u_input._046_", "u_input._047_",
  "u_input._048_", "u_input._051_", "u_input._052_", "u_input._053_",
  "u_input._054_", "u_input._055_", "u_input._056_", "u_input._057_",
  "u_input._058_", "u_input._059_", "u_input._060_", "u_input._061_",
  "u_input._062_", "u_input._063_", "u_input._064_", "u_input._065_",
  "u_input._066_", "u_input._067_", "u_input._068_", "u_input._069_",
  "u_input._070_", "u_input._071_", "u_input._072_", "u_input._073_",
  "u_lookup._0615_"
]
reason = "eco_clk_leaf_* are copies of a leaf driver and its balance cell for new registers out of reach of a leaf with room; spare_* are the spare clusters, whose two flops each count as clock sinks; clkbuf_leaf_0_clk_sram_leaf_10 is resized from clkbuf_4 to clkbuf_8 and moved by its new width, because the new wiring in the table channel made table_low clk0 the latest core_clk pin, past the skew budget; the u_input and u_config registers named are new in release 1.1 and hang on core_clk leaves; the listed gates fed only the old data inputs of rewired registers and were swept"
