source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source $::env(ROUTER_HOOKS)
set ::clock_tree_built 1
set ::env(FLOW_BUILD) $::env(METAL_ECO_BUILD)
read_libraries
read_def $::env(METAL_ECO_BUILD)/final.def
read_constraints
set block [ord::get_db_block]
set reports $::env(METAL_ECO_BUILD)/reports

# whole layout after the splice
set faults [count_wiring_faults]
report_figure wiring_faults $faults
set antennas [check_antennas -report_file $reports/4_antennas.rpt]
report_figure antenna_nets $antennas
if {$faults || $antennas} {
  error "$faults wiring faults and $antennas antenna nets in the spliced layout"
}
report_area_figures
write_db $::env(METAL_ECO_BUILD)/5_route.odb
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(ENDCAP_CELL) $::env(FILL_CELLS)] \
  $::env(METAL_ECO_BUILD)/final.v

# extracted timing
foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(METAL_ECO_BUILD)/5_route_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(METAL_ECO_BUILD)/5_route_$corner.spef
}
report_timing_figures 5_route
report_fresh_hold
report_clock_figures 5_route
report_sram_leaves $reports/5_route_sram_leaves.rpt
report_stage_paths 5_route

# paths into the patched register inputs
set patched {}
foreach line [split [string trim [read [open $::env(METAL_ECO_PATCH)]]] "\n"] {
  if {[lindex $line 0] eq "eco_connect" && [string match eco13_* [lindex $line 3]] && [lindex $line 2] eq "D"} {
    lappend patched [get_pins [string map {"\\" ""} [lindex $line 1]]/D]
  }
}
foreach pin $patched {
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  report_figure patched_input [format "%s setup %.3f hold %.3f" $name $setup $hold]
}
report_checks -path_delay max -to $patched -endpoint_path_count 1 -format full_clock_expanded -digits 3 \
  > $reports/5_route_patched_setup.rpt
report_checks -path_delay min -to $patched -endpoint_path_count 1 -format full_clock_expanded -digits 3 \
  > $reports/5_route_patched_hold.rpt
