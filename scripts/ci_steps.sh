#!/usr/bin/env bash
# Runs each continuous-integration step, counts the results and prints the closing line.
set -u
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED"
    fi
}

signoff_verdict() {
    # signoff exits 0 on PARTIAL and OPEN too, so the verdict line decides.
    local log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

mkdir -p build/ci
step model make -s check-model
step flow make -s flow
step equivalence make -s equivalence-placed
step l4-synthesis make -s l4-synth
step l4-flow make -s l4-flow
step l4-equivalence make -s l4-equivalence l4-equivalence-stitched l4-equivalence-stitched-bad
step function signoff_verdict build/ci/function.log run signoff/fyne_eq.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/ci-function -j 8
step early signoff_verdict build/ci/early.log run signoff/fyne_eq.toml --early build/flow/8_stitch.def --out build/signoff/ci-early -j 8
step a1-synthesis make -s a1-synth
step a1-model make -s a1-check-model
step a1-function signoff_verdict build/ci/a1_function.log run signoff/fyne_eq_a1.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/ci-a1-function -j 8
step a1-early signoff_verdict build/ci/a1_early.log run signoff/fyne_eq_a1.toml --early build/a1/build/synth/lanes3/fyne_eq.v --out build/signoff/ci-a1-early -j 8
step l4-function signoff_verdict build/ci/l4_function.log run signoff/fyne_eq_l4.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/ci-l4-function -j 8
step l4-late-slot make -s late-slot late-slot-bad
step l4-late-slot-netlist make -s l4-late-slot-netlists l4-late-slot-netlists-bad LATE_SLOT_NETLISTS=synth
step l4-early signoff_verdict build/ci/l4_early.log run signoff/fyne_eq_l4.toml --early build/l4/flow/8_stitch.def --out build/signoff/ci-l4-early -j 8

for name in "${failures[@]}"; do
    echo "failed step: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
