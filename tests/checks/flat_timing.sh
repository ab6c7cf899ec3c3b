#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build}

fault=0
parasitics=spef
for option in "$@"; do
    case "$option" in
        --fault) fault=1 ;;
        --no-spef) parasitics=none ;;
        *) echo "unknown option $option"; exit 2 ;;
    esac
done

# Each level's latest database: routed with extracted parasitics, else after the clock
# tree or placement with wires estimated from placement. Clocks propagate once both
# levels have a tree.
stage_for() {
    local candidate
    for candidate in 6_final 4_cts 3_place; do
        if [ -f $build/$1/$candidate.odb ]; then
            echo $candidate
            return
        fi
    done
    echo 3_place
}
declare -A stage
stage[rtmr_slice]=$(stage_for rtmr_slice)
stage[rtmr_top]=$(stage_for rtmr_top)
trees=1
if [ "${stage[rtmr_slice]}" = 3_place ] || [ "${stage[rtmr_top]}" = 3_place ]; then
    trees=0
fi

# Netlists are written from the databases without the physical cells, which have no
# Liberty view.
netlist_for() {
    echo $build/checks/$1/${stage[$1]}.v
}

# extracted parasitics, one file per corner where the flow wrote them so
spef_for() {
    local level=$1 corner=$2 candidate
    if [ "${stage[$level]}" != 6_final ]; then
        echo $build/checks/$level/${stage[$level]}.spef
        return
    fi
    for candidate in $build/$level/6_final_$corner.spef $build/$level/6_final.spef \
        $build/$level/views/${level}_$corner.spef $build/$level/views/$level.spef; do
        if [ -f "$candidate" ]; then
            echo "$candidate"
            return
        fi
    done
    echo "$build/$level/6_final_$corner.spef"
}

for level in rtmr_slice rtmr_top; do
    netlist=$(netlist_for $level)
    estimate=0
    if [ "${stage[$level]}" != 6_final ] && [ "$parasitics" = spef ]; then
        estimate=1
    fi
    if [ ! -f "$netlist" ] || [ "$build/$level/${stage[$level]}.odb" -nt "$netlist" ] \
        || { [ "$estimate" = 1 ] && [ ! -f $build/checks/$level/${stage[$level]}.spef ]; }; then
        mkdir -p $build/checks/$level
        if ! LEVEL=$level STAGE=${stage[$level]} ESTIMATE=$estimate openroad -no_init -exit -threads 2 \
            tests/checks/write_netlist.tcl > $build/checks/$level/write_netlist.log 2>&1; then
            tail -20 $build/checks/$level/write_netlist.log
            echo "FAIL no netlist for $level"
            exit 1
        fi
    fi
done

for level in rtmr_slice rtmr_top; do
    case "${stage[$level]}/$parasitics" in
        6_final/spef) echo "$level routed, extracted parasitics" ;;
        */spef) echo "$level at ${stage[$level]}, wires estimated from placement" ;;
        */none) echo "$level at ${stage[$level]} without parasitics" ;;
    esac
done
if [ "$trees" = 0 ]; then
    echo "ideal clocks, since a level has no clock tree yet"
fi
echo "netlists $(netlist_for rtmr_slice) $(netlist_for rtmr_top)"

run="$(date -u '+%Y-%m-%d %H:%M UTC'), rtmr_slice ${stage[rtmr_slice]}, rtmr_top ${stage[rtmr_top]}, parasitics $parasitics"
out_dir=$build/checks/flat
if [ "$fault" = 1 ]; then
    out_dir=$build/checks/flat_fault
fi
mkdir -p $out_dir
failed=0
for mode in ${FLAT_MODES:-func shift}; do
    for corner in ${FLAT_CORNERS:-slow fast}; do
        log=$out_dir/${mode}_$corner.log
        slice_spef=$(spef_for rtmr_slice $corner)
        top_spef=$(spef_for rtmr_top $corner)
        if [ "$parasitics" = spef ]; then
            for spef in $slice_spef $top_spef; do
                if [ ! -f "$spef" ]; then
                    echo "FAIL no parasitics $spef"
                    exit 1
                fi
            done
            echo "$mode $corner: $slice_spef in every slice, $top_spef"
        fi
        if ! MODE=$mode CORNER=$corner TREES=$trees PARASITICS=$parasitics FAULT=$fault \
            SLICE_NETLIST=$(netlist_for rtmr_slice) TOP_NETLIST=$(netlist_for rtmr_top) \
            SLICE_SPEF=$slice_spef TOP_SPEF=$top_spef OUT_DIR=$out_dir FLAT_RUN="$run" \
            sta -no_init -no_splash -threads 3 -exit tests/checks/flat_timing.tcl > "$log" 2>&1; then
            tail -20 "$log"
            echo "FAIL sta stopped in $mode at the $corner corner, see $log"
            exit 1
        fi
        grep "^fault:" "$log"
        grep "^interface" "$log"

        # slice instances, compensation pairs and slice ports
        for section in "8 instance" "8 pair" "1 slice ports:"; do
            read -r count prefix <<< "$section"
            lines=$(grep "^$prefix" "$log")
            if [ "$(echo "$lines" | grep -c .)" -ne "$count" ]; then
                tail -20 "$log"
                echo "FAIL no complete $prefix report from $mode at the $corner corner, see $log"
                exit 1
            fi
            echo "$lines"
        done
        figures=$(grep "^FIGURE" "$log")
        if [ "$(echo "$figures" | grep -c .)" -ne 2 ]; then
            tail -20 "$log"
            echo "FAIL no slack from $mode at the $corner corner, see $log"
            exit 1
        fi
        echo "$figures"
        if echo "$figures" | awk '$3 < 0 { found = 1 } END { exit !found }'; then
            failed=1
        fi
    done
done

if [ "$failed" = 1 ]; then
    echo "FAIL negative slack, reports in $out_dir"
    exit 1
fi
