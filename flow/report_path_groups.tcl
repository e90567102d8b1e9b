source [file join [file dirname [info script]] load.tcl]
# With the tree built, the constraints propagate the clocks and count the port budgets from the
# mean clock arrival, as sign-off does.
if {$::env(GROUPS_PROPAGATED)} {
  set ::clock_tree_built 1
}
load_checkpoint $::env(GROUPS_STAGE)
estimate_parasitics -placement

# worst setup path of each group at ss, aged
set srams [get_cells -filter "ref_name == $::env(SRAM_CELL)" *]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set core_inputs [get_ports {hit_valid hit_data[*] cand_ready}]
set core_outputs [get_ports {hit_ready cand_valid cand_data[*]}]
set registers [all_registers -edge_triggered]
# the asynchronous resets are timed in a group of their own
set data_pins {}
foreach pin [all_registers -data_pins -clock core_clk] {
  if {![regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
    lappend data_pins $pin
  }
}
set groups [list \
  "register to register" [list -from [all_registers -edge_triggered -clock core_clk] -to $data_pins] \
  "input to register" [list -from $core_inputs -to $data_pins] \
  "into the SRAMs" [list -to $sram_inputs] \
  "out of the SRAMs" [list -through $sram_outputs] \
  "register to output" [list -from $registers -to $core_outputs] \
]

set out [open $::env(GROUPS_OUT) w]
foreach {name selection} $groups {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 {*}$selection]
  if {![llength $paths]} {
    error "no path in group $name"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $out [format "%-22s %8.3f  %s -> %s" $name $slack $from $to]
}
close $out
