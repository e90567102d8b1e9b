source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_libraries
read_db $::env(FLOW_BUILD)/8_spares.odb

# The floorplan check reads a placed layout, so the base wires are dropped
# from this copy.
foreach net [[ord::get_db_block] getNets] {
  unroute $net
}
write_db $::env(FLOW_BUILD)/3_place.odb
write_def $::env(FLOW_BUILD)/3_place.def
