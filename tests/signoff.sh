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

# a level is signed off only by SIGNOFF PASS; OPEN is reported as a miss here
verdict() {
    local config="$1"
    local out="$2"
    signoff run "$config" -j "$threads" --out "$out" | tee "$out.log"
    tail -n 1 "$out.log" | grep -q "^SIGNOFF PASS"
}

mkdir -p build/signoff
step "rtmr_slice to GDS and views" make slice-gds slice-abstract THREADS="$threads"
step "rtmr_slice sign-off" verdict signoff/rtmr_slice.toml build/signoff/rtmr_slice
step "rtmr_top to GDS" make top-gds THREADS="$threads"
step "rtmr_top sign-off" verdict signoff/rtmr_top.toml build/signoff/rtmr_top
step "hand-off views" make views THREADS="$threads"
step "project checks" make check-all THREADS="$threads"

step "patch script on bad patches" make eco-patch-faults THREADS="$threads"
step "probe eco-2, a metal-only patch held to M1 to M3" make probe-eco-2 THREADS="$threads"
step "probe views-1, the views' arcs without the driver" make probe-view-driver THREADS="$threads"

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
