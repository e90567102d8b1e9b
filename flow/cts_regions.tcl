source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source [file join [file dirname [info script]] clock_common.tcl]
source $::env(ROUTER_HOOKS)
load_checkpoint 3_place
source [file join [file dirname [info script]] clock_balance.tcl]
source $::env(TRUNK_RULES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
source $::env(NPC_PADDING)
set_placement_padding -masters $::env(SCAN_TIE_CELL) -left $::env(TIE_PADDING) -right $::env(TIE_PADDING)

set core [$block getCoreArea]
set middle_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
set middle_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
set spine_y [strap_gap_centre met5 0 $middle_y]
report_figure spine_y_um [format %.1f $spine_y]

set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set trunk_master $::env(TRUNK_BUFFER)
set tree_master $::env(REGION_TREE_CELL)

proc place_cell {name master x y output} {
  place_inst -name $name -cell $master -location [list $x $y] -status PLACED
  set inst [$::block findInst $name]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { $term connect $output }
  }
  return $inst
}

proc input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} { return $term }
  }
  error "no clock input on [$inst getName]"
}

proc centre {terms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [term_xy $term] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

# Groups of up to size members by k-means, each cut again across the longer
# side of its box until it spans no more than REGION_LEAF_SPAN, because the
# placer leaves some registers far from the rest of their group.
proc compact {places size} {
  set result {}
  foreach group [cluster $places $size] {
    lassign $group centre members
    set pending [list $members]
    while {[llength $pending]} {
      set pending [lassign $pending members]
      set xs [lmap member $members {lindex $places $member 0}]
      set ys [lmap member $members {lindex $places $member 1}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $members] == 1 || $width + $height <= $::env(REGION_LEAF_SPAN)} {
        set sum_x [tcl::mathop::+ {*}$xs]
        set sum_y [tcl::mathop::+ {*}$ys]
        lappend result [list [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] $members]
        continue
      }
      set axis [expr {$width >= $height ? 0 : 1}]
      set sorted [lmap pair [lsort -real -index 0 [lmap member $members {list [lindex $places $member $axis] $member}]] {
        lindex $pair 1
      }]
      set half [expr {[llength $sorted] / 2}]
      lappend pending [lrange $sorted 0 $half-1] [lrange $sorted $half end]
    }
  }
  return $result
}

# SRAM units
# The read registers of a port hang on leaves of their own, and the leaves
# and the macro pin's delay cells share one root on a trunk line, so that the
# pin's lead over its registers lies below a common point. The root is made
# when the unit joins its line. The pin is driven through two small clock
# buffers, whose delay grows from ff to ss as that of the register leaves
# does, because a single delay cell long enough for the lead at ff put the
# pin 0.3 to 0.6 ns behind its registers at ss, where it could not be
# balanced.
set loads {}
set leaf_nets {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set wrapper [string range [string map {"\\" ""} [$sram getName]] 0 end-[string length .u_macro]]
  foreach port {0 1} {
    set registers {}
    foreach term [$clock_net getITerms] {
      if {[string first "$wrapper.read_data$port\[" [string map {"\\" ""} [[$term getInst] getName]]] == 0} {
        lappend registers $term
      }
    }
    if {![llength $registers]} continue
    set index [llength $leaf_nets]
    set pin [$sram findITerm clk$port]
    set net [make_net clk_sram_leaf_$index]
    set pin_net [make_net clk_sram_pin_$index]
    foreach term [concat $registers [list $pin]] { $term disconnect }
    $pin connect $pin_net
    set leaf 0
    foreach group [compact [lmap term $registers {term_xy $term}] $::env(REGION_SRAM_LEAF_SINKS)] {
      lassign $group place members
      set register_net [make_net clk_sram_registers_${index}_$leaf]
      foreach member $members {
        [lindex $registers $member] connect $register_net
      }
      make_buffer clk_sram_leaf_driver_${index}_$leaf $::env(LEAF_BUFFER) {*}$place $net $register_net
      incr leaf
    }
    lassign [centre $registers] x y
    lassign [term_xy $pin] pin_x pin_y
    set stage_net [make_net clk_sram_stage_$index]
    make_buffer clk_sram_pin_stage_$index $::env(REGION_SRAM_PIN_STAGE) $pin_x $pin_y $net $stage_net
    make_buffer clk_sram_pin_delay_$index $::env(SRAM_PIN_DELAY) $pin_x $pin_y $stage_net $pin_net
    lappend loads [list [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}] $net sram]
    lappend leaf_nets [$net getName]
  }
}
report_figure sram_units [llength $leaf_nets]

# clock gates
# Every gate is set to the strongest cell of its kind and moved to the middle
# of its registers. A gate with more than REGION_CLONE_SINKS registers is
# cloned, one copy for each k-means group of that size, with the enable and
# test enable of the original, so that no gate needs a root level below it.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates {}
set registers {}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  } else {
    lappend registers $term
  }
}
foreach term [$clock_net getITerms] { $term disconnect }

proc move_to {inst place} {
  lassign $place x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

set clones 0
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  set flops [lmap term [$gated getITerms] { if {[$term isOutputSignal]} continue; set term }]
  if {[llength $flops] <= $::env(REGION_CLONE_SINKS)} {
    move_to $inst [centre $flops]
    continue
  }
  set index 0
  foreach group [compact [lmap term $flops {term_xy $term}] $::env(REGION_CLONE_SINKS)] {
    lassign $group place members
    if {$index == 0} {
      move_to $inst $place
    } else {
      set name [$inst getName]_clone_$index
      place_inst -name $name -cell $::env(CLOCK_GATE_CELL) -location $place -status PLACED
      set clone [$block findInst $name]
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] eq "CLK" || [$term getNet] eq "NULL"} continue
        [$clone findITerm [[$term getMTerm] getName]] connect [$term getNet]
      }
      set net [make_net [$gated getName]_clone_$index]
      [$clone findITerm GCLK] connect $net
      foreach member $members {
        set term [lindex $flops $member]
        $term disconnect
        $term connect $net
      }
      lappend gates $clone
      incr clones
    }
    incr index
  }
}
report_figure gate_clones $clones
foreach inst $gates {
  set term [$inst findITerm CLK]
  lappend loads [concat [term_xy $term] [list $term gate]]
}

# register leaves
# The other sinks are cut into leaves of about REGION_LEAF_SINKS by k-means,
# each with its own buffer.
set tap_leaves 0
foreach group [compact [lmap term $registers {term_xy $term}] $::env(REGION_LEAF_SINKS)] {
  lassign $group centre members
  lassign $centre x y
  set net [make_net clk_tap_leaf_$tap_leaves]
  foreach member $members { [lindex $registers $member] connect $net }
  set leaf [place_cell clk_tap_leaf_driver_$tap_leaves $::env(LEAF_BUFFER) $x $y $net]
  lappend loads [list $x $y [input_term $leaf] leaf]
  incr tap_leaves
}
report_figure tap_leaves $tap_leaves
detailed_placement

# gated leaves
# Each gate drives its leaf buffers directly, or through roots beside it, one
# for every ROOT_LEAVES leaves, where it has more than REGION_GATE_LEAVES.
set gated_leaves 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} continue
  set gated [[$inst findITerm GCLK] getNet]
  set flops [lmap term [$gated getITerms] { if {[$term isOutputSignal]} continue; set term }]
  foreach term $flops { $term disconnect }
  set leaves {}
  foreach group [compact [lmap term $flops {term_xy $term}] $::env(REGION_LEAF_SINKS)] {
    lassign $group centre members
    lassign $centre x y
    set net [make_net clk_gate_leaf_$gated_leaves]
    foreach member $members { [lindex $flops $member] connect $net }
    lappend leaves [list $x $y $net clk_gate_leaf_driver_$gated_leaves]
    incr gated_leaves
  }
  if {[llength $leaves] <= $::env(REGION_GATE_LEAVES)} {
    foreach leaf $leaves {
      lassign $leaf x y net name
      make_buffer $name $::env(LEAF_BUFFER) $x $y $gated $net
    }
    continue
  }
  lassign [term_xy [$inst findITerm GCLK]] gate_x gate_y
  set root_index 0
  foreach group [cluster [lmap leaf $leaves {lrange $leaf 0 1}] $::env(ROOT_LEAVES)] {
    lassign $group centre members
    set root_net [make_net clk_gate_root_$gated_leaves]
    make_buffer clk_gate_root_driver_$gated_leaves $trunk_master $gate_x \
      [expr {$gate_y + 3 * $root_index}] $gated $root_net
    foreach member $members {
      lassign [lindex $leaves $member] leaf_x leaf_y net name
      make_buffer $name $::env(LEAF_BUFFER) $leaf_x $leaf_y $root_net $net
    }
    incr root_index
    incr gated_leaves
  }
}
report_figure gated_leaves $gated_leaves
report_figure trunk_loads [llength $loads]
set gated_nets [lmap inst $gates {[$inst findITerm GCLK] getNet}]

# trunk lines
# The feed ends at the hub, where the spine at mid-height meets the rib in
# the middle of the spine channel. Lines run east along the spine and north
# and south along the rib, and row lines leave the rib along the channels
# between the macro rows. The loads west of the hub take a line of their own
# along the spine from the feed's turn, because they lie on the way. Every
# load joins the line nearest to it.
set west_edge {}
set east_edge {}
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[um [$box xMax]] < $middle_x} { lappend west_edge [um [$box xMax]] }
  if {[um [$box xMin]] > $middle_x} { lappend east_edge [um [$box xMin]] }
  dict set rows [um [$box yMin]] [um [$box yMax]]
}
set rib_x [strap_gap_centre met4 1 [expr {([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2.0}]]
report_figure rib_x_um [format %.1f $rib_x]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]

set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# line: name, start x, start y, direction, longest reach, parent line
set lines [list \
  [list west $pin_x $spine_y E [expr {$rib_x - $pin_x}] turn] \
  [list east $rib_x $spine_y E [expr {$core_x1 - $rib_x}] hub] \
  [list north $rib_x $spine_y N [expr {$core_y1 - $spine_y}] hub] \
  [list south $rib_x $spine_y S [expr {$spine_y - $core_y0}] hub]]
set bottoms [lsort -real [dict keys $rows]]
for {set index 1} {$index < [llength $bottoms]} {incr index} {
  set low [dict get $rows [lindex $bottoms $index-1]]
  set high [lindex $bottoms $index]
  if {$high <= $low || ($spine_y > $low && $spine_y < $high)} continue
  set row_y [strap_gap_centre met5 0 [expr {($low + $high) / 2.0}]]
  set rib [expr {$row_y > $spine_y ? "north" : "south"}]
  lappend lines [list row[format %.0f $row_y]_west $rib_x $row_y W [expr {$rib_x - $core_x0}] $rib]
  lappend lines [list row[format %.0f $row_y]_east $rib_x $row_y E [expr {$core_x1 - $rib_x}] $rib]
}

# distance from a place to a line, and how far along the line it joins
proc line_reach {line x y} {
  lassign $line name start_x start_y direction reach
  switch $direction {
    W { set along [expr {$start_x - $x}]; set across [expr {abs($y - $start_y)}] }
    E { set along [expr {$x - $start_x}]; set across [expr {abs($y - $start_y)}] }
    N { set along [expr {$y - $start_y}]; set across [expr {abs($x - $start_x)}] }
    S { set along [expr {$start_y - $y}]; set across [expr {abs($x - $start_x)}] }
  }
  set beyond [expr {max(0.0, -$along, $along - $reach)}]
  return [list [expr {$across + $beyond}] [expr {min($reach, max(0.0, $along))}]]
}

proc line_place {line along} {
  lassign $line name start_x start_y direction
  switch $direction {
    W { return [list [expr {$start_x - $along}] $start_y] }
    E { return [list [expr {$start_x + $along}] $start_y] }
    N { return [list $start_x [expr {$start_y + $along}]] }
    S { return [list $start_x [expr {$start_y - $along}]] }
  }
}

set joined {}
foreach load $loads {
  lassign $load x y
  set best {}
  foreach line $lines {
    lassign [line_reach $line $x $y] distance along
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance [lindex $line 0] $along] }
  }
  dict lappend joined [lindex $best 1] [list [lindex $best 2] $load]
}

# A line ends at its last load or at the last row line that leaves it.
set extent {}
foreach line $lines {
  lassign $line name
  if {![dict exists $joined $name]} continue
  dict set extent $name [tcl::mathfunc::max {*}[lmap entry [dict get $joined $name] {lindex $entry 0}]]
}
foreach line $lines {
  lassign $line name start_x start_y direction reach parent
  if {$parent in {hub turn} || ![dict exists $extent $name]} continue
  set along [expr {abs($start_y - $spine_y)}]
  if {![dict exists $extent $parent] || [dict get $extent $parent] < $along} { dict set extent $parent $along }
}

# feed
# From the pin the feed rises on met4 up the west strip and runs east on met5
# FEED_OFFSET from the spine to the hub, with a repeater at the turn and then
# evenly spaced, no more than REGION_FEED_SEGMENT apart. The last segment ends
# at the line drivers of the hub, which a repeater of its own there would only
# delay by 0.3 ns. The root is a buffer, so that the lines leave the hub with
# the clock inverted and their first segments, which carry most loads, take
# clkinv_8 branch cells.
set root_master $::env(REGION_ROOT_CELL)
set feed_master $::env(FEED_CELL)
set root_y [expr {$core_y0 + 5.0}]
set run [expr {$rib_x - $pin_x}]
set segments [expr {max(1, int(ceil($run / $::env(REGION_FEED_SEGMENT))))}]
set trunk_nets {}
set parity {}
proc flip {net input} {
  dict set ::parity [$net getName] [expr {([dict get $::parity [$input getName]] + 1) % 2}]
}
proc inverts {master} {
  return [get_property [lindex [get_lib_cells */$master] 0] is_inverter]
}
set feed [make_net clk_trunk_feed_0]
make_buffer clk_trunk_root $root_master $pin_x $root_y $clock_net $feed
lappend trunk_nets $feed
dict set parity [$feed getName] [inverts $root_master]
if {![inverts $feed_master]} { error "the feed cell $feed_master is no inverter" }
for {set index 1} {$index <= $segments} {incr index} {
  set x [expr {$pin_x + ($index - 1) * $run / $segments}]
  set next [make_net clk_trunk_feed_$index]
  make_buffer clk_trunk_feed_repeater_$index $feed_master $x [expr {$spine_y + $::env(FEED_OFFSET)}] $feed $next
  flip $next $feed
  lappend trunk_nets $next
  set feed $next
}
report_figure hub_clock_inverted [dict get $parity [$feed getName]]
report_figure feed_segments $segments

# lines and their loads
# Each line is a chain of inverters REGION_LINE_SEGMENT apart, started by an
# inverter where it leaves its parent. Up to REGION_LOAD_FANOUT loads along
# one segment are driven by a branch cell on the line: a clkinv_8 where the
# segment's clock is inverted and a clkbuf_16 where it is not, so that every
# load sees the clock of the pin and the line carries little input load. A
# pair of inverters in place of the buffer loaded the lines enough to lose
# what it gained. Branch nets are local clock nets. An SRAM unit's root is a
# clkinv_16, which drives a millimetre of wire in half the time of a
# clkbuf_16, behind a second one where the segment's clock is not inverted.
set segment_length $::env(REGION_LINE_SEGMENT)
set line_nets {}
proc segment_of {name along} {
  set nets [dict get $::line_nets $name]
  return [expr {min([llength $nets] - 1, int($along / $::segment_length))}]
}
foreach line $lines {
  lassign $line name start_x start_y direction reach parent
  if {![dict exists $extent $name]} continue
  set length [dict get $extent $name]
  if {$parent eq "hub"} {
    set input $feed
  } elseif {$parent eq "turn"} {
    set input [$block findNet clk_trunk_feed_0]
  } else {
    set input [lindex [dict get $line_nets $parent] [segment_of $parent [expr {abs($start_y - $spine_y)}]]]
  }
  set count [expr {max(1, int(ceil($length / $segment_length)))}]
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set net [make_net clk_trunk_${name}_$index]
    set cell [expr {$index == 0 ? "clk_trunk_${name}_0_driver" : "clk_trunk_${name}_${index}_repeater"}]
    make_buffer $cell $tree_master {*}[line_place $line [expr {$index * $segment_length}]] $input $net
    flip $net $input
    lappend trunk_nets $net
    lappend nets $net
    set input $net
  }
  dict set line_nets $name $nets
  report_figure line_$name [format "%.0f um, %d segments, %d loads" $length $count \
    [expr {[dict exists $joined $name] ? [llength [dict get $joined $name]] : 0}]]
}

# Splits places into groups of up to size members, of nearly equal count, by
# cutting across the longer side of their box at the share of the groups on
# either side.
proc bisect {places members size} {
  set count [llength $members]
  if {$count <= $size} { return [list $members] }
  set groups [expr {int(ceil($count / double($size)))}]
  set xs [lmap member $members {lindex $places $member 0}]
  set ys [lmap member $members {lindex $places $member 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap pair [lsort -real -index 0 [lmap member $members {list [lindex $places $member $axis] $member}]] {
    lindex $pair 1
  }]
  set first [expr {int(round($count * ($groups / 2) / double($groups)))}]
  return [concat [bisect $places [lrange $sorted 0 $first-1] $size] [bisect $places [lrange $sorted $first end] $size]]
}


set branches 0
foreach line $lines {
  lassign $line name
  if {![dict exists $joined $name]} continue
  set by_segment {}
  foreach entry [dict get $joined $name] {
    dict lappend by_segment [segment_of $name [lindex $entry 0]] $entry
  }
  dict for {segment entries} $by_segment {
    set net [lindex [dict get $line_nets $name] $segment]
    set inverted [dict get $parity [$net getName]]
    set low [expr {$segment * $segment_length}]
    set high [expr {min([dict get $extent $name], ($segment + 1) * $segment_length)}]
    set plain {}
    foreach entry $entries {
      lassign $entry along load
      lassign $load x y target kind
      if {$kind eq "sram"} {
        regexp {(\d+)$} [$target getName] -> index
        set root [place_cell clk_sram_root_driver_$index $tree_master {*}[line_place $line $along] $target]
        if {[dict get $parity [$net getName]]} {
          [input_term $root] connect $net
        } else {
          set polarity_net [make_net clk_sram_polarity_$index]
          [input_term $root] connect $polarity_net
          make_buffer clk_sram_polarity_driver_$index $tree_master {*}[line_place $line $along] $net $polarity_net
        }
      } else {
        lappend plain $entry
      }
    }
    if {![llength $plain]} continue
    set places [lmap entry $plain {lrange [lindex $entry 1] 0 1}]
    foreach group [bisect $places [lsearch -all $plain *] $::env(REGION_LOAD_FANOUT)] {
      set along 0.0
      foreach member $group { set along [expr {$along + [lindex $plain $member 0] / [llength $group]}] }
      set along [expr {min($high, max($low, $along))}]
      set branch_net [make_net clk_branch_$branches]
      set place [line_place $line $along]
      set master [expr {$inverted ? $::env(REGION_BRANCH_INVERTER) : $trunk_master}]
      set cell [place_cell clk_trunk_branch_$branches $master {*}$place $branch_net]
      [input_term $cell] connect $net
      foreach member $group { [lindex $plain $member 1 2] connect $branch_net }
      incr branches
    }
  }
}
report_figure branch_cells $branches
global_connect
detailed_placement

# trunk wiring
# The trunk nets get double width on met4 and met5 and keep to those layers,
# and no repair may resize or buffer them.
set widths [list met4 $trunk_width(met4) met5 $trunk_width(met5)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
create_ndr -name clk_trunk -width $widths
set trunk_names [lmap net $trunk_nets {$net getName}]
foreach name $trunk_names {
  assign_ndr -ndr clk_trunk -net $name
}
keep_nets_on_layers [get_nets $trunk_names] $::env(TRUNK_LAYERS)
set_dont_touch [get_nets $trunk_names]
set_dont_touch [get_cells clk_trunk_*]
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# local trees
# The tree builder makes only ring_clk and the trees below gates of other
# kinds.
set tree_nets [list ring_clk]
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
report_figure tree_nets [llength $tree_nets]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(CTS_BUFFERS) -apply_ndr none \
  -max_slew $::env(CTS_LEAF_SLEW) -max_skew $::env(CTS_MAX_SKEW)

set local_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $trunk_names} continue
  lappend local_nets [$net getName]
}
keep_nets_on_layers [get_nets $local_nets] $::env(SIGNAL_LAYERS)
report_figure local_clock_nets [llength $local_nets]

# timing with the tree
set ::clock_tree_built 1
read_constraints
foreach {layer value} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $value
}
global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_figures 4_cts_tree

# balance
# The leaves are balanced on the global route into a window below
# BALANCE_CEILING, and never padded toward a pin beyond it. The SRAM pins'
# delay cells start at the fastest and are slowed where a pin is too close to
# its registers, before the leaves and again after repair.
proc refresh_clock_timing {} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
foreach inst [$block getInsts] {
  if {[string match clk_sram_pin_delay_* [$inst getName]]} { $inst swapMaster [lindex $pin_masters 0] }
}
estimate_parasitics -global_routing
slow_sram_pins [llength $pin_masters]
set inserted 0
foreach clock {core_clk ring_clk} {
  balance_clock $clock $::env(BALANCE_PASSES) 0.0 $::env(BALANCE_CEILING)
}
report_figure balance_cells $inserted
set_dont_touch [get_nets {clk_gate_* clk_sram_* clk_tap_* clk_branch_* clk_balance*}]
foreach net $gated_nets { $net setDoNotTouch 1 }
set_dont_touch [get_cells {clk_tap_leaf_driver_* clk_sram_* clk_gate_* clk_balance*}]
detailed_placement

# timing repair with the tree
global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_figures 4_cts_balanced
# scan_en is lifted from its case for repair_design, as in placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing
slow_sram_pins [llength $pin_masters]
detailed_placement
check_placement -verbose -report_file_name $reports/4_cts_placement.rpt

# figures
global_route -allow_congestion -congestion_report_file $reports/4_cts_congestion.rpt
estimate_parasitics -global_routing
report_stage_paths 4_cts
report_timing_figures 4_cts
report_fresh_hold
report_clock_figures 4_cts
report_sram_leaves $reports/4_cts_sram_leaves.rpt
report_area_figures

save_checkpoint 4_cts
