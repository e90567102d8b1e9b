read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set root [$block findInst clk_trunk_root]
if {$root eq "NULL"} { error "no clk_trunk_root in $::env(PICTURE_DEF)" }
set clock_net [[$root findITerm A] getNet]

# levels
set gate_outputs {}
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output ne "NULL"} { dict set gate_outputs [$output getName] 1 }
}

# A balance net is drawn at the level of the net that its chain of balance
# cells was cut into.
proc level {net} {
  set name [$net getName]
  if {[string match clk_balance* $name]} {
    return [level [[[[$net getFirstOutput] getInst] findITerm A] getNet]]
  }
  if {$net eq $::clock_net || [string match clk_trunk_* $name]} { return trunk }
  if {[string match clk_branch_* $name] || [string match clk_sram_polarity_* $name] ||
      [string match clk_sram_leaf_* $name]} {
    return branch
  }
  if {[dict exists $::gate_outputs $name] || [string match clk_gate_* $name] ||
      [string match clk_tap_leaf_* $name] || [string match clk_sram_* $name]} {
    return leaf
  }
  return ""
}

set levels {trunk {} branch {} leaf {}}
set other 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set level [level $net]
  if {$level eq ""} {
    incr other
  } else {
    dict lappend levels $level [$net getName]
  }
}
dict for {level names} $levels {
  puts [format "clock picture: %-6s %4d nets" $level [llength $names]]
  if {[llength $names] == 0} { error "no $level nets in $::env(PICTURE_DEF)" }
}
puts "clock picture: $other clock nets of other trees left out"

# Highlights are drawn with a one-pixel pen, so the trunk wires and the marks
# are copied as wide boxes into special nets made for the picture alone. The
# database is never written.
proc box_wire {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSpecial
  return [odb::dbSWire_create $net ROUTED]
}

# wide trunk
set trunk_wire [box_wire clock_picture_trunk]
set half [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach name [dict get $levels trunk] {
  set net [$block findNet $name]
  if {$net ne $clock_net && ![string match clk_trunk_* $name]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "trunk net $name is not routed" }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} continue
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[$shape getDX] >= [$shape getDY]} {
        set box [list [expr {[$shape xMin] - $half}] [expr {$y - $half}] [expr {[$shape xMax] + $half}] [expr {$y + $half}]]
      } else {
        set box [list [expr {$x - $half}] [expr {[$shape yMin] - $half}] [expr {$x + $half}] [expr {[$shape yMax] + $half}]]
      }
      odb::dbSBox_create $trunk_wire [$piece cget -layer] {*}$box NONE
    }
  }
}

# root, hub and line starts
# The hub is where the lines leave the last feed segment. A line is named a little way along it,
# because the lines of the hub start within a few microns of each other.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

lassign [centre $root] x y
set marks [list [list $root root [expr {$x + 30}] $y "left center"]]

set hub {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_trunk_feed_repeater_([0-9]+)$} [$inst getName] -> index] &&
      ($hub eq "" || $index > [lindex $hub 0])} {
    set hub [list $index $inst]
  }
}
if {$hub eq ""} { error "no feed repeater in $::env(PICTURE_DEF)" }
set hub_cell [lindex $hub 1]
foreach term [[[$hub_cell findITerm Y] getNet] getITerms] {
  if {[regexp {^clk_trunk_.+_0_driver$} [[$term getInst] getName]]} {
    set hub_cell [$term getInst]
    break
  }
}
lassign [centre $hub_cell] x y
lappend marks [list $hub_cell hub [expr {$x - 25}] [expr {$y - 25}] "top right"]

set along 90
set aside 25
foreach inst [$block getInsts] {
  if {![regexp {^clk_trunk_(.+)_0_driver$} [$inst getName] -> line]} continue
  lassign [centre $inst] x y
  set reach [[[$inst findITerm Y] getNet] getTermBBox]
  set dx [expr {[ord::dbu_to_microns [expr {([$reach xMin] + [$reach xMax]) / 2}]] - $x}]
  set dy [expr {[ord::dbu_to_microns [expr {([$reach yMin] + [$reach yMax]) / 2}]] - $y}]
  set text [string map {_ " "} $line]
  if {abs($dx) >= abs($dy) && $dx > 0} {
    lappend marks [list $inst $text [expr {$x + $along}] [expr {$y + $aside}] "bottom left"]
  } elseif {abs($dx) >= abs($dy)} {
    lappend marks [list $inst $text [expr {$x - $along}] [expr {$y + $aside}] "bottom right"]
  } elseif {$dy > 0} {
    lappend marks [list $inst $text [expr {$x + $aside}] [expr {$y + $along}] "bottom left"]
  } else {
    lappend marks [list $inst $text [expr {$x + $aside}] [expr {$y - $along}] "top left"]
  }
}

set mark_wire [box_wire clock_picture_marks]
set met5 [[ord::get_db_tech] findLayer met5]
set side [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
foreach mark $marks {
  set box [[lindex $mark 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  odb::dbSBox_create $mark_wire $met5 [expr {$x - $side}] [expr {$y - $side}] [expr {$x + $side}] [expr {$y + $side}] NONE
}

# Groups are drawn in the order of their number, so the trunk takes the
# highest and the marks lie under it.
set colors {leaf {0 #00ff00} marks {1 #ffff00} branch {3 #ff00ff} trunk {4 #ff0000}}

proc draw {picture} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  dict for {level names} $::levels {
    set group [lindex [dict get $::colors $level] 0]
    foreach name $names { gui::highlight_net $name $group }
  }
  gui::highlight_net clock_picture_trunk [lindex [dict get $::colors trunk] 0]
  gui::highlight_net clock_picture_marks [lindex [dict get $::colors marks] 0]

  foreach mark $::marks {
    lassign $mark inst text x y anchor
    add_label -position [list $x $y] -anchor $anchor -color white -size 16 $text
  }

  # legend
  set core [$::block getCoreArea]
  set x [expr {[ord::dbu_to_microns [$core xMin]] + 40}]
  set y [expr {[ord::dbu_to_microns [$core yMax]] - 40}]
  add_label -position [list $x $y] -anchor "top left" -color white -size 16 "[$::clock_net getName] tree by level"
  set entries {
    trunk "trunk: feed and lines"
    branch "branch cells and SRAM unit roots"
    leaf "clock gates, leaves and SRAM pins"
    marks "root, hub and line starts"
  }
  foreach {level text} $entries {
    set y [expr {$y - 50}]
    add_label -position [list $x $y] -anchor "top left" -color [lindex [dict get $::colors $level] 1] -size 16 $text
  }

  set height [ord::dbu_to_microns [[$::block getBBox] getDY]]
  save_image -resolution [expr {$height / 1200.0}] $picture
}
gui::show [list draw $::env(PICTURE_PNG)] false
