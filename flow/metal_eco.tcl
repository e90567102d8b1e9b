source [file join [file dirname [info script]] load.tcl]
read_libraries
read_def $::env(METAL_ECO_BASE)
set block [ord::get_db_block]

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name is in the base layout already"
  }
  odb::dbNet_create $::block $name
}

proc eco_connect {inst pin net} {
  set found [$::block findInst $inst]
  if {$found eq "NULL"} { error "no instance $inst" }
  set term [$found findITerm $pin]
  if {$term eq "NULL"} { error "no pin $inst/$pin" }
  set target [$::block findNet $net]
  if {$target eq "NULL"} { error "no net $net" }
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $target
}

# cells before the patch
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source $::env(METAL_ECO_PATCH)

# every touched net loses its wire and is routed again in the scratch session
set touched [split [string trim [read [open $::env(METAL_ECO_TOUCHED)]]] "\n"]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is not in the layout" }
  if {[$net isSpecial]} { error "touched net $name is special wiring" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
report_figure metal_eco_nets_touched [llength $touched]

# no cell may change in a metal-only patch
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] ||
      [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "metal eco: cell $name changed"
    incr changed
  }
}
if {$changed || [dict size $cells] != [llength [$block getInsts]]} {
  error "the patch changed cells"
}

write_def $::env(METAL_ECO_BUILD)/1_patched.def
