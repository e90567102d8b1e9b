# sign-off's own inputs
# The timing script of sign-off's run (signoff_script) names its libraries, layout,
# parasitics, constraints and mode variables in its opening lines. They are read in a
# safe interpreter, so that nothing else of that script runs here.
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set channel [open $signoff_script]
while {[gets $channel line] >= 0} {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root) } $line]} {
    $reader eval $line
  }
}
close $channel
foreach name {libs odb spef sdc vars root} {
  if {![$reader eval [list info exists ::so::$name]]} {
    error "$signoff_script sets no ::so::$name"
  }
  set signoff($name) [$reader eval [list set ::so::$name]]
}
interp delete $reader
if {$signoff(spef) eq ""} {
  error "$signoff_script reads no parasitics"
}

# the layout as sign-off times it
# A caller may set signoff_layout to a copy of sign-off's layout in which the nets keep
# their names, so that sign-off's parasitics still apply.
if {![info exists signoff_layout]} {
  set signoff_layout $signoff(odb)
}
foreach lib $signoff(libs) {
  read_liberty $lib
}
read_db $signoff_layout
read_spef $signoff(spef)

# constraints
# The SDC is read after the parasitics, because its port budgets count from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
dict for {name value} $signoff(vars) {
  set ::$name $value
  set ::env($name) $value
}
foreach sdc $signoff(sdc) {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
