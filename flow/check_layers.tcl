set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$::env(FLOW_BUILD)/final.def"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$::env(FLOW_BUILD)/reports/check_layers.rpt"}]
set trunk_pattern [expr {[info exists ::env(TRUNK_NETS)] ? $::env(TRUNK_NETS) : "clk_trunk_*"}]
set top_layer_name [expr {[info exists ::env(SIGNAL_TOP_LAYER)] ? $::env(SIGNAL_TOP_LAYER) : "met4"}]

if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $layout
} else {
  read_db $layout
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer [[ord::get_db_tech] findLayer $top_layer_name]
if {$top_layer eq "NULL" || [$top_layer getRoutingLevel] == 0} {
  error "$top_layer_name is not a routing layer"
}
set top_level [$top_layer getRoutingLevel]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts [format "pass %-14s %s" $name $detail]
  } else {
    puts [format "fail %-14s %s" $name $detail]
    incr ::failures
  }
}
set report [open $report_file w]
puts $report "layout $layout"
puts $report "rule: no net but $trunk_pattern above $top_layer_name, supply nets not checked"

# A via counts by its upper layer, so via4 counts as met5.
proc level {layer} {
  if {$layer eq "NULL"} { return 0 }
  set level [$layer getRoutingLevel]
  if {$level == 0 && [$layer getUpperLayer] ne "NULL"} {
    set level [[$layer getUpperLayer] getRoutingLevel]
  }
  return $level
}
proc via_level {via} {
  return [level [$via getTopLayer]]
}
proc at {x y} {
  return [format "(%.3f %.3f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# wires of one net above the top layer
# Returns the count of wires and vias and the first place of each.
proc wiring_above {net} {
  set wires 0
  set vias 0
  set first {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE]} {
        set last {}
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        set layer [$decoder getLayer]
        if {$last ne {} && [level $layer] > $::top_level} {
          incr wires
          if {$first eq {}} { set first "[$layer getName] from [at {*}$last] to [at {*}$point]" }
        }
        set last $point
      } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        if {[via_level $via] > $::top_level} {
          incr vias
          if {$first eq {}} { set first "[$via getName] at [at {*}[lrange [$decoder getPoint] 0 1]]" }
        }
      } elseif {$op == $odb::dbWireDecoder_RECT && [level [$decoder getLayer]] > $::top_level} {
        incr wires
        if {$first eq {}} { set first "[[$decoder getLayer] getName] rectangle" }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set high [expr {[via_level $via] > $::top_level}]
        if {$high} { incr vias }
      } else {
        set high [expr {[level [$box getTechLayer]] > $::top_level}]
        if {$high} { incr wires }
      }
      if {$high && $first eq {}} { set first "special wiring at [at [$box xMin] [$box yMin]]" }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[level [$box getTechLayer]] > $::top_level} {
          incr wires
          if {$first eq {}} { set first "port [$port getName] at [at [$box xMin] [$box yMin]]" }
        }
      }
    }
  }
  return [list $wires $vias $first]
}

# nets by kind
set supplies {}
set trunks 0
set checked 0
set routed 0
set unrouted {}
set offenders {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  if {[string match $trunk_pattern $name]} {
    incr trunks
    continue
  }
  incr checked
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    incr routed
  } elseif {$pins >= 2} {
    lappend unrouted $name
  }
  lassign [wiring_above $net] wires vias first
  if {$wires + $vias > 0} {
    lappend offenders $name
    puts $report "above $top_layer_name: $name, $wires wires and $vias vias, first $first"
  }
}
foreach name $unrouted {
  puts $report "unrouted: $name"
}

puts $report "supply nets not checked: [join $supplies { }]"
verdict trunk_nets [expr {$trunks > 0}] "$trunks nets named $trunk_pattern, held to their own rule by the trunk check"
verdict signals_routed [expr {$routed > 0 && [llength $unrouted] == 0}] \
  "$routed of $checked other nets routed, [llength $unrouted] with two or more pins unrouted[expr {[llength $unrouted] ? ": [lrange $unrouted 0 4]" : ""}]"
verdict signal_layers [expr {$routed > 0 && [llength $offenders] == 0}] \
  "[llength $offenders] of $routed routed nets other than $trunk_pattern above $top_layer_name[expr {[llength $offenders] ? ": [lrange $offenders 0 9]" : ""}], supply nets [join $supplies { }] not checked, listed in $report_file"
close $report

if {$failures > 0} {
  error "$failures layer checks failed on $layout"
}
