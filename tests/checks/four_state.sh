#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

work=${BUILD_DIR:-build}/checks/four_state
rtl=rtl
if [ "${1:-}" = "--fault" ]; then
    # the output framing counter loses its reset, so it holds X from the first cycle
    work=${BUILD_DIR:-build}/checks/four_state_fault
    rtl=$work/rtl
    rm -rf "$rtl"
    mkdir -p "$work"
    cp -r rtl "$rtl"
    sed -i "s/word_count <= 5'd0;/word_count <= word_count;/" "$rtl/slice/tx_encode.v"
    if cmp -s rtl/slice/tx_encode.v "$rtl/slice/tx_encode.v"; then
        echo "FAIL the fault was not planted in tx_encode.v"
        exit 1
    fi
fi
mkdir -p "$work"

total=0
for level in slice top; do
    sources="$rtl/common/*.v $rtl/slice/*.v $rtl/models/*.v"
    if [ "$level" = top ]; then
        sources="$sources $rtl/top/*.v"
    fi
    log=$work/$level.log
    if ! iverilog -g2005 -o "$work/$level.vvp" tests/checks/four_state_${level}_tb.v $sources > "$log" 2>&1 \
        || ! vvp -n "$work/$level.vvp" >> "$log" 2>&1; then
        tail -20 "$log"
        echo "FAIL rtmr_$level simulation did not run, see $log"
        exit 1
    fi
    grep -E "^(unknown|slice|tx_data)" "$log"
    count=$(sed -n "s/^RESULT rtmr_$level \([0-9]*\)$/\1/p" "$log")
    if [ -z "$count" ]; then
        echo "FAIL rtmr_$level simulation gave no result, see $log"
        exit 1
    fi
    echo "rtmr_$level: $count unknown outputs after reset"
    total=$((total + count))
done

echo "FIGURE four_state_unknown_outputs $total"
if [ "$total" -ne 0 ]; then
    echo "FAIL $total unknown outputs after reset"
    exit 1
fi
