set aging $::env(TIMING_AGING)
set out $::env(TIMING_OUT)
file mkdir $out

# sign-off's own inputs, layout and constraints
set signoff_script $::env(TIMING_SIGNOFF_SCRIPT)
source [file join [file dirname [info script]] signoff_session.tcl]
if {![dict exists $signoff(vars) AGING] || [dict get $signoff(vars) AGING] ne $aging} {
  error "$signoff_script does not time with AGING $aging"
}

# At 11.11 ns core_clk and the 50 ns ring_clk have no common period, and the
# timer says so at the head of every report. Their paths are held by the
# crossings' maximum delays, not by a period, so the warning is left out.
suppress_message STA 1010

set fields {slew cap input_pins fanout}
proc report {file args} {
  report_checks {*}$args -format full -fields $::fields -digits 3 -group_path_count 1 -endpoint_path_count 1 > $file
}

set summary [open $out/summary.txt w]
puts $summary "aging $aging"
puts $summary "script $signoff_script"
puts $summary "root $signoff(root)"
puts $summary "layout $signoff(odb)"
puts $summary "parasitics $signoff(spef)"
puts $summary "libraries $signoff(libs)"
puts $summary "constraints $signoff(sdc)"
puts $summary "mode [dict get $signoff(vars) SIGNOFF_MODE] [dict get $signoff(vars) SIGNOFF_CORNER]"
foreach delay {max min} {
  report_worst_slack -$delay -digits 3 > $out/worst_$delay.txt
  set channel [open $out/worst_$delay.txt]
  puts $summary [string trim [read $channel]]
  close $channel
}

# worst transitions
# Clock pins are those that a clock reaches as a clock; the limits are the
# constraints' own, 0.5 ns on clock nets and 0.75 ns elsewhere.
foreach kind {clock data} {
  set worst($kind) [list -1 none]
}
foreach pin [get_pins -hierarchical *] {
  set kind [expr {[llength [get_property $pin clocks]] ? "clock" : "data"}]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > [lindex $worst($kind) 0]} { set worst($kind) [list $slew [get_full_name $pin]] }
}
foreach kind {clock data} {
  lassign $worst($kind) slew pin
  if {$slew < 0} { error "no $kind pin with a transition" }
  puts $summary [format "transition %s %.4f %s" $kind $slew $pin]
}

# paths again in another aging
# Each line of TIMING_PATHS is a group, a check and the report_checks options
# that pin one path down.
if {[info exists ::env(TIMING_PATHS)] && $::env(TIMING_PATHS) ne ""} {
  set channel [open $::env(TIMING_PATHS)]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    set options [lassign $line group check]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    report $out/${group}_${check}.txt -path_delay $delay {*}$options
    incr count
  }
  close $channel
  puts $summary "paths $count"
  close $summary
  exit
}

# pins of the groups
# Pins are sorted by the instance and pin parts of their names, which every
# timer gives alike.
set sram_cell $::env(SRAM_CELL)
set srams [get_cells -filter "ref_name == $sram_cell" *]
if {[llength $srams] == 0} {
  error "no $sram_cell in $signoff(odb)"
}
set sram_names [dict create]
foreach cell $srams {
  dict set sram_names [get_full_name $cell] 1
}
proc split_pin {pin} {
  set name [get_full_name $pin]
  set at [string last / $name]
  return [list [string range $name 0 [expr {$at - 1}]] [string range $name [expr {$at + 1}] end]]
}
proc outside_sram {pins} {
  set kept {}
  foreach pin $pins {
    if {![dict exists $::sram_names [lindex [split_pin $pin] 0]]} { lappend kept $pin }
  }
  return $kept
}
set sram_clocks {}
set sram_inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[string match clk* [lindex [split_pin $pin] 1]]} {
    lappend sram_clocks $pin
  } else {
    lappend sram_inputs $pin
  }
}
set core_clocks [outside_sram [all_registers -clock core_clk -clock_pins]]
set core_data [outside_sram [all_registers -clock core_clk -data_pins]]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap port [get_property $clock sources] {get_full_name $port}]
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
puts $summary "pins sram_clocks [llength $sram_clocks] sram_inputs [llength $sram_inputs] core_clocks [llength $core_clocks] core_data [llength $core_data] inputs [llength $inputs]"

set groups [dict create \
  reg2reg [list -from $core_clocks -to $core_data] \
  in2reg [list -from $inputs -to $core_data] \
  reg2out [list -from $core_clocks -to [all_outputs]] \
  sram_in [list -to $sram_inputs] \
  sram_out [list -from $sram_clocks] \
  ring [list -from [get_clocks ring_clk] -to [get_clocks ring_clk]] \
  ring_to_core [list -from [get_clocks ring_clk] -to [get_clocks core_clk]] \
  core_to_ring [list -from [get_clocks core_clk] -to [get_clocks ring_clk]]]

dict for {group options} $groups {
  report $out/${group}_setup.txt -path_delay max {*}$options
  report $out/${group}_hold.txt -path_delay min {*}$options
}
puts $summary "groups [dict keys $groups]"
close $summary
