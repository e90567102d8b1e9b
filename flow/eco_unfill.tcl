source [file join [file dirname [info script]] load.tcl]
read_libraries
read_db $::env(BASE_BUILD)/flow/5_route.odb

set before [llength [[ord::get_db_block] getInsts]]
remove_fillers
report_figure eco_fill_removed [expr {$before - [llength [[ord::get_db_block] getInsts]]}]

save_checkpoint 2_unfill
write_verilog $::env(FLOW_BUILD)/2_unfill.v
