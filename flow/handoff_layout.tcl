source [file join [file dirname [info script]] load.tcl]

set out $::env(HANDOFF_DIR)
read_libraries
read_db $::env(FLOW_BUILD)/5_route.odb

write_abstract_lef -bloat_occupied_layers $out/trk_top.lef

# The supply netlist leaves out the same cells as the final netlist, so that
# both hold the same instances.
write_verilog -include_pwr_gnd -remove_cells [concat $::env(TAP_CELL) $::env(ENDCAP_CELL) $::env(FILL_CELLS)] \
  $out/trk_top_pg.v

# typical extraction
# The flow extracts the slow and fast corners only, and the typical timing
# view needs the nominal rules.
extract_parasitics -ext_model_file $::env(HANDOFF_RC_TYPICAL)
write_spef $out/trk_top_typical.spef
