source [file join [file dirname [info script]] load.tcl]
source $::env(ROUTER_HOOKS)
read_libraries
read_def $::env(METAL_ECO_BUILD)/1_patched.def
set block [ord::get_db_block]
set reports $::env(METAL_ECO_BUILD)/reports
file mkdir $reports

set touched [dict create]
foreach name [split [string trim [read [open $::env(METAL_ECO_TOUCHED)]]] "\n"] {
  dict set touched $name 1
}

# Every other net becomes special wiring with its shapes, so that the router
# can neither rip it up nor route it, and its wires stand as obstacles.
set shape [odb::dbShape]
set held 0
set held_wires {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    lappend held_wires $special
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
report_figure metal_eco_nets_held $held

# the touched nets on met1 to met3
set nets [lmap name [dict keys $touched] {$block findNet $name}]
keep_nets_on_layers [dict keys $touched] $::env(METAL_ECO_LAYERS)
set_routing_layers -signal $::env(METAL_ECO_LAYERS)
global_route -congestion_report_file $reports/2_congestion.rpt -verbose
detailed_route -output_drc $reports/2_drc.rpt -bottom_routing_layer [lindex [split $::env(METAL_ECO_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(METAL_ECO_LAYERS) -] 1] -verbose 1

set antennas [check_antennas -report_file $reports/2_antennas.rpt]
report_figure metal_eco_antenna_nets $antennas
report_figure metal_eco_wiring_faults [count_wiring_faults]

# Only the touched nets' wiring leaves this session. Some held shapes, such
# as odd-sized patches, have no form in special wiring, so they go first.
foreach special $held_wires {
  odb::dbSWire_destroy $special
}
write_def $::env(METAL_ECO_BUILD)/2_scratch.def
