set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

proc term_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

# Inserts one cell ahead of the given load pins, past any dont_touch on the
# pins' net and cells, which stays as it was.
proc insert_clock_cell {cell pins x y} {
  set held {}
  foreach pin $pins {
    set term [sta::sta_to_db_pin $pin]
    foreach object [list [$term getNet] [$term getInst]] {
      lappend held [list $object [$object isDoNotTouch]]
      $object setDoNotTouch 0
    }
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name clk_balance -net_name clk_balance
  foreach entry $held {
    lassign $entry object state
    $object setDoNotTouch $state
  }
}

# SRAM pin delays
# Each pin's delay cell starts as the fastest of SRAM_PIN_DELAYS and is taken
# one step slower while the pin is less than SRAM_PIN_MARGIN behind its latest
# register at either corner, and a pin that the slowest of them leaves short
# gets a balance cell ahead of it. Between rounds the caller's
# refresh_clock_timing brings the timing up to date.
set pin_masters [lmap name $::env(SRAM_PIN_DELAYS) {[ord::get_db] findMaster $name}]
set balance_cells {}
foreach {cell delay} $::env(BALANCE_CELLS) { lappend balance_cells [list $cell $delay] }
# Where BALANCE_ROOT_CELLS is set, an SRAM root with a heavy input, such as
# a clkinv_16, first gets one of those cells, strong enough to drive it, and
# later cells go ahead of that one, because a delay cell driving the root
# ends far later than its listed delay and past the transition limit.
set root_cells {}
if {[info exists ::env(BALANCE_ROOT_CELLS)]} {
  foreach {cell delay} $::env(BALANCE_ROOT_CELLS) { lappend root_cells [list $cell $delay] }
}
# Where BALANCE_TRUNK_CELLS is set, a cell whose input would hang on a trunk
# line is one of those, because the via4 stacks of a line over a small gate
# break the antenna ratio, and no repair follows the balance.
set trunk_cells {}
if {[info exists ::env(BALANCE_TRUNK_CELLS)]} {
  foreach {cell delay} $::env(BALANCE_TRUNK_CELLS) { lappend trunk_cells [list $cell $delay] }
}

# first of the balance cells ahead of a cell, or the cell itself
proc chain_start {name} {
  while {1} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"] 0]
    set driver_name [get_full_name [get_property $driver instance]]
    if {![string match clk_balance* $driver_name]} { return $name }
    set name $driver_name
  }
}
proc slow_sram_pins {rounds {least_margin {}}} {
  if {$least_margin eq {}} { set least_margin $::env(SRAM_PIN_MARGIN) }
  for {set round 0} {$round < $rounds} {incr round} {
    set slowed 0
    foreach entry [sram_leaf_margins] {
      lassign $entry wrapper port kind macro_arrival latest margin
      if {$margin >= $least_margin} continue
      set pin [get_pins $wrapper.u_macro/clk$port]
      set driver [get_property [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0] instance]
      set inst [$::block findInst [get_full_name $driver]]
      set now [lsearch -exact $::pin_masters [$inst getMaster]]
      if {$now >= 0 && $now + 1 < [llength $::pin_masters]} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [lindex $::pin_masters [expr {$now + 1}]]
        $inst setDoNotTouch $held
        incr slowed
        continue
      }
      # a pin that the slowest cell leaves short gets a balance cell ahead of
      # its delay cell, sized at the slow corner
      set need [expr {($least_margin - $margin) * ($kind eq "min" ? 2.5 : 1.0)}]
      set chosen [lindex $::balance_cells end 0]
      foreach candidate $::balance_cells {
        lassign $candidate cell delay
        if {$delay >= $need} { set chosen $cell }
      }
      lassign [term_xy [lindex [$inst getITerms] 0]] x y
      insert_clock_cell $chosen [get_pins [$inst getName]/A] $x $y
      incr slowed
    }
    if {!$slowed || $round + 1 == $rounds} return
    refresh_clock_timing
  }
}
# Leaves that end early get delay cells ahead of their buffer, in passes,
# until no cell of BALANCE_CELLS fits into the gap to the latest leaf of the
# clock at the slow corner. The sinks of an SRAM root are
# delayed together ahead of it, and are aimed SRAM_READ_LEAD short of the
# latest leaf, because the macro pin behind its delay cell ends later than
# its registers. A macro pin on a root of its own is aimed SRAM_PIN_LEAD past
# its registers.
proc leaf_groups {clock} {
  set groups {}
  foreach pin [clock_sink_pins $clock] {
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set inst [get_full_name [get_property $driver instance]]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    set root $inst
    while {[regexp {^(clkbuf_.*clk_sram_leaf_|clk_sram_leaf_driver|clk_sram_pin_delay|clk_sram_pin_stage|clk_balance)} $root]} {
      set input [lindex [get_pins -of_objects [get_cells $root] -filter "direction == input"] 0]
      set root [get_full_name [get_property [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0] instance]]
    }
    set key [expr {[string match clk_sram_root_driver_* $root] ? $root : $inst}]
    set kind [expr {[get_property [get_property $pin instance] ref_name] eq $::env(SRAM_CELL) ? "macros" : "arrivals"}]
    dict update groups $key group {
      dict lappend group pins $pin
      dict lappend group $kind [get_property $pin arrival_max_rise]
      dict set group loads $loads
      dict set group driver $inst
    }
  }
  return $groups
}

# A group ends at its latest register, or at its macro pin if it has none.
proc group_end {group} {
  if {[dict exists $group arrivals]} { return [tcl::mathfunc::max {*}[dict get $group arrivals]] }
  return [tcl::mathfunc::max {*}[dict get $group macros]]
}

# A group's latest pin, macro pins included
proc group_last {group} {
  set last [group_end $group]
  if {[dict exists $group macros]} { set last [tcl::mathfunc::max $last {*}[dict get $group macros]] }
  return $last
}

# The target is the latest pin of the clock, macro pins included. An SRAM
# root is delayed no further than puts its macro pin at the target, because
# the pin trails its registers by up to 0.3 ns at ss and would otherwise
# become the latest pin after the balance. Registers whose macro pin hangs on
# a root of its own stay SRAM_READ_LEAD ahead of that pin.
# With a window, leaves that end within it of the target are left alone, and
# the others are aimed at the middle of the window. This is for the balance
# on extracted timing, whose cells take up to 0.1 ns more once routed and
# would otherwise push the bulk of the leaves past the target.
# With a ceiling, the target is the ceiling where the latest pin ends beyond
# it, and no leaf is padded toward that pin.
proc balance_clock {clock passes {window 0.0} {ceiling {}}} {
  global block balance_cells inserted
  set groups [leaf_groups $clock]
  set target [tcl::mathfunc::max {*}[lmap {key group} $groups {group_last $group}]]
  if {$ceiling ne {}} { set target [expr {min($target, $ceiling)}] }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set changed 0
    dict for {key group} $groups {
      set gap [expr {$target - [group_end $group]}]
      if {$gap < $window} continue
      if {[string match clk_sram_root_driver_* $key]} {
        # under a ceiling the macro pin is aimed a quarter of the window
        # short of the target, because a routed chain of balance cells ends up
        # to 0.17 ns later than timed without wire, and the pin is the unit's
        # latest; half a window left units with a gap below the smallest cell
        set pin_aim [expr {$ceiling ne {} ? $window / 4.0 : 0.0}]
        set gap [expr {min($gap - $::env(SRAM_READ_LEAD), $target - $pin_aim - [group_last $group])}]
        if {[dict exists $groups ${key}_pin]} {
          set pin_arrival [group_last [dict get $groups ${key}_pin]]
          set gap [expr {min($gap, $pin_arrival - [group_end $group] - $::env(SRAM_READ_LEAD))}]
        }
      } else {
        set gap [expr {$gap - $window / 2.0}]
      }
      if {[string match *_pin $key]} { set gap [expr {$gap + $::env(SRAM_PIN_LEAD)}] }
      set chosen {}
      set candidates $balance_cells
      set first $key
      if {[string match clk_sram_root_driver_* $key] && [llength $::root_cells]} {
        set first [chain_start $key]
        if {$first eq $key} { set candidates $::root_cells }
      }
      if {[llength $::trunk_cells]} {
        set fed [expr {[string match clk_sram_root_driver_* $key] ? $first : [dict get $group driver]}]
        set feeder [get_nets -of_objects [lindex [get_pins -of_objects [get_cells $fed] -filter "direction == input"] 0]]
        if {[string match clk_trunk_* [get_full_name $feeder]]} { set candidates $::trunk_cells }
      }
      foreach candidate $candidates {
        lassign $candidate cell delay
        if {$delay <= $gap} { set chosen $cell; break }
      }
      if {$chosen eq {}} continue
      set driver [dict get $group driver]
      lassign [term_xy [lindex [[$block findInst $driver] getITerms] 0]] x y
      if {[string match clk_sram_root_driver_* $key]} {
        set load_pins [get_pins $first/A]
        lassign [term_xy [lindex [[$block findInst $key] getITerms] 0]] x y
      } elseif {[dict get $group loads] == [llength [dict get $group pins]] && [llength [get_pins -of_objects [get_cells $driver] -filter "direction == input"]] == 1} {
        set load_pins [get_pins -of_objects [get_cells $driver] -filter "direction == input"]
      } elseif {$gap >= $::env(LEAF_DELAY)} {
        # a driver that also feeds other buffers gets a leaf buffer of its own first
        set chosen $::env(LEAF_BUFFER)
        set load_pins [dict get $group pins]
      } else {
        continue
      }
      insert_clock_cell $chosen $load_pins $x $y
      incr inserted
      incr changed
    }
    if {!$changed || $pass + 1 == $passes} break
    refresh_clock_timing
    set groups [leaf_groups $clock]
    set ends [lmap {key group} $groups {group_end $group}]
    puts [format "balance %s pass %d: %d cells, leaves end %.3f to %.3f, target %.3f" $clock $pass \
      $changed [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends] $target]
  }
}
