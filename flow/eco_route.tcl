source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source $::env(ROUTER_HOOKS)
set ::clock_tree_built 1
read_libraries
read_db $::env(FLOW_BUILD)/$::env(ECO_ROUTE_FROM).odb
read_constraints

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
read_added
source $::env(NPC_PADDING)
set_placement_padding -masters $::env(SCAN_TIE_CELL) -left $::env(TIE_PADDING) -right $::env(TIE_PADDING)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer value} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $value
}

# Each met4 wire that crosses under the west spine couples to it, and some
# hundred such crossings of new nets delayed the spine's far end by 0.03 ns,
# which put the table macros' clocks past the skew budget. Rerouted nets whose
# pins span a spine wire's band, or lie in it, are therefore kept below met4.
set spine_lines {}
foreach net [$block getNets] {
  if {![string match clk_trunk_spine_* [$net getName]] || [$net getWire] eq "NULL"} continue
  set box [[$net getWire] getBBox]
  if {[$box dx] > 10 * [$box dy]} {
    lappend spine_lines [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}

proc crosses_spine {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [centre_of [$term getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return 0 }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach line $::spine_lines {
    lassign $line left right bottom top
    if {$x1 >= $left && $x0 <= $right && $y0 <= $top && $y1 >= $bottom} { return 1 }
  }
  return 0
}

# Nets without wires are marked for the incremental global route by taking
# one pin off and on again, because the router follows only the changes made
# in its own session.
proc route_touched {round} {
  set touched {}
  set below {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set terms [$net getITerms]
    if {[llength $terms] + [llength [$net getBTerms]] < 2} continue
    lappend touched $net
    if {[crosses_spine $net]} {
      lappend below $net
    }
    set term [lindex $terms 0]
    set inst [$term getInst]
    set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $term disconnect
    $term connect $net
    $net setDoNotTouch [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
  }
  report_figure eco_${round}_nets_rerouted [llength $touched]
  report_figure eco_${round}_nets_under_spine [llength $below]
  if {[llength $below]} {
    keep_nets_on_layers [lmap net $below {$net getName}] $::env(ECO_SPINE_CROSSING_LAYERS)
  }
  global_route -end_incremental -congestion_report_file $::reports/9_${round}_congestion.rpt
  estimate_parasitics -global_routing
  report_timing_figures 9_${round}_global

  route_trunk_alone $::reports/9_${round}_trunk_drc.rpt
  detailed_route -output_drc $::reports/9_${round}_drc.rpt -verbose 1

  # antennas of the rerouted nets
  set antennas [check_antennas -report_file $::reports/9_${round}_antennas.rpt]
  report_figure eco_${round}_antenna_nets $antennas
  if {$antennas} {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $::reports/9_${round}_antenna_drc.rpt -verbose 1
    report_figure eco_${round}_antenna_nets_repaired [check_antennas -report_file $::reports/9_${round}_antennas_repaired.rpt]
  }
}

proc extract_to {name} {
  foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(FLOW_BUILD)/${name}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_BUILD)/${name}_$corner.spef
  }
}

global_route -start_incremental
route_touched first
extract_to 9_route_first
report_timing_figures 9_route_first

# second round: repair of the new logic on the extracted wiring, which is
# slower than the placement estimate where the new cells were spread
global_route -start_incremental
set before [masters]
set base_resized 0

# The new wires in the table channel slow the table macros' clock pins, the
# latest core_clk pins, by up to 0.08 ns. While the spread of core_clk
# arrivals is over ECO_CLOCK_SKEW and the latest pin is a macro pin, the leaf
# driver ahead of its delay cell, which drives nothing else, takes the next
# size of CTS_BUFFERS, as long as the pin stays SRAM_PIN_MARGIN behind its
# read registers at the fast corner.
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return {}
}

proc pin_margin {wrapper port} {
  foreach entry [sram_leaf_margins] {
    lassign $entry name number kind
    if {$name eq $wrapper && $number == $port && $kind eq "min"} { return [lindex $entry end] }
  }
  return 1e9
}

set resized_leaves {}
while {1} {
  set late {}
  foreach pin [clock_sink_pins core_clk] {
    lappend late [list [get_property $pin arrival_max_rise] $pin]
  }
  set late [lsort -real -index 0 $late]
  set skew [expr {[lindex $late end 0] - [lindex $late 0 0]}]
  set pin [lindex $late end 1]
  set name [get_full_name $pin]
  report_figure eco_core_clk_skew_ss_ns [format "%.3f, latest %s" $skew $name]
  if {$skew <= $::env(ECO_CLOCK_SKEW) || ![regexp {^(.*)\.u_macro/clk(\d)$} $name -> wrapper port]} break
  set macro [sta::sta_to_db_inst [get_property $pin instance]]
  set delay [driver_of [[$macro findITerm clk$port] getNet]]
  if {![string match clk_sram_pin_delay_* [$delay getName]]} break
  set leaf_net [[$delay findITerm A] getNet]
  set leaf [driver_of $leaf_net]
  if {[llength [$leaf_net getITerms]] != 2} break
  set sizes $::env(CTS_BUFFERS)
  set index [lsearch -exact $sizes [[$leaf getMaster] getName]]
  if {$index < 0 || $index == [llength $sizes] - 1} break
  set old [[$leaf getMaster] getName]
  $leaf swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
  if {[pin_margin $wrapper $port] < $::env(SRAM_PIN_MARGIN)} {
    $leaf swapMaster [[ord::get_db] findMaster $old]
    break
  }
  puts "eco route: [$leaf getName] from $old to [[$leaf getMaster] getName] for $name"
  lappend resized_leaves $leaf
}

proc repair_round {round before moving} {
  set held [hold_base]
  repair_new_logic
  release_base $held
  set repairs [take_repairs $before $round]
  legalize [concat $repairs $moving]
  report_figure eco_${round}_repair_cells_added [llength $repairs]
  route_touched $round
}

repair_round second $before $resized_leaves
extract_to 9_route_second
report_timing_figures 9_route_second

# A third round mends what the second round's wiring left over its limits.
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0
    || [sta::worst_slack_scene $slow max] < 0 || [sta::worst_slack_scene $fast min] < 0} {
  global_route -start_incremental
  repair_round third [masters] {}
}
report_figure eco_route_base_cells_resized $base_resized

set faults [count_wiring_faults]
report_figure wiring_faults $faults
save_checkpoint 9_route
if {$faults} {
  error "$faults wiring faults after the ECO route"
}

extract_to 9_route
report_timing_figures 9_route
report_fresh_hold
report_stage_paths 9_route
