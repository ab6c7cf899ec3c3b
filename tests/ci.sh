#!/usr/bin/env bash
# The test command. Three streams run side by side, since none reads what another
# writes: the sign-off command's function checks (bench, mutants and coverage) at the
# slice, with the reference model's self-test, and at the top, and the slice's flow
# through global placement with the early checks and the flow check. Each stream's steps
# run in order; every step's output is printed once all streams have ended, stream by
# stream.
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-4}"
logs=build/ci/logs
rm -rf "$logs"
mkdir -p "$logs"

# step STREAM NAME COMMAND...: runs one step, its output to the stream's log, its verdict
# to the stream's list
step() {
    local stream="$1"
    local name="$2"
    shift 2
    echo "=== $name" >> "$logs/$stream.log"
    if "$@" >> "$logs/$stream.log" 2>&1; then
        echo "=== $name: passed" >> "$logs/$stream.log"
        echo "passed $name" >> "$logs/$stream.verdicts"
    else
        echo "=== $name: FAILED" >> "$logs/$stream.log"
        echo "failed $name" >> "$logs/$stream.verdicts"
    fi
}

slice_stream() {
    step slice "reference model self-test" python3 model/rtmr_ref.py --self-test
    step slice "slice lock, design, bench, mutants, coverage" signoff run signoff/rtmr_slice.toml -j "$threads" --only lock,design,bench,mutants,coverage --out build/ci/slice_function
}

top_stream() {
    step top "top lock, design, bench, mutants, coverage" signoff run signoff/rtmr_top.toml -j "$threads" --only lock,design,bench,mutants,coverage --out build/ci/top_function
}

flow_stream() {
    step flow "slice flow through global placement" make ci-slice-gpl THREADS="$threads"
    step flow "slice early sign-off" signoff run signoff/rtmr_slice.toml -j "$threads" --early build/rtmr_slice/3_1_gpl.odb --out build/ci/slice_early
    step flow "top synthesis" make top-synth THREADS="$threads"
    step flow "top early sign-off" signoff run signoff/rtmr_top.toml -j "$threads" --early build/rtmr_top/1_synth.v --out build/ci/top_early
    step flow "floorplan and scan targets" make flow-check
}

slice_stream &
slice_pid=$!
top_stream &
top_pid=$!
flow_stream &
flow_pid=$!
wait "$slice_pid" "$top_pid" "$flow_pid"

passed=0
failed=0
expected=8
streams="slice top flow"
for stream in $streams; do
    cat "$logs/$stream.log" 2>/dev/null || echo "stream $stream left no log"
done
for stream in $streams; do
    [ -f "$logs/$stream.verdicts" ] || continue
    while read -r verdict name; do
        if [ "$verdict" = passed ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            echo "failed: $name"
        fi
    done < "$logs/$stream.verdicts"
done
echo "$passed passed, $failed failed"
# a stream that ended early leaves fewer verdicts than steps: that is a failure too
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "ran $((passed + failed)) of $expected steps"
    exit 1
fi
[ "$failed" -eq 0 ]
