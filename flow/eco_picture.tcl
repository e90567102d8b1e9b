read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# new logic and registers in the first highlight colour, spares in the second
proc draw {picture} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Rulers" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name eco_* -highlight 0
  set file [open $::env(PICTURE_ADDED)]
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    select -type Inst -name [string map {[ \\[ ] \\]} [lindex $line 0]] -highlight 0
  }
  close $file
  select -type Inst -name spare_* -highlight 1

  # a labelled box around each spare cluster, which is too small to see at this scale
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x0 y0 x1 y1
      set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set clusters $cluster $edges
  }
  set margin 25.0
  dict for {cluster edges} $clusters {
    lassign [lmap value $edges {ord::dbu_to_microns $value}] x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    gui::add_ruler $x0 $y1 $x1 $y1 "spare $cluster"
    gui::add_ruler $x0 $y0 $x1 $y0 ""
    gui::add_ruler $x0 $y0 $x0 $y1 ""
    gui::add_ruler $x1 $y0 $x1 $y1 ""
  }
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1200.0}] $picture
}
gui::show [list draw $::env(PICTURE_PNG)] false
