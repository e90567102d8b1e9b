source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set ::clock_tree_built 1
read_libraries
read_db $::env(FLOW_BUILD)/6_clock.odb
read_constraints

set block [ord::get_db_block]
read_added
source $::env(NPC_PADDING)
set_placement_padding -masters $::env(SCAN_TIE_CELL) -left $::env(TIE_PADDING) -right $::env(TIE_PADDING)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Nets of the base layout take its extracted parasitics, and the new nets
# estimates from their placement.
proc base_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BASE_BUILD)/flow/5_route_$corner.spef
  }
}
base_parasitics
report_timing_figures 7_repair_before

set before [masters]
set base_resized 0
set held [hold_base]
repair_new_logic
release_base $held
set repairs [take_repairs $before repair]
legalize $repairs
check_placement -verbose -report_file_name $::env(FLOW_BUILD)/reports/7_repair.rpt
report_figure eco_repair_cells_added [llength $repairs]
report_figure eco_base_cells_resized $base_resized

base_parasitics
report_timing_figures 7_repair
report_stage_paths 7_repair

# clock pins of the new flops
set worst 0.0
dict for {name group} $added {
  set pin [get_pins "[string map {[ \\[ ] \\]} $name]/CLK"]
  set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
report_figure eco_clock_pin_slew_ss_ns [format %.3f $worst]

save_checkpoint 7_repair
