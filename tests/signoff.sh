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

# slice revision 2: the metal-only ECO on the routed slice, both levels' sign-off with the
# revision's slice, and the project's checks on the revision's databases
step "revision 2 slice ECO and views" make r2-slice r2-slice-views THREADS="$threads"
step "revision 2 slice sign-off" verdict signoff/rtmr_slice_r2.toml build/signoff/rtmr_slice_r2
step "revision 2 top stream" make r2-top THREADS="$threads"
step "revision 2 top sign-off" verdict signoff/rtmr_top_r2.toml build/signoff/rtmr_top_r2
step "revision 2 project checks" make r2-checks THREADS="$threads"
step "revision 2 patch script on bad patches" make eco-patch-faults r2-spares-fault THREADS="$threads"

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
