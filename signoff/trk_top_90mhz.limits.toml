kind = "block"
kit = "sky130hd"
cells = 68000                     # twice the planned 34,000

[limits]
ir_drop_pct = 3.0                 # per rail, with 3 mW for each SRAM

[timing]
max_slew_ns = 0.75                # data nets; clock nets 0.5 ns in the SDC
max_fanout = 16

# functional modes (func_aged, func_fresh): the 90 MHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func_*"]
period_ns = 11.11
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "ring_clk"
modes = ["func_*"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# scan shift modes (shift_aged, shift_fresh): every clock at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift_*"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# hit stream from the abutting receiver
[[timing.port]]
name = ["hit_*"]
modes = ["func_*"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# candidates to the decision logic across the die
[[timing.port]]
name = ["cand_*"]
modes = ["func_*"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func_*"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# scan shift at 20 MHz
[[timing.port]]
name = "*"
modes = ["shift_*"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["cand_*"]
load_ff = 20.0

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# signals on met1 to met4; the clock trunk on met4 and met5 at double width,
# so met5 carries clock nets and the project's own checks keep every other net below it
[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0 }

# sustained workload
[[goal]]
figure = "bench_cycles_per_hit"
max = 4.0

# last hit to first candidate
[[goal]]
figure = "bench_latency_cycles"
max = 560

# outline at 45% starting utilization (3225.5 x 2159.7 um, RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 7000000
