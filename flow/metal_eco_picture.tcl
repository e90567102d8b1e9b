read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Close-up of the patched nets: their wires in the first highlight colour,
# the spare cells they join and the registers they feed in the second.
proc draw {picture touched} {
  set block [ord::get_db_block]
  set edges {}
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} { error "patched net $name has no wire" }
    select -type Net -name $name -highlight 0
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set box [$inst getBBox]
      if {![llength $edges]} {
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign $edges x0 y0 x1 y1
      set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      if {[string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} {
        select -type Inst -name [string map {[ \\[ ] \\]} [string map {"\\" ""} [$inst getName]]] -highlight 1
      }
    }
  }
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set margin 15.0
  lassign [lmap value $edges {ord::dbu_to_microns $value}] x0 y0 x1 y1
  set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 1600.0}] $picture
}

set touched [lmap line [split [string trim [read [open $::env(PICTURE_NETS)]]] "\n"] {string trim $line}]
gui::show [list draw $::env(PICTURE_PNG) $touched] false
