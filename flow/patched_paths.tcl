# sign-off's session
set signoff_script $::env(PATCHED_SCRIPT)
source [file join [file dirname [info script]] signoff_session.tcl]

# worst setup and hold path into each patched register input
set out [open $::env(PATCHED_OUT).part w]
set mode [dict get $signoff(vars) SIGNOFF_MODE]
set corner [dict get $signoff(vars) SIGNOFF_CORNER]
foreach name [split [string trim [read [open $::env(PATCHED_PINS)]]] "\n"] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "patched input $name matches [llength $pin] pins"
  }
  set name [get_full_name $pin]
  foreach {kind delay} {setup max hold min} {
    set path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {![llength $path]} {
      puts $out [join [list $mode $corner $name $kind untimed - -] \t]
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    puts $out [join [list $mode $corner $name $kind [format %.3f [get_property $path slack]] $start \
      [llength [get_property $path points]]] \t]
  }
}
close $out
file rename -force $::env(PATCHED_OUT).part $::env(PATCHED_OUT)
