source [file join [file dirname [info script]] load.tcl]

set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
lassign [split $view _] process aging
foreach {name library rc} $::env(HANDOFF_PROCESSES) {
  if {$name eq $process} break
}
if {$name ne $process} {
  error "no library for the view $view"
}

# one corner
# With a second corner loaded, the fast view would take the slow corner's
# clock-to-output delays.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $library
read_liberty $::env(SRAM_LIB)
read_db $::env(FLOW_BUILD)/5_route.odb

# functional constraints
# The copy of the constraints has no set_driving_cell lines, because the
# driver's delay would otherwise be counted into every arc from a clock port.
set ::clock_tree_built 1
set ::AGING $aging
set ::env(SDC_FILE) $::env(HANDOFF_SDC)
read_constraints
read_spef $out/trk_top_$rc.spef

# The writer leaves the derates out of the clock-to-output and clock tree
# arcs, which are scaled after it.
write_timing_model -library_name trk_top_$view $::env(HANDOFF_MODEL_LIB)
