proc plain_name {name} {
  return [string map {"\\" ""} $name]
}

# instances by their name as the netlists print it, without escapes
proc index_insts {} {
  set ::by_name [dict create]
  foreach inst [$::block getInsts] {
    dict set ::by_name [plain_name [$inst getName]] $inst
  }
}

proc inst_named {name} {
  if {![dict exists $::by_name $name]} {
    error "no instance $name"
  }
  return [dict get $::by_name $name]
}

# The router keeps a net's old wire unless it is destroyed, so every net whose
# pins change loses its wire here and is routed again in the route stage.
proc unroute {net} {
  if {$net eq "NULL" || [$net isSpecial]} return
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a x0 y0
  lassign $b x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc eco_cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[is_new $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc read_added {} {
  set ::added [dict create]
  set file [open $::env(FLOW_BUILD)/added_registers.txt]
  foreach line [split [read $file] \n] {
    if {$line ne ""} { dict set ::added [lindex $line 0] [lindex $line 1] }
  }
  close $file
}

proc is_new {inst} {
  return [expr {[string match eco_* [$inst getName]] || [dict exists $::added [plain_name [$inst getName]]]}]
}

# Base cells, and nets between base cells alone, are held by dont_touch, so
# that repair sizes and buffers the new logic and the nets that it loads, and
# leaves the rest of the signed-off layout as it is. Base cells are locked in
# place as well, because repair otherwise moved one of them by a site.
proc hold_base {} {
  set held {}
  set new_cells [dict create]
  set ::locked_base {}
  foreach inst [$::block getInsts] {
    if {[is_new $inst]} {
      dict set new_cells $inst 1
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked_base $inst
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set touched 0
    foreach term [$net getITerms] {
      if {[dict exists $new_cells [$term getInst]]} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release_base {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
  foreach inst $::locked_base {
    $inst setPlacementStatus PLACED
  }
}

proc masters {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    dict set found $inst [[$inst getMaster] getName]
  }
  return $found
}

# Cells that repair added take the ECO's prefix, and every cell that repair
# added or resized loses the wires of its nets. Returns the added cells.
proc take_repairs {before round} {
  set added_cells {}
  set count 0
  foreach inst [$::block getInsts] {
    if {![dict exists $before $inst]} {
      $inst rename eco_${round}_$count
      incr count
      lappend added_cells $inst
    } elseif {[dict get $before $inst] eq [[$inst getMaster] getName]} {
      continue
    } elseif {![is_new $inst]} {
      puts "eco $round: base cell [plain_name [$inst getName]] resized from [dict get $before $inst] to [[$inst getMaster] getName]"
      incr ::base_resized
    }
    foreach term [$inst getITerms] {
      unroute [$term getNet]
    }
  }
  return $added_cells
}

# legal places for the given cells, with every other cell held
proc legalize {moving} {
  set moving_set [dict create]
  foreach inst $moving {
    dict set moving_set $inst 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving_set $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc repair_new_logic {} {
  unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
  repair_hold_all_modes $::env(ROUTE_HOLD_MARGIN)
}
