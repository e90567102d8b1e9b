source [file join [file dirname [info script]] load.tcl]

set mode $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SDC_SOURCE)
set target $::env(HANDOFF_SDC_TARGET)
set views $::env(HANDOFF_DIR)

# every corner of the timing views
# at_mean_arrival takes the register that lies nearest the mean arrival at
# every corner loaded, so the shipped register holds for ss, tt and ff alike.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
set corners {}
foreach {process library rc} $::env(HANDOFF_PROCESSES) {
  lappend corners $process
}
define_corners {*}$corners
foreach {process library rc} $::env(HANDOFF_PROCESSES) {
  read_liberty -corner $process $library
  read_liberty -corner $process $::env(SRAM_LIB)
}
read_db $::env(FLOW_BUILD)/5_route.odb
foreach {process library rc} $::env(HANDOFF_PROCESSES) {
  read_spef -corner $process $views/trk_top_$rc.spef
}

# the real constraints, after the parasitics
set ::clock_tree_built 1
set ::AGING aged
set ::env(SDC_FILE) $source_sdc
read_constraints

# budgets resolved to the chosen register
set channel [open $source_sdc]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set written [list "# written by flow/handoff_sdc.tcl from $source_sdc"]
set sources 0
set resolved {}
foreach line $lines {
  if {$line eq "source /opt/signoff/sdc.tcl"} {
    incr sources
    continue
  }
  if {[regexp {^set grade_dir } $line]} {
    lappend written {set grade_dir [file join [file dirname [info script]] grade]}
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      error "$source_sdc: at_mean_arrival $clock gave '$words', not a clock with a reference pin"
    }
    set pin [get_full_name [lindex $words 3]]
    set register [file dirname $pin]
    set means [lmap corner $corners {format %.3f [mean_clock_arrival $clock $corner]}]
    set listed "[join [lrange $corners 0 end-1] {, }] and [lindex $corners end]"
    set figures "[join [lrange $means 0 end-1] {, }] and [lindex $means end]"
    lappend written "# The $clock budgets count from the clock pin of $register, the register whose"
    lappend written "# clock arrival lies nearest the mean of the $clock registers at $listed on the routed"
    lappend written "# block (means $figures ns, aged), as sign-off's at_mean_arrival chooses it."
    lappend written "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    dict set resolved $clock $pin
    puts "resolved $clock: $pin, mean [join $means { }] ns at [join $corners { }]"
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
    error "$source_sdc: a budget line that is not 'set NAME \[at_mean_arrival CLOCK\]': $line"
  }
  lappend written [string map {"grade step in build/grade" "grade step in grade/ beside this file"} $line]
}
if {$sources != 1} {
  error "$source_sdc: $sources lines source sign-off's sdc.tcl, not one"
}
if {[dict size $resolved] != [llength [all_clocks]]} {
  error "$source_sdc: budgets resolved for [dict keys $resolved], clocks are [lmap clock [all_clocks] {get_name $clock}]"
}

set channel [open $target.new w]
puts $channel [join $written \n]
close $channel
file rename -force $target.new $target
