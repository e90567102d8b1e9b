# parasitics of the routed layout as sign-off extracts them
# The place and route tool's own extraction gave the 1,790 um met5 feed segment
# 0.415 pF where sign-off's gave 0.514 pF, most of it coupling to the met4
# wires under the trunk, and the clock transition at its far pin 0.476 ns
# against 0.583 ns. The route stage's clock transition is therefore measured
# on this extraction: the layout is read from DEF by the open timer, with the
# via resistances of sign-off's run and the kit's maximum rules.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $::env(RCX_CUT_RESISTANCES) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES_SLOW)
write_spef $::env(EXTRACT_OUT).spef
write_db $::env(EXTRACT_OUT).odb
