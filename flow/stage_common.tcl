proc clock_sink_pins {clock} {
  set pins {}
  foreach pin [get_pins -hierarchical {*/CLK */clk0 */clk1}] {
    if {[string match *sdlclkp* [get_property [get_property $pin instance] ref_name]]} continue
    set names [lmap found [get_property $pin clocks] {get_property $found name}]
    if {[lsearch -exact $names $clock] < 0} continue
    lappend pins $pin
  }
  return $pins
}

# Skew is the spread of the late arrivals at the slow corner and of the early
# ones at the fast corner, read pin by pin, because report_clock_skew pairs
# only launch and capture registers of timed paths.
proc report_clock_figures {stage} {
  foreach clock {core_clk ring_clk} {
    set late {}
    set early {}
    set worst_slew 0.0
    foreach pin [clock_sink_pins $clock] {
      lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
      lappend early [get_property $pin arrival_min_rise]
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
    }
    set late [lsort -real -index 0 $late]
    set early [lsort -real $early]
    set latest [lindex $late end 0]
    set earliest [lindex $late 0 0]
    report_figure ${clock}_sinks [llength $late]
    report_figure ${clock}_insertion_ss_ns [format "%.3f to %.3f" $earliest $latest]
    report_figure ${clock}_skew_ss_ns [format %.3f [expr {$latest - $earliest}]]
    report_figure ${clock}_skew_ff_ns [format %.3f [expr {[lindex $early end] - [lindex $early 0]}]]
    report_figure ${clock}_sink_slew_ss_ns [format %.3f $worst_slew]
    report_figure ${clock}_latest [lindex $late end 1]
    report_figure ${clock}_earliest [lindex $late 0 1]
  }
  set worst_slew 0.0
  foreach pin [get_pins -hierarchical */*] {
    if {![llength [get_property $pin clocks]]} continue
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  report_figure clock_net_slew_ss_ns [format %.3f $worst_slew]
}

# SRAM read registers against their macro's pin, late at the slow corner and
# early at the fast one: one entry of wrapper, port, corner, macro arrival,
# latest register and margin for each port with read registers
proc sram_leaf_margins {} {
  set margins {}
  foreach macro [get_cells -hierarchical -filter "ref_name == $::env(SRAM_CELL)" *] {
    set wrapper [string range [get_full_name $macro] 0 end-[string length .u_macro]]
    foreach port {0 1} {
      set registers [get_cells -quiet "$wrapper.read_data$port\\\[*"]
      if {![llength $registers]} continue
      set macro_pin [get_pins [get_full_name $macro]/clk$port]
      foreach kind {max min} {
        set macro_arrival [get_property $macro_pin arrival_${kind}_rise]
        set latest -1e9
        foreach pin [get_pins -of_objects $registers -filter "name == CLK"] {
          set latest [expr {max($latest, [get_property $pin arrival_${kind}_rise])}]
        }
        lappend margins [list $wrapper $port $kind $macro_arrival $latest [expr {$macro_arrival - $latest}]]
      }
    }
  }
  return $margins
}

proc report_sram_leaves {file} {
  set out [open $file w]
  set worst 1e9
  foreach entry [sram_leaf_margins] {
    lassign $entry wrapper port kind macro_arrival latest margin
    set worst [expr {min($worst, $margin)}]
    puts $out [format "%-40s clk%d %s macro %.3f latest register %.3f margin %+.3f" \
      $wrapper $port $kind $macro_arrival $latest $margin]
  }
  close $out
  report_figure sram_macro_after_register_ns [format %.3f $worst]
}

proc report_timing_figures {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  report_figure setup_wns_ss_aged_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $slow max]}]]
  report_figure setup_tns_ss_aged_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
  report_figure hold_wns_ff_aged_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $fast min]}]]
  report_figure hold_wns_ss_aged_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $slow min]}]]
  report_figure slew_violations [sta::max_slew_violation_count]
  report_figure capacitance_violations [sta::max_capacitance_violation_count]
  report_figure fanout_violations [sta::max_fanout_violation_count]
}

# The fresh derates are read in place of the aged ones for one figure, then
# the aged ones again.
proc report_fresh_hold {} {
  set ::AGING fresh
  source [file join [file dirname $::env(TRUNK_RULES)] derate_fresh.sdc]
  set fast [sta::find_scene fast]
  report_figure hold_wns_ff_fresh_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $fast min]}]]
  source [file join [file dirname $::env(TRUNK_RULES)] derate_aged.sdc]
  set ::AGING aged
}

proc report_area_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    set area [expr {$area + $size}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && [$master getName] ne $::env(ENDCAP_CELL)} {
      set cell_area [expr {$cell_area + $size}]
    }
  }
  report_figure cell_area_um2 [format %.0f [expr {$cell_area / $dbu / $dbu}]]
  report_figure utilization_pct [format %.2f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
  report_figure instances [llength [$block getInsts]]
}

proc report_stage_paths {stage} {
  set reports $::env(FLOW_BUILD)/reports
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -scenes slow \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes fast \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

# Hold is repaired in functional mode and then in shift mode, whose paths
# from scan_in and through the flops' scan inputs the functional constraints
# hold still. The shift constraints are read over the functional ones, which
# are then read again.
proc repair_hold_all_modes {margin} {
  repair_timing -hold -hold_margin $margin
  unset_case_analysis [get_ports scan_in*]
  read_sdc $::env(SHIFT_SDC_FILE)
  repair_timing -hold -hold_margin $margin
  read_constraints
}

# trunk first
# The router holds a net's layer range only where tracks are free, and it took
# trunk nets down to met1 to met3 where signals had filled met4 beside them.
# Every trunk net without wires is therefore routed alone, on met4 and met5
# only, with the pins of every other unrouted net taken off for that pass, and
# the rest is routed around it afterwards. Routed nets keep their wires, which
# the router leaves alone in its first passes. The caller's detailed route
# follows.
# On a routed layout the later passes move routed signal wires out of the way,
# and those can then only go to met4 and met5: around the hub the violations
# rose from 6 to 5,779 in four passes. Where TRUNK_ALONE_PASSES is set, a route
# with routed signals stops after that many passes and leaves what remains to
# the caller's route, which has every layer.
proc route_trunk_alone {drc_report} {
  set block [ord::get_db_block]
  set trunk_open 0
  set routed 0
  set held {}
  set untouched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[string match clk_trunk_* [$net getName]]} {
      if {[$net getWire] eq "NULL"} { incr trunk_open }
      continue
    }
    if {[$net getWire] ne "NULL"} {
      incr routed
      continue
    }
    if {[$net isDoNotTouch]} {
      lappend untouched $net
    }
    foreach term [$net getITerms] {
      if {[[$term getInst] isDoNotTouch]} {
        lappend untouched [$term getInst]
      }
      lappend held $term $net
    }
  }
  report_figure trunk_nets_routed_alone $trunk_open
  if {!$trunk_open} return
  foreach object $untouched {
    $object setDoNotTouch 0
  }
  foreach {term net} $held {
    $term disconnect
  }
  lassign [split $::env(TRUNK_LAYERS) -] bottom top
  set_routing_layers -signal $::env(TRUNK_LAYERS) -clock $::env(TRUNK_LAYERS)
  global_route
  set passes {}
  if {$routed && [info exists ::env(TRUNK_ALONE_PASSES)] && $::env(TRUNK_ALONE_PASSES) ne ""} {
    set passes [list -droute_end_iter $::env(TRUNK_ALONE_PASSES)]
  }
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report -verbose 1 {*}$passes
  foreach {term net} $held {
    $term connect $net
  }
  foreach object $untouched {
    $object setDoNotTouch 1
  }
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  global_route
}

