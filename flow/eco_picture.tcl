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
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name eco_* -highlight 0
  set file [open $::env(PICTURE_ADDED)]
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    select -type Inst -name [string map {[ \\[ ] \\]} [lindex $line 0]] -highlight 0
  }
  close $file
  select -type Inst -name spare_* -highlight 1
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1200.0}] $picture
}
gui::show [list draw $::env(PICTURE_PNG)] false
