#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff-steps
mkdir -p "$LOGS"
source tests/steps.sh

# releases 1.0, 1.1 and 1.2 rebuilt, with their final DEFs checked
step base_layout make base-1.0-check
step base_floorplan_targets make base-1.0-floorplan
step eco make base-1.1-check
step eco_bad_input make base-1.1-check-fault
step spare_table_bad_input make spare-table-fault
step layout_1_2 make base-1.2-check
step footprint make check-footprint FOOTPRINT_LAYOUT=build/flow/final.def
step footprint_bad_input make check-footprint-fault
step floorplan_targets make check-floorplan
step floorplan_bad_input make check-floorplan-fault
step clock_tree_1_2 make check-clocks CLOCK_LAYOUT=build/flow/5_route.odb CHECKS_BUILD=build/checks/r1.2

# release 1.3, the metal-only ECO of release 1.2
FLOW=build/r1.3/eco
R13=build/r1.3/src
step metal_eco make metal-eco
step wiring make check-wiring
step wiring_bad_input make check-wiring-fault
step spare_table_used_bad_input make spare-table-used-fault SPARE_DEF=$FLOW/final.def
step handoff make handoff FLOW_BUILD=$FLOW
step handoff_bad_input make handoff-check-fault FLOW_BUILD=$FLOW
step handoff_sdc_bad_input make handoff-sdc-fault FLOW_BUILD=$FLOW
step handoff_spare_bad_input make handoff-spare-fault FLOW_BUILD=$FLOW
step handoff_budget_bad_input make handoff-budget-fault FLOW_BUILD=$FLOW
step handoff_arc_bad_input make handoff-arc-fault FLOW_BUILD=$FLOW
step handoff_tree_bad_input make handoff-tree-fault FLOW_BUILD=$FLOW
step signoff signoff run signoff/trk_top.toml -j "${THREADS:-8}" --out build/signoff/trk_top ${SIGNOFF_ARGS:-}
step transition make check-transition TRANSITION_RUN=build/signoff/trk_top
step transition_bad_input make check-transition-fault TRANSITION_RUN=build/signoff/trk_top
step patched_paths make report-patched-paths PATCHED_RUN=build/signoff/trk_top
step equivalence make equivalence-1.3 R13_EQUIV_NETLIST=$FLOW/final.v
step equivalence_bad_input make equivalence-1.3-fault-free R13_EQUIV_NETLIST=$FLOW/final.v
# listed miss: the paired job ends every planted difference in the final netlist without an answer
step equivalence_paired_bad_input make equivalence-1.3-fault R13_EQUIV_NETLIST=$FLOW/final.v
four_state() {
    make sim-x RTL_FILES="$(python3 -c "import json; print(*json.load(open('$R13/design.json'))['files'])")"
}

step four_state four_state
step scan_shift make scan-sim SCAN_NETLIST=$FLOW/final.v SCAN_CHAINS=$FLOW/scan_chains.txt
step scan_shift_bad_input make scan-sim-fault SCAN_NETLIST=$FLOW/final.v SCAN_CHAINS=$FLOW/scan_chains.txt
step clock_tree make check-clocks CLOCK_LAYOUT=$FLOW/5_route.odb
step clock_tree_bad_input make check-clocks-fault CLOCK_LAYOUT=$FLOW/5_route.odb
step clock_branch_bad_input make check-clocks-branch-fault CLOCK_LAYOUT=$FLOW/5_route.odb
step clock_compare make check-clocks-compare
step clock_compare_bad_input make check-clocks-compare-fault
step trunk make check-trunk TRUNK_LAYOUT=$FLOW/5_route.odb
step trunk_bad_input make check-trunk-fault TRUNK_LAYOUT=$FLOW/5_route.odb
step routing_layers make check-layers TRUNK_LAYOUT=$FLOW/final.def
step routing_layers_bad_input make check-layers-fault TRUNK_LAYOUT=$FLOW/final.def
step timing_groups make report-timing TIMING_RUN=build/signoff/trk_top ${RUN_NAME:+RUN_NAME=$RUN_NAME}
step timing_groups_bad_input make report-timing-fault
step exception_endpoints make exception-endpoints EXCEPTION_LAYOUT=$FLOW/final.def \
    "EXCEPTION_FIGURE=--signoff build/signoff/trk_top/report.json"
step exception_endpoints_bad_input make exception-endpoints-fault EXCEPTION_LAYOUT=$FLOW/final.def
step sram_read make sram-read-sim SRAM_READ_NETLIST=$FLOW/final.v SDF_LAYOUT=$FLOW/5_route.odb \
    "SRAM_READ_BENCH=$R13/model/trk_model_pkg.sv $R13/tb/trk_tb.sv"
step sram_read_bad_input make sram-read-sim-fault SRAM_READ_NETLIST=$FLOW/final.v SDF_LAYOUT=$FLOW/5_route.odb \
    "SRAM_READ_BENCH=$R13/model/trk_model_pkg.sv $R13/tb/trk_tb.sv"
# the committed tables of spares, pins, chains, exceptions, clocks and shipped constraints are those of the final layout
tables_current() {
    make spare-table SPARE_DEF=$FLOW/final.def &&
        make integration-tables FLOW_BUILD=$FLOW &&
        make exception-table &&
        git diff --exit-code -- doc/spare_cells.inc doc/pin_table.inc doc/scan_chain_table.inc doc/exception_endpoints.inc \
            doc/budget_table.inc doc/clock_arrival_table.inc doc/clock_insertion_table.inc \
            doc/reference_register_table.inc doc/view_arc_table.inc doc/view_insertion_table.inc
}

step tables_current tables_current
step count_ceiling make count-ceiling
step count_ceiling_bad_input make count-ceiling-fault

grep -h '^SIGNOFF' "$LOGS/signoff.log" || true
summary
