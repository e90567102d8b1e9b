source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_libraries
read_db $::env(FLOW_BUILD)/2_unfill.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
index_insts

set new_nets [dict create]
set created 0
set rewired 0
set swept 0

proc eco_net {name} {
  dict set ::new_nets $name [odb::dbNet_create $::block $name]
}

proc eco_cell {name master x y} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  if {$cell eq "NULL"} {
    error "cannot create $name ($master)"
  }
  $cell setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $cell setPlacementStatus PLACED
  dict set ::by_name $name $cell
  incr ::created
}

proc eco_hook {name pin kind args} {
  set inst [inst_named $name]
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "$name has no pin $pin"
  }
  switch $kind {
    net { set net [dict get $::new_nets [lindex $args 0]] }
    pin {
      lassign $args source source_pin
      set net [[[inst_named $source] findITerm $source_pin] getNet]
      if {$net eq "NULL"} {
        error "$source/$source_pin drives no net"
      }
    }
    default { error "unknown reference $kind" }
  }
  set old [$term getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    unroute $old
    $term disconnect
    if {![string match eco_* $name]} { incr ::rewired }
  }
  unroute $net
  $term connect $net
}

# A swept gate takes the antenna diodes of its output nets with it.
proc eco_sweep {name} {
  set inst [inst_named $name]
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    unroute $net
    lappend nets $net
    if {[$term isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq $::env(ANTENNA_DIODE)} {
          odb::dbInst_destroy [$other getInst]
        }
      }
    }
  }
  odb::dbInst_destroy $inst
  dict unset ::by_name $name
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  incr ::swept
}

source $::env(ECO_PATCH)

# outputs of the new cells that load nothing, such as the unused carry of an adder
set open 0
foreach net [dict values $new_nets] {
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { incr loads }
  }
  if {!$loads} {
    odb::dbNet_destroy $net
    incr open
  }
}

report_figure eco_cells_added $created
report_figure eco_register_pins_rewired $rewired
report_figure eco_cells_swept $swept
report_figure eco_new_nets_unloaded $open
global_connect
save_checkpoint 3_cones
