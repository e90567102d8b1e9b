source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source $::env(ROUTER_HOOKS)
load_checkpoint 3_place
source [file join [file dirname [info script]] clock_balance.tcl]
source $::env(TRUNK_RULES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
source $::env(NPC_PADDING)
set_placement_padding -masters $::env(SCAN_TIE_CELL) -left $::env(TIE_PADDING) -right $::env(TIE_PADDING)

# spine and ribs
# The spine runs at mid-height and the ribs up and down the channel at the
# middle of the die, where the bank logic meets the peak finder. Both leave
# from the middle of the spine.
set core [$block getCoreArea]
set middle_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
set middle_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]

# The spine and the ribs run midway between the supply straps of their layer,
# because a rib drawn over a met4 strap was routed on met2.
proc strap_gap_centre {layer vertical near} {
  set edges {}
  foreach net {VPWR VGND} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        if {$vertical && [$wire getDX] < [$wire getDY]} {
          lappend edges [list [um [$wire xMin]] [um [$wire xMax]]]
        } elseif {!$vertical && [$wire getDX] > [$wire getDY]} {
          lappend edges [list [um [$wire yMin]] [um [$wire yMax]]]
        }
      }
    }
  }
  set low -1e9
  set high 1e9
  foreach edge $edges {
    lassign $edge start end
    if {$end <= $near} { set low [expr {max($low, $end)}] }
    if {$start >= $near} { set high [expr {min($high, $start)}] }
  }
  return [expr {($low + $high) / 2.0}]
}
set spine_y [strap_gap_centre met5 0 $middle_y]
set rib_x [strap_gap_centre met4 1 $middle_x]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[um [$box xMin]] < $middle_x && [um [$box xMax]] > $middle_x} {
    error "a macro covers the middle of the die, where the ribs run"
  }
}
report_figure spine_y_um [format %.1f $spine_y]
report_figure rib_x_um [format %.1f $rib_x]

proc make_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc make_buffer {name master x y input output} {
  place_inst -name $name -cell $master -location [list $x $y] -status PLACED
  set inst [$::block findInst $name]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { $term connect $input }
    if {[$term isOutputSignal]} { $term connect $output }
  }
  return $inst
}


# Splits places into groups of about size members by k-means, and returns
# each group's centre and members.
proc cluster {places size} {
  set count [expr {max(1, int(ceil([llength $places] / double($size))))}]
  set sorted [lsort -real -index 0 $places]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    set member 0
    foreach place $places {
      lassign $place x y
      set best 0
      set best_distance 1e12
      set index 0
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] $member]
      incr member
    }
    set centres [lmap group $groups centre $centres {
      if {![llength $group]} { set centre } else {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $group {
          lassign [lindex $places $member] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      }
    }]
  }
  set result {}
  foreach group $groups centre $centres {
    if {[llength $group] > $size} {
      foreach part [cluster [lmap member $group {lindex $places $member}] [expr {max(1, $size - 1)}]] {
        lassign $part part_centre part_members
        lappend result [list $part_centre [lmap member $part_members {lindex $group $member}]]
      }
    } elseif {[llength $group]} {
      lappend result [list $centre $group]
    }
  }
  return $result
}

# SRAM leaves
# Each SRAM port with read registers gets a branch of the trunk of its own.
# Its registers are split into groups no wider than SRAM_GROUP_REACH, each
# with a root at its centre, and the macro's clock pin is driven through a
# delay cell, from a root beside the pin where no group root is within
# SRAM_PIN_REACH of it. The roots stand where their loads are, not on the
# arm line, because a root on the arm line drove 300 to 900 um of leaf wire
# and made the SRAM leaves the latest of the tree.
proc reach_groups {places reach} {
  for {set count 1} {$count <= [llength $places]} {incr count} {
    set groups [cluster $places [expr {int(ceil([llength $places] / double($count)))}]]
    set widest 0.0
    foreach group $groups {
      lassign $group centre members
      lassign $centre centre_x centre_y
      foreach member $members {
        lassign [lindex $places $member] x y
        set widest [expr {max($widest, abs($x - $centre_x) + abs($y - $centre_y))}]
      }
    }
    if {$widest <= $reach} { return $groups }
  }
  return $groups
}

set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set arm_loads {}
set sram_ports {}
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
    set index [llength $sram_ports]
    set pin [$sram findITerm clk$port]
    set pin_net [make_net clk_sram_pin_$index]
    foreach term [concat $registers [list $pin]] { $term disconnect }
    $pin connect $pin_net
    lassign [term_xy $pin] pin_x pin_y
    set places [lmap term $registers {term_xy $term}]
    set loads {}
    set nearest {}
    set nearest_distance 1e9
    set sub 0
    foreach group [reach_groups $places $::env(SRAM_GROUP_REACH)] {
      lassign $group centre members
      lassign $centre x y
      set net [make_net clk_sram_leaf_${index}_$sub]
      foreach member $members { [lindex $registers $member] connect $net }
      lappend loads [list clk_sram_root_driver_${index}_r$sub $x $y $net]
      lappend leaf_nets [$net getName]
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
      incr sub
    }
    set delay_input $nearest
    if {$nearest_distance > $::env(SRAM_PIN_REACH)} {
      set delay_input [make_net clk_sram_pin_root_$index]
      lappend loads [list clk_sram_root_driver_${index}_pin $pin_x $pin_y $delay_input]
    }
    make_buffer clk_sram_pin_delay_$index $::env(SRAM_PIN_DELAY) $pin_x $pin_y $delay_input $pin_net
    lassign [lindex [cluster $places [llength $places]] 0 0] anchor_x anchor_y
    lappend sram_ports [list $anchor_x $anchor_y $loads]
  }
}
report_figure sram_ports [llength $sram_ports]

# clock gates
# Every gate is set to the strongest cell of its kind, because it drives the
# root of its own tree, and hangs on the trunk without a tap.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set registers {}
set gates {}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  } else {
    lappend registers $term
  }
}

# gate clones
# A gate with more than CLONE_SINKS registers is cloned, one copy for each
# k-means group of that size, placed at the group's centre with the enable
# and test-enable nets of the original. Every gate is moved to the centre
# of its registers. A gate driving its leaves through
# roots ended 0.3 to 0.5 ns after the register taps, and a gate driving more
# than two leaves across its group needed a repair buffer.
set clones 0
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  set flops [lmap term [$gated getITerms] { if {[$term isOutputSignal]} continue; set term }]
  if {[llength [lsearch -all -inline [lmap term $flops {[[$term getInst] getMaster] getName}] *sdlclkp*]]} continue
  if {[llength $flops] <= $::env(CLONE_SINKS)} {
    $inst setLocation {*}[lmap value [lindex [cluster [lmap term $flops {term_xy $term}] [llength $flops]] 0 0] {
      expr {round($value * $dbu)}
    }]
    continue
  }
  lassign [term_xy [$inst findITerm GCLK]] gate_x gate_y
  set groups [cluster [lmap term $flops {term_xy $term}] $::env(CLONE_SINKS)]
  set nearest 0
  set nearest_distance 1e12
  set index 0
  foreach group $groups {
    lassign [lindex $group 0] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  set index 0
  foreach group $groups {
    if {$index == $nearest} {
      $inst setLocation {*}[lmap value [lindex $group 0] {expr {round($value * $dbu)}}]
    } else {
      lassign $group centre members
      set name [$inst getName]_clone_$index
      place_inst -name $name -cell $::env(CLOCK_GATE_CELL) -location $centre -status PLACED
      set clone [$block findInst $name]
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] eq "CLK" || [$term getNet] eq "NULL"} continue
        [$clone findITerm [[$term getMTerm] getName]] connect [$term getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_clone_$index]
      $net setSigType CLOCK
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
  lassign [term_xy $term] x y
  lappend arm_loads [list gate $term {} $x $y {}]
}
foreach term [$clock_net getITerms] { $term disconnect }

# register taps
# The other sinks go to taps in groups of about TAP_SINKS, found by k-means.
set tap_nets {}
foreach group [cluster [lmap term $registers {term_xy $term}] $::env(TAP_SINKS)] {
  lassign $group centre members
  lassign $centre x y
  set net [make_net clk_tap_[llength $tap_nets]]
  foreach member $members { [lindex $registers $member] connect $net }
  lappend arm_loads [list tap clk_tap_driver_[llength $tap_nets] $::env(TRUNK_BUFFER) $x $y $net]
  lappend tap_nets [$net getName]
}

# trunk
# The feed from the pin to the middle of the spine carries no load. It rises
# on met4 to mid-height and runs east on met5, with a repeater at the turn and
# then evenly spaced, no more than FEED_SEGMENT apart, the last of which meets
# all the arm drivers. The feed runs FEED_OFFSET from the spine, in the next band between
# the met5 straps, because the west arms fill the spine's own band. Drivers at
# the middle take the west and east halves of the spine and the north and
# south ribs, one for every ARM_WEIGHT of loads, a clock gate weighing 1 and
# a buffer 2, for its input capacitance, so that each half is a bundle of
# parallel wires.
set trunk_master $::env(TRUNK_BUFFER)
set feed_master $::env(FEED_CELL)
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y [expr {[um [$core yMin]] + 5.0}]

set feed [make_net clk_trunk_feed_0]
make_buffer clk_trunk_root $feed_master $pin_x $root_y $clock_net $feed
set trunk_nets [list $feed]
set run [expr {$middle_x - $pin_x}]
set segments [expr {max(1, int(ceil($run / $::env(FEED_SEGMENT))))}]
# An inverting feed needs an even number of cells, the root among them.
if {[regexp {__(clk)?inv_} $feed_master] && $segments % 2 == 0} {
  incr segments
}
for {set index 1} {$index < $segments} {incr index} {
  set x [expr {$pin_x + ($index - 1) * $run / $segments}]
  set next [make_net clk_trunk_feed_$index]
  make_buffer clk_trunk_feed_repeater_$index $feed_master $x [expr {$spine_y + $::env(FEED_OFFSET)}] $feed $next
  lappend trunk_nets $next
  set feed $next
}

# The last feed stage is split into FEED_BRANCHES repeaters side by side,
# each driving its share of the arm drivers, because one inverter with all
# of them took their input slew from 0.26 to 0.37 ns.
set x [expr {$pin_x + ($segments - 1) * $run / $segments}]
set feeds {}
for {set branch 0} {$branch < $::env(FEED_BRANCHES)} {incr branch} {
  set suffix [expr {$branch ? "${segments}_$branch" : $segments}]
  set next [make_net clk_trunk_feed_$suffix]
  make_buffer clk_trunk_feed_repeater_$suffix $feed_master $x \
    [expr {$spine_y + $::env(FEED_OFFSET) - 6 * $branch}] $feed $next
  lappend trunk_nets $next
  lappend feeds $next
}

# Taps stand on the line of their arm, and their own nets carry the wire out
# to their groups. Gates stay where they were placed.
proc arm_of {x y} {
  global middle_x spine_y rib_x
  if {abs($y - $spine_y) <= abs($x - $rib_x)} {
    return [list [expr {$x < $middle_x ? "spine_west" : "spine_east"}] [expr {abs($x - $middle_x)}]]
  }
  return [list [expr {$y > $spine_y ? "rib_north" : "rib_south"}] [expr {abs($y - $spine_y)}]]
}

proc along_arm {arm x y} {
  global middle_x spine_y tap_feed_x
  if {$arm eq "feed_west"} { return [expr {abs($x - $tap_feed_x)}] }
  return [expr {[string match spine_* $arm] ? abs($x - $middle_x) : abs($y - $spine_y)}]
}

# west feed taps
# Loads of the west spine within FEED_TAP_REACH of the end of the first feed
# segment hang on parts driven from that segment, whose clock has the polarity
# of the pin, because through the middle of the die they ended 0.6 ns after
# the feed had passed them.
set tap_feed [lindex $trunk_nets 1]
set tap_feed_x [expr {$pin_x + $run / $segments}]
set tap_feed_limit [expr {$tap_feed_x + $::env(FEED_TAP_REACH)}]
proc arm_of_load {x y} {
  global tap_feed_x tap_feed_limit
  lassign [arm_of $x $y] arm along
  if {$arm eq "spine_west" && $x <= $tap_feed_limit} {
    return [list feed_west [expr {abs($x - $tap_feed_x)}]]
  }
  return [list $arm $along]
}

set by_arm {}
foreach load $arm_loads {
  lassign $load kind name master x y net
  lassign [arm_of_load $x $y] arm along
  if {$kind eq "tap"} {
    if {[string match rib_* $arm]} { set x $rib_x } else { set y $spine_y }
  }
  dict lappend by_arm $arm [list $along $kind $name $master $x $y $net]
}

# A part of an arm whose loads begin further out than ARM_REACH gets a
# repeater where they begin, or at ARM_HOP if they begin further out, so that
# the run out to them is a wire with one load and the part itself stays short.
# With every repeater at ARM_REACH, the parts beyond it ran in parallel
# through the west channel, and the router took them down to met1 and met3.
# The arm drivers stand in a grid of HUB_COLUMNS at the middle of the die,
# with room between them for their double-width wires, because forty of them
# packed 8 by 3 um apart left the router with shorts between trunk nets. Each
# feed branch takes a block of adjacent columns, so that its net stays small.
set offset 0
set feed_taps 0
proc arm_part {arm index part} {
  global offset feed_taps trunk_nets feeds middle_x spine_y rib_x trunk_master tap_feed tap_feed_x
  set arm_net [make_net clk_trunk_${arm}_$index]
  if {$arm eq "feed_west"} {
    make_buffer clk_trunk_${arm}_${index}_driver $trunk_master [expr {$tap_feed_x - 20 + 8 * $feed_taps}] \
      [expr {$spine_y + $::env(FEED_OFFSET) + 6}] $tap_feed $arm_net
    incr feed_taps
  } else {
    set column [expr {$offset % $::env(HUB_COLUMNS) - ($::env(HUB_COLUMNS) - 1) / 2.0}]
    set row [expr {$offset / $::env(HUB_COLUMNS)}]
    set row [expr {$row % 2 ? -($row + 1) / 2 : $row / 2}]
    make_buffer clk_trunk_${arm}_${index}_driver $trunk_master [expr {$middle_x + $::env(HUB_PITCH_X) * $column}] \
      [expr {$spine_y + $::env(HUB_PITCH_Y) * $row}] \
      [lindex $feeds [expr {($offset % $::env(HUB_COLUMNS)) * [llength $feeds] / $::env(HUB_COLUMNS)}]] $arm_net
    incr offset
  }
  lappend trunk_nets $arm_net
  set part [lsort -real -index 0 $part]
  set start [lindex $part 0 0]
  if {$start > $::env(ARM_REACH)} {
    set start [expr {min($start, $::env(ARM_HOP))}]
    set far_net [make_net clk_trunk_${arm}_${index}_far]
    switch $arm {
      spine_west { set place [list [expr {$middle_x - $start}] $spine_y] }
      spine_east { set place [list [expr {$middle_x + $start}] $spine_y] }
      rib_north { set place [list $rib_x [expr {$spine_y + $start}]] }
      rib_south { set place [list $rib_x [expr {$spine_y - $start}]] }
      feed_west {
        set side [expr {[lindex $part 0 4] < $tap_feed_x ? -1 : 1}]
        set place [list [expr {$tap_feed_x + $side * $start}] $spine_y]
      }
    }
    # an SRAM branch leaves the arm line, so its repeater stands at its first load
    if {[lindex $part 0 1] eq "sram"} { set place [lrange [lindex $part 0] 4 5] }
    make_buffer clk_trunk_${arm}_${index}_repeater $trunk_master {*}$place $arm_net $far_net
    lappend trunk_nets $far_net
    set arm_net $far_net
  }
  foreach load $part {
    lassign $load along kind name master x y net
    if {$kind eq "gate"} {
      $name connect $arm_net
    } else {
      make_buffer $name $master $x $y $arm_net $net
    }
  }
  report_figure [$arm_net getName] [format "%d loads from %.0f to %.0f um" [llength $part] $start [lindex $part end 0]]
}

set part_count {}
proc next_part {arm} {
  global part_count
  set index [expr {[dict exists $part_count $arm] ? [dict get $part_count $arm] : 0}]
  dict set part_count $arm [expr {$index + 1}]
  return $index
}

dict for {arm loads} $by_arm {
  set loads [lsort -real -index 0 $loads]
  set parts {}
  set part {}
  set weight 0
  foreach load $loads {
    set load_weight [expr {[lindex $load 1] eq "gate" ? 1 : 2}]
    if {[llength $part] && ($weight + $load_weight > $::env(ARM_WEIGHT)
        || [lindex $load 0] - [lindex $part 0 0] > $::env(ARM_REACH))} {
      lappend parts $part
      set part {}
      set weight 0
    }
    lappend part $load
    incr weight $load_weight
  }
  lappend parts $part
  foreach part $parts {
    arm_part $arm [next_part $arm] $part
  }
}

# SRAM branches
# Each SRAM port has parts of its own, k-means groups of roots no wider than
# SRAM_BRANCH_REACH, on the arm of its registers' centre. A port whose centre
# lies more than SRAM_RIB_OFFSET off the spine takes a rib, because the
# branches of the bank ports filled the met5 tracks of the spine's band.
foreach sram_port $sram_ports {
  lassign $sram_port anchor_x anchor_y loads
  set arm [lindex [arm_of_load $anchor_x $anchor_y] 0]
  if {[string match spine_* $arm] && abs($anchor_y - $spine_y) > $::env(SRAM_RIB_OFFSET)} {
    set arm [expr {$anchor_y > $spine_y ? "rib_north" : "rib_south"}]
  }
  set branch {}
  foreach load $loads {
    lassign $load name x y net
    lappend branch [list [along_arm $arm $x $y] sram $name $::env(TRUNK_BUFFER) $x $y $net]
  }
  foreach group [reach_groups [lmap load $branch {lrange $load 4 5}] $::env(SRAM_BRANCH_REACH)] {
    arm_part $arm [next_part $arm] [lmap member [lindex $group 1] {lindex $branch $member}]
  }
}
global_connect
detailed_placement

# trunk wiring
# The trunk nets get double width on met4 and met5 and keep to those layers,
# and no repair may resize or buffer them. Spacing stays at the minimum,
# because double spacing left too few met5 tracks between the straps for the
# parallel arms, and the router took them down to met1.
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

# gated trees
# Each gate drives its leaf buffers directly, or through roots beside it, one
# for every ROOT_LEAVES leaves, where it has more leaves than GATE_LEAVES.
# The tree builder put a root buffer and a branch level under every gate,
# which cost a gated register about 1 ns.
set gated_leaves 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} continue
  set gated [[$inst findITerm GCLK] getNet]
  set flops [$gated getITerms]
  set flops [lmap term $flops { if {[$term isOutputSignal]} continue; set term }]
  foreach term $flops { $term disconnect }
  set leaves {}
  foreach group [cluster [lmap term $flops {term_xy $term}] $::env(LEAF_SINKS)] {
    lassign $group centre members
    lassign $centre x y
    set net [make_net clk_gate_leaf_$gated_leaves]
    foreach member $members { [lindex $flops $member] connect $net }
    lappend leaves [list $x $y $net clk_gate_leaf_driver_$gated_leaves]
    incr gated_leaves
  }
  if {[llength $leaves] <= $::env(GATE_LEAVES)} {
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
    make_buffer clk_gate_root_driver_$gated_leaves $::env(TRUNK_BUFFER) $gate_x \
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
detailed_placement

# local trees
# The tree builder makes the trees below the register taps and the SRAM
# roots, and the whole of ring_clk.
set tree_nets [concat $tap_nets $leaf_nets [list ring_clk]]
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
# The tree builder balances each tap on its own, and the scripted trees are
# not balanced at all, so the leaves are balanced here on the global route.
# The SRAM pins' delay cells start at the fastest and are slowed where a pin
# is too close to its registers, before the leaves and again after repair.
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
  balance_clock $clock $::env(BALANCE_PASSES)
}
report_figure balance_cells $inserted
set_dont_touch [get_nets {clk_gate_* clk_sram_* clk_balance*}]
set_dont_touch [get_cells {clk_tap_driver_* clk_sram_* clk_gate_* clk_balance*}]
detailed_placement

# timing repair with the tree
# Timing is read on a global route, because the placement estimate takes
# every clock wire as met3 and makes the trunk far slower than it is.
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
