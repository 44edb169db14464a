#!/usr/bin/env bash
# The project's landing checks, in the order of the flow
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass after $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL after $(( $(date +%s) - start )) s"
    fi
}

# Verdict line of a sign-off run, which exits 0 on PARTIAL and OPEN too
signoff_step() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\)' "$log"
}

mkdir -p build/ci

# Reference model
step model python3 -m pytest -q model/test_model.py model/test_part_model.py

# Tests of our own on the RTL: our cases on the top's bench, the access checker on both benches,
# the directed benches, and copies of the RTL that the directed benches and the mutant tests
# must fail
step own-cases make own-cases
step access-check make access-check
step directed-tests make directed-tests
step directed-tests-unmended make directed-tests-unmended
step mutant-tests make mutant-tests

# Design, bench, coverage and mutants on the RTL
step function-top signoff_step build/ci/function_top.log signoff/ornans_rle.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/function_top -j 8
step function-partition signoff_step build/ci/function_part.log signoff/rle_part.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/function_part -j 8

# Partition through global placement, its checks, and the floorplan checks on bad copies
step place-partition make ci-place
step floorplan-check-fails-on-bad-input make check-floorplan-bad
step outline-check-fails-on-bad-input make check-outline-bad

# Equivalence of the placed partition netlist with the RTL
step equivalence make equivalence-rle_part EQ_NETLIST_rle_part=build/flow/rle_part/rle_part.global_place.v

# Constraints and taps before routing, at both levels
step early-partition signoff_step build/ci/early_part.log signoff/rle_part.toml \
    --early build/flow/rle_part/rle_part.global_place.def --out build/ci/early_part
step synth-top make synth-ornans_rle
step early-top signoff_step build/ci/early_top.log signoff/ornans_rle.toml \
    --early build/synth/ornans_rle/ornans_rle.v --out build/ci/early_top

echo
[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
