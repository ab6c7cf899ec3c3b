#!/usr/bin/env bash
# usage: bench_run.sh TEST
set -u
cd "$(dirname "$0")/../.."

test=${1:?usage: bench_run.sh TEST}
work=${BUILD_DIR:-build}/checks/bench_$test
mkdir -p "$work"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module rtmr_slice_tb -Mdir "$work/obj" \
    tb/rtmr_slice_tb.v rtl/common/*.v rtl/slice/*.v rtl/models/*.v > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "FAIL the slice testbench did not build, see $work/build.log"
    exit 1
fi
timeout 600 "$work/obj/Vrtmr_slice_tb" "+test=$test" > "$work/run.log" 2>&1
grep -E "^(ERROR|BENCH)" "$work/run.log"
if ! grep -q "^BENCH PASS" "$work/run.log"; then
    echo "FAIL slice run $test, see $work/run.log"
    exit 1
fi
echo "slice run $test passes"
