source [file join [file dirname [info script]] load.tcl]

set layout $::env(SDF_LAYOUT)
read_libraries
read_db $layout
set ::clock_tree_built 1
read_constraints

# delays of the routed layout with the router's extraction, one file for each corner
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $layout]_$corner.spef
}
foreach corner {slow fast} {
  write_sdf -corner $corner -divider . -digits 4 -compute_unused_arcs $::env(SDF_OUT)_$corner.sdf
}
