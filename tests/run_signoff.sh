#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff-steps
mkdir -p "$LOGS"
source tests/steps.sh

step layout make finish handoff
step handoff_bad_input make handoff-check-fault
step signoff signoff run signoff/trk_top.toml -j "${THREADS:-8}" ${SIGNOFF_ARGS:-}
step floorplan_targets make check-floorplan
step four_state make sim-x
step scan_shift make scan-sim SCAN_NETLIST=build/flow/final.v
step scan_shift_bad_input make scan-sim-fault SCAN_NETLIST=build/flow/final.v
step clock_tree make check-clocks CLOCK_LAYOUT=build/flow/5_route.odb
step clock_tree_bad_input make check-clocks-fault CLOCK_LAYOUT=build/flow/5_route.odb
step trunk make check-trunk TRUNK_LAYOUT=build/flow/5_route.odb
step trunk_bad_input make check-trunk-fault TRUNK_LAYOUT=build/flow/5_route.odb
step routing_layers make check-layers TRUNK_LAYOUT=build/flow/final.def
step routing_layers_bad_input make check-layers-fault TRUNK_LAYOUT=build/flow/final.def
step timing_groups make report-timing ${RUN_NAME:+RUN_NAME=$RUN_NAME}
step timing_groups_bad_input make report-timing-fault
step sram_read make sram-read-sim
step sram_read_bad_input make sram-read-sim-fault

grep -h '^SIGNOFF' "$LOGS/signoff.log" || true
summary
