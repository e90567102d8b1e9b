source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_libraries
read_db $::env(FLOW_BUILD)/4_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_added
source $::env(NPC_PADDING)
set_placement_padding -masters $::env(SCAN_TIE_CELL) -left $::env(TIE_PADDING) -right $::env(TIE_PADDING)

# only the new cells move
set moving [eco_cells]
set start [dict create]
foreach inst $moving {
  dict set start $inst [$inst getLocation]
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $start $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# The channel between the tables is full near the configuration registers, and
# new cells packed there by the legalizer alone did not route. A global
# placement of the new cells alone, around the held ones, spreads them first.
global_placement -skip_initial_place -density $::env(ECO_PLACE_DENSITY)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $::env(FLOW_BUILD)/reports/6_place.rpt

set farthest 0
set total 0
dict for {inst from} $start {
  set gap [distance $from [$inst getLocation]]
  set farthest [expr {max($farthest, $gap)}]
  set total [expr {$total + $gap}]
}
report_figure eco_cells_placed [llength $moving]
report_figure eco_displacement_max_um [format %.1f [expr {double($farthest) / $dbu}]]
report_figure eco_displacement_mean_um [format %.1f [expr {double($total) / [llength $moving] / $dbu}]]
report_area_figures

save_checkpoint 5_place
