#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff-steps
mkdir -p "$LOGS"
source tests/steps.sh

# releases 1.2 and 1.3 rebuilt, with their final DEFs checked; the grade keeps the footprint of 1.3
step layout_1_2 make base-1.2-check
step layout_1_3 make base-1.3-check
step layout_1_3_bad_input make base-1.3-check-fault
step sources_bad_input make sources-1.2-fault

# release 1.4, the 90 MHz grade: the full flow in build/g90
FLOW=build/g90
RUN=build/signoff/trk_top_90mhz
step layout make grade-files finish
step path_groups_placed make report-path-groups
step path_groups_clock_tree make report-path-groups GROUPS_STAGE=4_cts GROUPS_PROPAGATED=1
step path_groups_routed make report-path-groups GROUPS_STAGE=5_route GROUPS_PROPAGATED=1
step footprint make check-footprint FOOTPRINT_LAYOUT=$FLOW/final.def
step footprint_bad_input make check-footprint-fault
step floorplan_targets make check-floorplan
step floorplan_bad_input make check-floorplan-fault
step handoff make handoff
step handoff_bad_input make handoff-check-fault
step handoff_sdc_bad_input make handoff-sdc-fault
step handoff_period_bad_input make handoff-period-fault
step handoff_spare_bad_input make handoff-spare-fault
step handoff_budget_bad_input make handoff-budget-fault
step handoff_arc_bad_input make handoff-arc-fault
step handoff_tree_bad_input make handoff-tree-fault
step signoff signoff run signoff/trk_top_90mhz.toml -j "${THREADS:-8}" --out $RUN ${SIGNOFF_ARGS:-}
step transition make check-transition TRANSITION_RUN=$RUN
step transition_bad_input make check-transition-fault TRANSITION_RUN=$RUN
step equivalence make equivalence EQUIV_NETLIST=$FLOW/final.v
step equivalence_bad_input make equivalence-fault-free EQUIV_FAULT_FREE_NETLIST=$FLOW/final.v
# listed miss: the paired job ends every planted difference in the final netlist without an answer
step equivalence_paired_bad_input make equivalence-fault EQUIV_FAULT_NETLIST=$FLOW/final.v
step four_state make sim-x
step scan_shift make scan-sim SCAN_NETLIST=$FLOW/final.v SCAN_CHAINS=$FLOW/scan_chains.txt
step scan_shift_bad_input make scan-sim-fault SCAN_NETLIST=$FLOW/final.v SCAN_CHAINS=$FLOW/scan_chains.txt
step clock_tree make check-clocks CLOCK_LAYOUT=$FLOW/5_route.odb
step clock_tree_bad_input make check-clocks-fault CLOCK_LAYOUT=$FLOW/5_route.odb
step clock_branch_bad_input make check-clocks-branch-fault CLOCK_LAYOUT=$FLOW/5_route.odb
step trunk make check-trunk TRUNK_LAYOUT=$FLOW/5_route.odb
step trunk_bad_input make check-trunk-fault TRUNK_LAYOUT=$FLOW/5_route.odb
step routing_layers make check-layers TRUNK_LAYOUT=$FLOW/final.def
step routing_layers_bad_input make check-layers-fault TRUNK_LAYOUT=$FLOW/final.def
step timing_groups make report-timing TIMING_RUN=$RUN ${RUN_NAME:+RUN_NAME=$RUN_NAME}
step timing_groups_bad_input make report-timing-fault
step exception_endpoints make exception-endpoints EXCEPTION_LAYOUT=$FLOW/final.def "EXCEPTION_FIGURE=--signoff $RUN/report.json"
step exception_endpoints_bad_input make exception-endpoints-fault EXCEPTION_LAYOUT=$FLOW/final.def
step sram_read make sram-read-sim SRAM_READ_NETLIST=$FLOW/final.v SDF_LAYOUT=$FLOW/5_route.odb
step sram_read_bad_input make sram-read-sim-fault SRAM_READ_NETLIST=$FLOW/final.v SDF_LAYOUT=$FLOW/5_route.odb
step sram_read_period_bad_input make sram-read-sim-period-fault SRAM_READ_NETLIST=$FLOW/final.v SDF_LAYOUT=$FLOW/5_route.odb
# the committed tables of spares, pins, chains, exceptions, clocks and shipped constraints are those of the final layout
tables_current() {
    make spare-table SPARE_DEF=$FLOW/final.def &&
        make integration-tables &&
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
