#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
source tests/steps.sh

step function signoff run signoff/trk_top_1_2.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# release 1.3 on its patched copy of the sources in build/r1.3
function_1_3() {
    make sources-1.3 &&
        signoff run signoff/trk_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-1.3
}

step function_1_3 function_1_3
step sources_1_3_bad_input make sources-1.3-fault
step model_test_1_3 make model-test-1.3
step model_test_1_3_bad_input make model-test-1.3-fault

tables_match() {
    mkdir -p build/ci/tables &&
        python3 model/gen_tables.py --out build/ci/tables &&
        for table in sector_table_low sector_table_high; do
            diff <(grep -v '^//' build/ci/tables/$table.memh) <(grep -v '^//' tests/cases/$table.memh) || return 1
        done
}

step tools make tools-check
step model_test make model-test
step model_test_bad_input make model-test-fault
step tables tables_match
# the generator must refuse the geometry for its out-of-range offsets, not for another reason
tables_refused() {
    mkdir -p build/ci/bad_tables
    ! python3 model/gen_tables.py --geometry tests/cases/geometry_out_of_range.json --out build/ci/bad_tables \
        > build/ci/bad_tables/gen.log 2>&1 &&
        grep 'outside the signed 6-bit offset' build/ci/bad_tables/gen.log
}

step tables_bad_input tables_refused
step grade make grade
step mutant_proof_bad_input make mutant-proof-fault
step mutant_asserts make mutant-asserts
step mutant_asserts_unevaluated make mutant-asserts-unevaluated
step mutant_1_asserted make mutant-asserts-fault MUTANT=mutant_1_new_row_falling_edge
step mutant_6_asserted make mutant-asserts-fault MUTANT=mutant_6_lookup_half_every_edge
step mutant_105_asserted make mutant-asserts-fault MUTANT=mutant_105_scan_half_between_scans
step release_rule_asserted make mutant-asserts-fault MUTANT=release_at_cell_248
step mutant_100_asserted make mutant-asserts-fault MUTANT=mutant_100_dropped_no_reset
step count_ceiling make count-ceiling
step count_ceiling_bad_input make count-ceiling-fault
step synthesis make synth
step synthesis_1_3 make synth-1.3
step equivalence_1_3 make equivalence-1.3

# release 1.2 through placement, in the footprint of release 1.1
# The rebuilds of releases 1.0 and 1.1, and the checks that read them (the spare table's bad inputs,
# the floorplan targets of release 1.0, the footprint and frozen checks of release 1.2), are left to
# make signoff and make signoff-lineage, which keeps CI near 20 minutes with two function runs.
step placement make place
step early signoff run signoff/trk_top_1_2.toml --early build/flow/3_place.def --out build/signoff/ci-early
step floorplan_targets make check-floorplan check-floorplan-fault
step equivalence make equivalence
step equivalence_bad_input make equivalence-fault-free
step exception_endpoints make exception-endpoints EXCEPTION_LAYOUT=build/flow/3_place.def EXCEPTION_CONFIG=signoff/trk_top_1_2.toml
step exception_endpoints_bad_input make exception-endpoints-fault EXCEPTION_LAYOUT=build/flow/3_place.def EXCEPTION_CONFIG=signoff/trk_top_1_2.toml
step scan_shift make scan-sim
step scan_shift_bad_input make scan-sim-fault
step four_state make sim-x
# without the ring reset ring_out must be unknown, not the simulation stop for another reason
four_state_refused() {
    ! make sim-x XCHECK_ARGS=+skip_ring_reset &&
        grep -E 'unknown at .*: ring_out' build/equiv/xcheck/sim.log
}

step four_state_bad_input four_state_refused

summary
