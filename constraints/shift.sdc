source /opt/signoff/sdc.tcl

# generated rules
# Derates and limits come from the grade step in build/grade. AGING, a Tcl or environment
# variable, picks the aged or fresh derates, and the flow times aged.
set grade_dir [file join [file dirname [info script]] .. build grade]
set aging aged
if {[info exists ::env(AGING)]} { set aging $::env(AGING) }
if {[info exists ::AGING]} { set aging $::AGING }
if {$aging ni {aged fresh}} { error "AGING is '$aging', not aged or fresh" }

# clocks
# The tester shifts every chain at 20 MHz. core_period is the functional period, which bounds the
# crossings, set once here as in the functional constraints.
set core_period 12.5
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join $grade_dir derate_$aging.sdc]
source [file join $grade_dir limits.sdc]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {hit_valid hit_data[*] cand_ready ring_in ring_update}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {core_rst_n ring_rst_n scan_en scan_mode scan_in[*]}]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {cand_valid cand_data[*]}]

# scan shift
# scan_en = 1 shifts every chain and opens every clock gate. scan_mode = 1 passes both resets
# straight to the flops and holds the SRAM chip selects off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# core_clk ports
# Chains 0 to 6 run on core_clk. With the synchronizers bypassed the tester drives core_rst_n as a
# timed input, so it keeps its recovery and removal checks.
set core_edge [at_mean_arrival core_clk]
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 20.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 20.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

set_input_delay {*}$core_edge -max 20.0 [get_ports {hit_valid hit_data[*] cand_ready core_rst_n}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {hit_valid hit_data[*] cand_ready core_rst_n}]
set_output_delay {*}$core_edge -max 20.0 [get_ports {hit_ready cand_valid cand_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {hit_ready cand_valid cand_data[*]}]

# ring_clk ports
# Chain 7 runs on ring_clk, and ring_rst_n is a timed input like core_rst_n.
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 20.0 [get_ports {scan_in[7] ring_in ring_update ring_rst_n}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[7] ring_in ring_update ring_rst_n}]
set_output_delay {*}$ring_edge -max 20.0 [get_ports {scan_out[7] ring_out}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[7] ring_out}]

# crossings between core_clk and ring_clk
# No chain mixes the clocks, so only the functional handshake crosses, and it keeps the bound of
# functional mode: one core_clk period each way and no hold check between the asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
