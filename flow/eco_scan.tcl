source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] stage_common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_libraries
read_db $::env(FLOW_BUILD)/3_cones.odb

set block [ord::get_db_block]
set db [ord::get_db]
index_insts
read_added

# scan twins of the new flops, made anew as the base layout's were
set swapped {}
dict for {name clock} $added {
  set inst [inst_named $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)(_\d+)$} $master -> library flop drive]} {
    error "$name is a $master, which has no scan twin"
  }
  set twin [$db findMaster ${library}s$flop$drive]
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$term getMTerm] getName] $net
    }
  }
  lassign [$inst getLocation] x y
  set db_name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $db_name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  dict set by_name $name $inst
  lappend swapped $inst
}
report_figure eco_scan_flops [llength $swapped]

# scan enable from the nearest branch of the scan_en tree with room for a load
set enable_nets {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $swapped $inst] >= 0 || ![is_scan_flop $inst]} continue
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL" && [lsearch -exact $enable_nets $net] < 0} {
    lappend enable_nets $net
  }
}
proc load_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { incr count }
  }
  return $count
}
foreach inst $swapped {
  set place [centre_of $inst]
  set best {}
  set best_distance 1e18
  foreach net $enable_nets {
    if {[load_count $net] >= $::env(MAX_FANOUT)} continue
    foreach term [$net getITerms] {
      set spot [centre_of [$term getInst]]
      set gap [distance $place $spot]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  if {$best eq {}} {
    error "no scan_en branch with room for [plain_name [$inst getName]]"
  }
  unroute $best
  [$inst findITerm SCE] connect $best
}

# chains of the base layout
set chains {}
set file [open $::env(BASE_BUILD)/flow/scan_chains.txt]
set comment {}
foreach line [split [read $file] \n] {
  if {[string match "#*" $line]} {
    continue
  } elseif {[regexp {^chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)} $line -> chain clock in out length]} {
    lappend chains [list $chain $clock $in $out]
    set members($chain) {}
  } elseif {$line ne ""} {
    lappend members($chain) [inst_named $line]
  }
}
close $file

# Each new flop goes into the gap of a core_clk chain that it lengthens least,
# between two rising-edge flops, so that falling-edge flops still shift first
# and no chain gets a new last flop.
proc rising {inst} {
  return [expr {![regexp {n_\d+$} [[$inst getMaster] getName]]}]
}
set linked 0
set added_length 0
foreach inst $swapped {
  set place [centre_of $inst]
  set best {}
  set best_cost 1e18
  foreach entry $chains {
    lassign $entry chain clock
    if {$clock ne $::env(SCAN_CORE_CLOCK)} continue
    set flops $members($chain)
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set before [lindex $flops $index]
      set after [lindex $flops [expr {$index + 1}]]
      if {![rising $before] || ![rising $after]} continue
      set a [centre_of $before]
      set b [centre_of $after]
      set cost [expr {[distance $a $place] + [distance $place $b] - [distance $a $b]}]
      if {$cost < $best_cost} {
        set best [list $chain [expr {$index + 1}] $after]
        set best_cost $cost
      }
    }
  }
  lassign $best chain index after
  set scd [$after findITerm SCD]
  set link [$scd getNet]
  unroute $link
  $scd disconnect
  [$inst findITerm SCD] connect $link
  set q [[$inst findITerm Q] getNet]
  unroute $q
  $scd connect $q
  set members($chain) [linsert $members($chain) $index $inst]
  incr linked
  set added_length [expr {$added_length + $best_cost}]
}
report_figure eco_scan_links $linked
report_figure eco_scan_length_added_um [format %.0f [expr {double($added_length) / [$block getDbUnitsPerMicron]}]]

set report [open $::env(FLOW_BUILD)/scan_chains.txt w]
puts $report "# written by flow/eco_scan.tcl: the base layout's chains with the ECO's flops linked in, from scan_in to scan_out"
foreach entry $chains {
  lassign $entry chain clock in out
  puts $report "chain $chain clock $clock in $in out $out length [llength $members($chain)]"
  foreach inst $members($chain) {
    puts $report [plain_name [$inst getName]]
  }
}
close $report

global_connect
save_checkpoint 4_scan
