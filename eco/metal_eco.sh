#!/usr/bin/env bash
# usage: metal_eco.sh LEVEL START_ODB PATCH OUT_DIR
# A metal-only ECO on a routed level: the patch wires spares in, the changed nets are
# routed with every other wire held, and the result is written as the level's final
# database, DEF, netlist, parasitics and stream in OUT_DIR.
set -euo pipefail

level="$1"
start="$2"
patch="$3"
out="$4"
work="$out/eco"
tech_lef="$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"
openroad="openroad -no_init -exit"
rm -rf "$work"
mkdir -p "$work"

# the patch on the start database
START="$start" PATCH="$patch" OUT_DIR="$work" $openroad eco/apply_patch.tcl > "$work/apply.log" 2>&1 \
    || { grep "ECO FAIL" "$work/apply.log" || tail -20 "$work/apply.log"; exit 1; }
grep "^eco:" "$work/apply.log"

# A new net or one that lost a pin is routed whole; a net that only gains pins keeps its
# wiring and gets a branch to each new pin.
cat "$work/rerouted_nets.txt" <(cut -d " " -f 1 "$work/extended_nets.txt") | sort -u > "$work/routed_nets.txt"

# Two passes: nets without a port on M2 and M3, so that the masks from V3 up keep, then the
# nets with a port, whose pins lie on M5.
grep -vxF -f "$work/port_nets.txt" "$work/routed_nets.txt" > "$work/pass_1.txt" || true
grep -xF -f "$work/port_nets.txt" "$work/routed_nets.txt" > "$work/pass_2.txt" || true
previous="$work/patched.def"
pass=0
for top_layer in M3 M5; do
    pass=$((pass + 1))
    nets="$work/pass_$pass.txt"
    [ -s "$nets" ] || continue
    python3 eco/held_nets.py hold "$top_layer" "$tech_lef" "$previous" "$nets" "$work/rerouted_nets.txt" \
        "$work/extended_nets.txt" "$work/scratch_$pass.def"
    # OpenROAD can abort in its teardown after the DEF is written ("double free or
    # corruption") and then hang in its stack trace, so the route counts as done
    # once its DEF is complete, and the process is stopped a minute after that.
    LEVEL="$level" SCRATCH="$work/scratch_$pass.def" ROUTED="$work/routed_$pass.def" DRC="$work/drc_$pass.rpt" \
        TOP_LAYER="$top_layer" $openroad eco/held_route.tcl > "$work/route_$pass.log" 2>&1 &
    route_pid=$!
    waited=0
    while kill -0 "$route_pid" 2>/dev/null; do
        if [ -f "$work/routed_$pass.def.done" ]; then
            waited=$((waited + 5))
            [ "$waited" -ge 60 ] && kill -9 "$route_pid" 2>/dev/null
        fi
        sleep 5
    done
    wait "$route_pid" || echo "route pass $pass: openroad exited with $? after its DEF was written"
    if [ ! -f "$work/routed_$pass.def.done" ] || [ "$(tail -n 1 "$work/routed_$pass.def")" != "END DESIGN" ]; then
        tail -20 "$work/route_$pass.log"
        echo "ECO FAIL pass $pass wrote no complete DEF"
        exit 1
    fi
    markers=$(grep -c "^violation type" "$work/drc_$pass.rpt" || true)
    if [ "$markers" -ne 0 ]; then
        echo "ECO FAIL pass $pass left $markers routing violations:"
        cat "$work/drc_$pass.rpt"
        exit 1
    fi
    python3 eco/held_nets.py splice "$previous" "$work/routed_$pass.def" "$nets" "$work/extended_nets.txt" \
        "$work/spliced_$pass.def"
    previous="$work/spliced_$pass.def"
done

# the level's final views from the spliced DEF
cp "$previous" "$out/6_final.def"
cp "$work/scan_chains.txt" "$out/scan_chains.txt"
LEVEL="$level" START_ODB="$start" $openroad eco/finish.tcl > "$out/logs/6_final.log" 2>&1 || { tail -20 "$out/logs/6_final.log"; exit 1; }
LEVEL="$level" STAGE=6_final $openroad flow/extract.tcl > "$out/logs/6_final.spef.log" 2>&1 \
    || { tail -20 "$out/logs/6_final.spef.log"; exit 1; }
spares=$(awk '$1 == "use" {print $2}' "$patch" | tr '\n' ' ')
LEVEL="$level" USED_SPARES="$spares" $openroad eco/report.tcl > "$out/logs/6_final.report.log" 2>&1 \
    || { tail -20 "$out/logs/6_final.report.log"; exit 1; }
