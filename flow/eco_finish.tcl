source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source $::env(ROUTER_HOOKS)
set ::clock_tree_built 1
read_libraries
read_db $::env(FLOW_BUILD)/9_route.odb
read_constraints

set block [ord::get_db_block]
read_added

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $::env(FLOW_BUILD)/reports/5_route_fill.rpt
set faults [count_wiring_faults]
report_figure wiring_faults $faults
if {$faults} {
  error "$faults wiring faults in the ECO layout"
}

set counts [dict create eco 0 spare 0 flop 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name]} {
    dict incr counts eco
  } elseif {[string match spare_* $name]} {
    dict incr counts spare
  } elseif {[dict exists $added [plain_name $name]]} {
    dict incr counts flop
  }
}
report_figure eco_new_logic_cells [dict get $counts eco]
report_figure eco_new_registers [dict get $counts flop]
report_figure eco_spare_cells [dict get $counts spare]
report_area_figures
save_checkpoint 5_route

# extracted timing
foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(FLOW_BUILD)/5_route_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_route_$corner.spef
}
report_timing_figures 5_route
report_fresh_hold
report_clock_figures 5_route
report_sram_leaves $::env(FLOW_BUILD)/reports/5_route_sram_leaves.rpt
report_stage_paths 5_route
