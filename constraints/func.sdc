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
# core_period is set once here; a build of another speed grade writes a copy with its own value.
set core_period 12.5
create_clock -name core_clk -period $core_period [get_ports core_clk]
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

# scan held off
# scan_en and scan_mode are 0 in functional mode, which passes the functional data into every
# scan flop, lets the reset synchronizers drive the resets and frees the SRAM chip selects.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# scan_in reaches only the scan inputs of the first flop of each chain, which scan_en = 0 ignores.
set_case_analysis 0 [get_ports scan_in[*]]

# core_clk ports
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 4.5 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core_edge -max 4.5 [get_ports hit_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports hit_ready]

set_input_delay {*}$core_edge -max 6.5 [get_ports cand_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports cand_ready]
set_output_delay {*}$core_edge -max 6.5 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {cand_valid cand_data[*]}]

# ring_clk ports
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 20.0 [get_ports {ring_in ring_update}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in ring_update}]
set_output_delay {*}$ring_edge -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out]

# resets
# Each reset is asserted asynchronously and released through the synchronizer of its own clock.
# The zero input delay only gives each reset a clock, so that check_setup finds no unclocked input.
# The bound is one period of that clock to the synchronizer flops, with no removal or hold check.
set_input_delay {*}$core_edge 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_edge 0.0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 50.0
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between core_clk and ring_clk
# The clocks are asynchronous. Only the handshake crosses: request and acknowledge through two-flop
# synchronizers, and the command and read-data registers, which hold still while the handshake that
# qualifies them passes. One core_clk period bounds every path each way, well inside the two cycles
# that a synchronizer takes, and no hold is checked between the clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# scan outputs
# scan_out is read only by the tester in scan shift and carries nothing in functional mode. It keeps
# its shift budget, because a false path cuts only a path that has an output delay.
set_output_delay {*}$core_edge 20.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ring_edge 20.0 [get_ports scan_out[7]]
set_false_path -to [get_ports scan_out[*]]
