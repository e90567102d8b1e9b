source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_libraries
read_db $::env(FLOW_BUILD)/5_place.odb

set block [ord::get_db_block]
index_insts
read_added

# leaf nets by the clock port or gate that feeds their registers in the base netlist
set group_of [dict create]
set file [open $::env(FLOW_BUILD)/register_clocks.txt]
foreach line [split [read $file] \n] {
  if {$line ne ""} { dict set group_of [lindex $line 0] [lindex $line 1] }
}
close $file

# SRAM read registers and macro pins are balanced against each other, so their
# leaves take no new load.
set leaves [dict create]
set barred {}
foreach net [$block getNets] {
  set group {}
  set sram 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set name [plain_name [$inst getName]]
    if {[[$inst getMaster] isBlock] || [string match *.read_data?\\\[* $name]} {
      set sram 1
    }
    if {[[$term getMTerm] getName] eq "CLK" && [dict exists $group_of $name]} {
      set group [dict get $group_of $name]
    }
  }
  if {$group eq {} || [string match clk_trunk_* [$net getName]]} continue
  if {$sram} {
    lappend barred $net
    continue
  }
  dict lappend leaves $group $net
}

proc hang {inst net} {
  set clock [$inst findITerm CLK]
  if {[$clock getNet] ne "NULL"} {
    $clock disconnect
  }
  unroute $net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $clock connect $net
  $net setDoNotTouch $held
}

proc load_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { incr count }
  }
  return $count
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return {}
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { return [$term getNet] }
  }
  return NULL
}

# The driver of a leaf and the balance cells ahead of it, from the top down
proc leaf_chain {net} {
  set chain [list [driver_of $net]]
  while {1} {
    set above [driver_of [input_net [lindex $chain 0]]]
    if {$above eq {} || ![string match clk_balance* [$above getName]]} break
    set chain [linsert $chain 0 $above]
  }
  return $chain
}

proc nearest_sink {net place} {
  set best 1e18
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] ne "CLK"} continue
    set best [expr {min($best, [distance $place [centre_of [$term getInst]]])}]
  }
  return $best
}

# A flop within reach of a leaf with room under the fanout limit hangs on it.
# The others are grouped by place, and each group gets a copy of its nearest
# leaf's driver with the balance cells ahead of it, fed from the net above
# them, so that its insertion stays that of its neighbours. The copies start
# beside the cells that they copy, because the net above them is a tap of
# many leaves, and a long branch on it delayed every one of them.
set reach [expr {$::env(ECO_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
set added_loads [dict create]
set longest 0
set waiting [dict create]
dict for {name group} $added {
  set inst [inst_named $name]
  set place [centre_of $inst]
  set best {}
  set best_distance 1e18
  foreach net [dict get $leaves $group] {
    if {[load_count $net] >= $::env(MAX_FANOUT)} continue
    set gap [nearest_sink $net $place]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq {} || $best_distance > $reach} {
    lassign $place x y
    set bin [list $group [expr {int($x / $reach)}] [expr {int($y / $reach)}]]
    dict lappend waiting $bin $inst
    continue
  }
  hang $inst $best
  dict incr added_loads $best
  set longest [expr {max($longest, $best_distance)}]
}

set clones 0
set copies {}
dict for {bin flops} $waiting {
  set group [lindex $bin 0]
  for {set first 0} {$first < [llength $flops]} {incr first $::env(LEAF_SINKS)} {
    set part [lrange $flops $first [expr {$first + $::env(LEAF_SINKS) - 1}]]
    set xs 0
    set ys 0
    foreach inst $part {
      lassign [centre_of $inst] x y
      incr xs $x
      incr ys $y
    }
    set place [list [expr {$xs / [llength $part]}] [expr {$ys / [llength $part]}]]
    set best {}
    set best_distance 1e18
    foreach net [dict get $leaves $group] {
      set gap [nearest_sink $net $place]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    set chain [leaf_chain $best]
    set feed [input_net [lindex $chain 0]]
    if {[load_count $feed] >= $::env(MAX_FANOUT)} {
      error "[$feed getName] above [$best getName] has no room for a copy of its leaf"
    }
    set stage 0
    foreach cell $chain {
      set copy [odb::dbInst_create $block [$cell getMaster] eco_clk_leaf_${clones}_$stage]
      lappend copies $copy
      $copy setLocation {*}[$cell getLocation]
      $copy setPlacementStatus PLACED
      set output [odb::dbNet_create $block eco_clk_net_${clones}_$stage]
      $output setSigType CLOCK
      unroute $feed
      set held [$feed isDoNotTouch]
      $feed setDoNotTouch 0
      foreach term [$copy getITerms] {
        if {[$term isInputSignal]} { $term connect $feed }
        if {[$term isOutputSignal]} { $term connect $output }
      }
      $feed setDoNotTouch $held
      set feed $output
      incr stage
    }
    set leaf $feed
    foreach inst $part {
      hang $inst $leaf
      set longest [expr {max($longest, [distance $place [centre_of $inst]])}]
    }
    puts [format "eco clock: eco_clk_leaf_%d, a copy of %s, for %d flops of %s" $clones [join [lmap cell $chain {$cell getName}] " and "] [llength $part] $group]
    incr clones
  }
}
source $::env(NPC_PADDING)
set_placement_padding -masters $::env(SCAN_TIE_CELL) -left $::env(TIE_PADDING) -right $::env(TIE_PADDING)
legalize $copies
report_figure eco_clock_leaves_loaded [dict size $added_loads]
report_figure eco_clock_leaf_clones $clones
report_figure eco_clock_farthest_sink_um [format %.1f [expr {double($longest) / [$block getDbUnitsPerMicron]}]]

save_checkpoint 6_clock
