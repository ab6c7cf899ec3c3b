#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-4}"
passed=0
failed=0
failures=()

step() {
    local name="$1"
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

step "slice lock, design, bench, mutants, coverage" signoff run signoff/rtmr_slice.toml -j "$threads" --only lock,design,bench,mutants,coverage --out build/ci/slice_function
step "top lock, design, bench, mutants, coverage" signoff run signoff/rtmr_top.toml -j "$threads" --only lock,design,bench,mutants,coverage --out build/ci/top_function
step "slice flow through global placement" make ci-slice-gpl THREADS="$threads"
step "slice early sign-off" signoff run signoff/rtmr_slice.toml -j "$threads" --early build/rtmr_slice/3_1_gpl.odb --out build/ci/slice_early
step "top synthesis" make top-synth THREADS="$threads"
step "top early sign-off" signoff run signoff/rtmr_top.toml -j "$threads" --early build/rtmr_top/1_synth.v --out build/ci/top_early
step "floorplan and scan targets" make flow-check

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
