source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source $::env(ROUTER_HOOKS)
set ::clock_tree_built 1
load_checkpoint 5_route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
source $::env(NPC_PADDING)
set_placement_padding -masters $::env(SCAN_TIE_CELL) -left $::env(TIE_PADDING) -right $::env(TIE_PADDING)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer value} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $value
}

proc add_nets {insts} {
  foreach inst $insts {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
      }
    }
  }
}

proc masters {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

proc changed_cells {before} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# repair of slew and load, with scan_en, scan_mode and scan_in lifted from
# their case, because sign-off checks their nets in every mode
proc repair_scan_too {margin} {
  unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
  repair_design -slew_margin $margin
  set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]
}

# legalize what moved or was added with every other cell held, and route the
# touched nets again
proc legalize_and_route {round} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::moving $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  report_figure eco_${round}_rerouted_nets [llength $::touched]
  global_route -end_incremental
  route_trunk_alone $::reports/5_3_eco_${round}_trunk_drc.rpt
  detailed_route -output_drc $::reports/5_3_eco_${round}_drc.rpt -verbose 1
  check_antennas -report_file $::reports/5_3_eco_${round}_antennas.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose -report_file_name $::reports/5_3_eco_${round}_fill.rpt
}

proc extract_both_corners {} {
  foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(FLOW_BUILD)/5_route_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_BUILD)/5_route_$corner.spef
  }
}

# registers drawn away from their clock leaf
# A register that the placer pulled far from the other registers of its leaf
# net lengthens that net's wire and slows the clock at every pin on it, past
# sign-off's limit at typical. Such a register is moved back to the middle of
# its leaf, and only its own nets are routed again.
set reach [expr {round($::env(ECO_LEAF_REACH) * $dbu)}]
set moved {}
foreach net [$block getNets] {
  if {![string match clk_* [$net getName]] || [string match clk_trunk_* [$net getName]]} continue
  set sinks {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" && ![[[$term getInst] getMaster] isBlock]} {
      lappend sinks [$term getInst]
    }
  }
  if {[llength $sinks] < 3} continue
  set xs [lsort -integer [lmap inst $sinks {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $sinks {lindex [$inst getLocation] 1}]]
  set middle [expr {[llength $sinks] / 2}]
  set x [lindex $xs $middle]
  set y [lindex $ys $middle]
  foreach inst $sinks {
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) + abs($inst_y - $y) > $reach} {
      puts [format "eco: %s moved from (%.1f %.1f) to the middle of %s (%.1f %.1f)" [$inst getName] \
        [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}] [$net getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      lappend moved [list $inst $x $y]
    }
  }
}
report_figure eco_moved_registers [llength $moved]

# first round: the moves, with repair of the moved registers' longer nets
if {[llength $moved]} {
  remove_fillers
  global_route -start_incremental
  set touched {}
  set moving {}
  foreach entry $moved {
    lassign $entry inst x y
    $inst setLocation $x $y
    lappend moving $inst
  }
  add_nets $moving
  set before [masters]
  estimate_parasitics -placement
  repair_scan_too $::env(ECO_SLEW_MARGIN)
  set moving [concat $moving [changed_cells $before]]
  add_nets $moving
  legalize_and_route moves
}
extract_both_corners

# second round: repair on the extracted wiring, which reads slower than the
# placement estimate on long nets. It keeps the first round's slew margin,
# because sign-off's extraction reads long nets slower still: the net behind
# scan_in[0] read 0.70 ns here and 0.762 ns there.
remove_fillers
global_route -start_incremental
set touched {}
set before [masters]
repair_scan_too $::env(ECO_SLEW_MARGIN)
set moving [changed_cells $before]
report_figure eco_repaired_cells [llength $moving]
add_nets $moving
legalize_and_route repair

# third round: clock groups that the balance left early
# The balance times its cells without wire, and the trunk nets that gained
# cells are routed again after it, so a group can end up to 0.2 ns earlier
# than the balance saw. Where ECO_SKEW_WINDOW is set, a group that ends more
# than that window before the latest pin gets one more cell on the extracted
# wiring, and only its nets are routed again. The cell goes right ahead of the
# group's driver and never on a trunk line, because a trunk line routed again
# in this stage left met4 and met5; such a group is reported and left alone.
proc trim_early_groups {clock window} {
  set groups [leaf_groups $clock]
  set target [tcl::mathfunc::max {*}[lmap {key group} $groups {group_last $group}]]
  set count 0
  dict for {key group} $groups {
    set end [group_end $group]
    if {$target - $end <= $window} continue
    if {[string match clk_sram_root_driver_* $key]} {
      # The macro pin moves with its registers and stays an eighth of the
      # window short of the target. The root's heavy input takes one of the
      # root cells, because a weaker cell there broke the clock transition.
      set gap [expr {min($target - $end - $::env(SRAM_READ_LEAD), $target - $window / 8.0 - [group_last $group])}]
      set driver $key
      set cells $::root_cells
    } else {
      set gap [expr {$target - $end - $window / 2.0}]
      set driver [dict get $group driver]
      set cells $::balance_cells
    }
    set inputs [get_pins -of_objects [get_cells $driver] -filter "direction == input"]
    set feeder [get_full_name [get_nets -of_objects [lindex $inputs 0]]]
    set why {}
    if {[string match clk_trunk_* $feeder]} {
      set why "fed by trunk line $feeder"
    } elseif {[llength $inputs] != 1} {
      set why "driver $driver has [llength $inputs] inputs"
    } elseif {![string match clk_sram_root_driver_* $key] && [dict get $group loads] != [llength [dict get $group pins]]} {
      set why "driver $driver feeds other cells"
    }
    if {$why ne {}} {
      puts [format "skew: %s ends at %.3f ns, %.3f ns before the latest pin, left alone: %s" $key $end [expr {$target - $end}] $why]
      continue
    }
    set chosen {}
    foreach candidate $cells {
      lassign $candidate cell delay
      if {$delay <= $gap} { set chosen $cell; break }
    }
    puts [format "skew: %s ends at %.3f ns, gap %.3f ns, cell %s" $key $end $gap [expr {$chosen eq {} ? "none" : $chosen}]]
    if {$chosen eq {}} continue
    lassign [term_xy [lindex [[$::block findInst $driver] getITerms] 0]] x y
    insert_clock_cell $chosen $inputs $x $y
    incr count
  }
  return $count
}

if {[info exists ::env(ECO_SKEW_WINDOW)] && $::env(ECO_SKEW_WINDOW) ne ""} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  extract_both_corners
  report_clock_figures 5_3_eco_untrimmed
  remove_fillers
  global_route -start_incremental
  set touched {}
  set before [masters]
  report_figure eco_skew_cells [trim_early_groups core_clk $::env(ECO_SKEW_WINDOW)]
  set moving [changed_cells $before]
  set_dont_touch [get_cells clk_balance*]
  set_dont_touch [get_nets clk_balance*]
  keep_nets_on_layers [get_nets clk_balance*] $::env(SIGNAL_LAYERS)
  add_nets $moving
  legalize_and_route skew
}

# connectivity
set faults [count_wiring_faults]
report_figure wiring_faults $faults
report_area_figures
save_checkpoint 5_route
if {$faults} {
  error "$faults wiring faults after the ECO"
}

# extracted timing
extract_both_corners
report_timing_figures 5_3_eco
report_fresh_hold
report_clock_figures 5_3_eco
