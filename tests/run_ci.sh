#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
source tests/steps.sh

# the 90 MHz grade of release 1.4 only
# The benches and rebuilds of releases 1.0 to 1.3 are left to make signoff-lineage, and the grade's
# routing to make signoff, which keeps CI near 20 minutes.
grade_function() {
    make grade-files &&
        signoff run signoff/trk_top_90mhz.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
}

step function grade_function
step sources_bad_input make sources-1.2-fault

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

# the grade through placement, in the footprint of release 1.3
step placement make place
step path_groups make report-path-groups
step early signoff run signoff/trk_top_90mhz.toml --early build/g90/3_place.def --out build/signoff/ci-early
step floorplan_targets make check-floorplan check-floorplan-fault
step equivalence make equivalence
step equivalence_bad_input make equivalence-fault-free
step exception_endpoints make exception-endpoints EXCEPTION_LAYOUT=build/g90/3_place.def
step exception_endpoints_bad_input make exception-endpoints-fault EXCEPTION_LAYOUT=build/g90/3_place.def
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
