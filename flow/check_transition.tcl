# sign-off's session, on its own layout or a copy of it
set signoff_script $::env(TRANSITION_SCRIPT)
if {[info exists ::env(TRANSITION_LAYOUT)] && $::env(TRANSITION_LAYOUT) ne ""} {
  set signoff_layout $::env(TRANSITION_LAYOUT)
}
source [file join [file dirname [info script]] signoff_session.tcl]

# session header
set out [open $::env(TRANSITION_OUT).part w]
puts $out [join [list session [dict get $signoff(vars) SIGNOFF_MODE] [dict get $signoff(vars) SIGNOFF_CORNER]] \t]
puts $out [join [list script $signoff_script] \t]
puts $out [join [list layout $signoff_layout] \t]
puts $out [join [list parasitics $signoff(spef)] \t]
foreach lib $signoff(libs) {
  puts $out [join [list library $lib] \t]
}

# cells of the netlist
set cells [get_cells -hierarchical *]
foreach cell $cells {
  puts $out [join [list cell [get_full_name $cell] [get_property $cell ref_name]] \t]
}

# worst max slew of every pin and port
# A pin is on the clock network when the timer's clock network holds it, that is
# when a clock reaches it from its source through the tree. Power pins have no
# timing and are left out.
set pins [get_pins -hierarchical *]
set judged 0
foreach pin $pins {
  if {[sta::Pin_is_pwr_gnd $pin]} continue
  set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
  puts $out [join [list pin [get_full_name $pin] $kind [get_property $pin direction] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \t]
  incr judged
}
foreach port [get_ports *] {
  if {[get_property $port direction] in {power ground}} continue
  set kind [expr {[sta::is_clock [sta::get_port_pin $port]] ? "clock" : "data"}]
  puts $out [join [list port [get_full_name $port] $kind [get_property $port direction] \
    [get_property $port slew_max_rise] [get_property $port slew_max_fall]] \t]
  incr judged
}
puts $out [join [list end [llength $cells] $judged] \t]
close $out
file rename -force $::env(TRANSITION_OUT).part $::env(TRANSITION_OUT)
