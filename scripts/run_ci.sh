#!/usr/bin/env bash
# Runs the continuous-integration steps in order and prints one summary line.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failed_steps=""

step() {
    local name=$1
    shift
    echo "=== ${name}: $*"
    local start=$SECONDS
    if "$@" > "build/ci/${name}.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- ${name} passed in $((SECONDS - start)) s"
        tail -4 "build/ci/${name}.log"
    else
        failed=$((failed + 1))
        failed_steps="${failed_steps} ${name}"
        echo "--- ${name} FAILED in $((SECONDS - start)) s"
        tail -40 "build/ci/${name}.log"
    fi
}

# FUNCTION
step model python3 -m pytest -q model
step function signoff run signoff/gavelo_bin.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function

# RELEASE 1.1: THE PATCHED COPY
step eco_function sh -c "make eco-src && signoff run signoff/gavelo_bin_eco1.toml --only lock,design,bench --out build/ci/signoff_eco_function"
step eco_check_bad_input make eco-check-bad
step eco_gates_close make eco-gate-closing

# LAYOUT THROUGH GLOBAL PLACEMENT
step placement make ci-place
step floorplan_check_bad_input make check-floorplan-bad
step placement_check_bad_input make check-placement-bad
step constraints_check_bad_input make check-constraints-bad
step equivalence make eq EQ_NETLIST=build/flow/def/3_3_place_gp.def
step early signoff run signoff/gavelo_bin.toml --early build/flow/def/3_3_place_gp.def --out build/ci/signoff_early

# THE 160 MHZ GRADE
step grade_function sh -c "make grade-src && signoff run signoff/gavelo_bin_160mhz.toml --only lock,design,bench --out build/ci/signoff_grade_function"
step grade_placement make grade-ci-place
step grade_equivalence make grade-eq
step grade_early signoff run signoff/gavelo_bin_160mhz.toml --early build/flow_160mhz/def/3_3_place_gp.def --out build/ci/signoff_grade_early
step abstract_check_bad_input make compare-abstract-bad

# THE LOW-POWER GRADE, RELEASE 2.1
step lp_function sh -c "make lp-src && signoff run signoff/gavelo_bin_160mhz_lp.toml --only lock,design,bench --out build/ci/signoff_lp_function"
step lp_reset_xcheck make lp-xcheck
step lp_mutant_18_own_case make lp-parked-weight
step lp_gates_close make lp-gate-closing
step lp_placement make lp-ci-place
step lp_equivalence make lp-eq
step lp_early signoff run signoff/gavelo_bin_160mhz_lp.toml --early build/flow_160mhz_lp/def/3_3_place_gp.def --out build/ci/signoff_lp_early
step layer_rc_bad_input make layer-rc-bad
step port_paths_bad_input make port-paths-bad
step insertion_check_bad_input make insertion-check-bad

# RELEASE 2.2: RELEASE 2.1 WITH ITS BIST RESULTS MENDED
step r22_function sh -c "make r22-src && signoff run signoff/gavelo_bin_160mhz_lp_22.toml --only lock,design,bench --out build/ci/signoff_r22_function"
step r22_late_exit make r22-late-exit
step r22_mutant_18_own_case make r22-parked-weight
step r22_reset_xcheck make r22-xcheck
step r22_gates_close make r22-gate-closing
step r22_placement make r22-ci-place
step r22_equivalence make r22-eq
step r22_early signoff run signoff/gavelo_bin_160mhz_lp_22.toml --early build/flow_160mhz_lp_22/def/3_3_place_gp.def --out build/ci/signoff_r22_early

# OWN SIMULATIONS AND MEASUREMENT CHECKS
step scan_shift make scan-sim SCAN_DEF=build/flow/def/3_3_place_gp.def
step scan_shift_bad_input make scan-sim-bad SCAN_DEF=build/flow/def/3_3_place_gp.def
step reset_xcheck make xcheck
step reset_xcheck_bad_input make xcheck-bad
step gates_close make gate-closing
step gates_close_bad_input make gate-closing-bad
step measurement_bad_inputs make measure-bad
step views_check_bad_input make check-views-bad
step models_check_bad_input make check-models-bad
step host_read_check_bad_input make check-host-bad

echo "ci: ${passed} passed, ${failed} failed${failed_steps:+ (${failed_steps# })}"
[ "${failed}" -eq 0 ]
