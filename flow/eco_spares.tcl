source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_libraries
read_db $::env(FLOW_BUILD)/7_repair.odb

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(NPC_PADDING)
set_placement_padding -masters $::env(SCAN_TIE_CELL) -left $::env(TIE_PADDING) -right $::env(TIE_PADDING)

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Spare inputs sit on a tie of their own cluster and their outputs stay open.
# They are dont_touch, so that no repair takes or resizes them.
set spares {}
foreach {cluster prefixes} $::env(ECO_SPARE_CLUSTERS) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    foreach prefix [split $prefixes ,] {
      if {[string first $prefix $name] == 0} {
        lassign [centre_of $inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    error "no cell of $prefixes for the spare cluster $cluster"
  }
  set x [median $xs]
  set y [median $ys]
  set tie [odb::dbInst_create $block [$db findMaster $::env(SCAN_TIE_CELL)] spare_${cluster}_tie]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm LO] connect $low
  lappend spares $tie
  set index 0
  foreach kind $::env(ECO_SPARE_CELLS) {
    set master [$db findMaster sky130_fd_sc_hd__$kind]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        $term connect $low
      }
    }
    lappend spares $inst
    incr index
  }
  foreach inst [lrange $spares end-$index end] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "spares: %-8s %2d cells at (%.1f %.1f)" $cluster $index \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}

legalize $spares
foreach inst $spares {
  $inst setDoNotTouch 1
}
check_placement -verbose -report_file_name $::env(FLOW_BUILD)/reports/8_spares.rpt
report_figure eco_spare_cells [llength $spares]
global_connect
save_checkpoint 8_spares
