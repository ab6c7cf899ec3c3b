#!/bin/sh
# Probe: whether the slice's timing views carry any driving cell's delay in their arcs,
# and what the top's slack reads with views written without one.
#
# The budget SDC leaves every driving cell out under the timing model, so that
# write_timing_model (flow/abstract.tcl) counts no driver into the input arcs, while the
# top times its own driver up to the slice's pin. Views written before that counted the
# data inputs' BUFx2 into each setup and hold arc, up to 17.5 ps at FF. This probe writes
# a second set of views, one corner a session, from a copy of the SDC with no
# set_driving_cell at all, compares each arc with the flow's views, and runs the top's
# sign-off slack check on the probe's views. It changes no view that the flow or
# sign-off use. It fails when an arc moves by more than 0.1 ps, or when one of the
# slack items that it prints does not pass.
#
# usage: tests/probes/view_driver.sh BUILD TOP_CONFIG
#   BUILD       build folder of the slice (build)
#   TOP_CONFIG  the top's sign-off configuration (signoff/rtmr_top.toml)
# Output under $BUILD/probe_view_driver; the last lines give the figures.
set -eu
BUILD=$1
CONFIG=$2
THREADS=${THREADS:-4}
OUT=$BUILD/probe_view_driver
VIEWS=$BUILD/rtmr_slice/views
rm -rf "$OUT"
mkdir -p "$OUT/constraints"

for f in constraints/rtmr_slice_*.sdc; do cp "$f" "$OUT/constraints/"; done
python3 - "$OUT/constraints/rtmr_slice_budgets.sdc" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
stripped, count = re.subn(r"^[ \t]*set_driving_cell\b.*\n", "", text, flags=re.M)
if not count:
    sys.exit("probe: the budget SDC sets no driving cell")
open(path, "w").write(stripped)
EOF

# flow/abstract.tcl with the copied SDC, writing only the Liberty and latency files here
sed -e "s#^read_constraints \$sdc\$#read_constraints $OUT/constraints/rtmr_slice_func.sdc#" \
    -e "s#\$out_dir/views/#$OUT/#g" \
    -e 's#^if {\$corner eq "slow"} {#if {0} {#' flow/abstract.tcl > "$OUT/abstract.tcl"
for pattern in "read_constraints $OUT/constraints" "open $OUT/" "-cell_name \$design $OUT/" "^if {0} {"; do
    grep -q -- "$pattern" "$OUT/abstract.tcl" || { echo "probe: flow/abstract.tcl no longer matches ($pattern)"; exit 1; }
done
for corner in slow fast typical; do
    BUILD_DIR=$BUILD THREADS=$THREADS CORNER=$corner LEVEL=rtmr_slice \
        openroad -no_init -exit "$OUT/abstract.tcl" > "$OUT/abstract_$corner.log" 2>&1 \
        || { tail -20 "$OUT/abstract_$corner.log"; exit 1; }
    test -s "$OUT/rtmr_slice_$corner.lib" || { echo "probe: no $corner view written"; exit 1; }
    cmp -s "$OUT/rtmr_slice_$corner.latency.tcl" "$VIEWS/rtmr_slice_$corner.latency.tcl" \
        || { echo "probe: the $corner insertion figures differ from the flow's"; exit 1; }
done

status=0
python3 - "$VIEWS" "$OUT" <<'EOF' || status=1
import re, sys
def arcs(path):
    text = open(path).read()
    result = {}
    for block in re.split(r"\n\s*pin\s*\(", text)[1:]:
        pin = block.split(")")[0].strip().strip('"')
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s{0,12}\}", block, re.S):
            body = timing.group(1)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)', body)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)', body)
            values = [float(x) for v in re.findall(r'values\s*\(\s*"([^"]+)"', body) for x in v.split(",")]
            if kind and related and values:
                result[(pin, kind.group(1).strip(), related.group(1).strip())] = values
    return result
flow_dir, probe_dir = sys.argv[1:]
largest = (0.0, "")
for corner in ("slow", "fast"):
    base = arcs(f"{flow_dir}/rtmr_slice_{corner}.lib")
    probe = arcs(f"{probe_dir}/rtmr_slice_{corner}.lib")
    if not base or set(base) != set(probe):
        sys.exit(f"probe: the {corner} views' arcs could not be matched")
    for kind in ("setup_rising", "hold_rising", "rising_edge"):
        moves = []
        for key in base:
            if key[1] == kind:
                deltas = [p - b for b, p in zip(base[key], probe[key])]
                moves.append((max(deltas), min(deltas), key[0]))
        if not moves:
            sys.exit(f"probe: no {kind} arc in the {corner} view")
        up = max(moves)
        down = min(moves, key=lambda m: m[1])
        print(f"{corner} {kind}: {len(moves)} arcs, without the driver from {down[1]:+.1f} ps ({down[2]}) to {up[0]:+.1f} ps ({up[2]})")
        for high, low, pin in moves:
            for delta in (high, low):
                if abs(delta) > abs(largest[0]):
                    largest = (delta, f"{corner} {kind} {pin}")
within = abs(largest[0]) <= 0.1
print(f"views: largest arc move {largest[0]:+.2f} ps ({largest[1] or 'none'}), {'within' if within else 'beyond'} 0.1 ps of the views without drivers")
sys.exit(0 if within else 1)
EOF

# the top's configuration with the probe's slice views
TOML=$OUT/top.toml
sed -e "s#\"[^\"]*/rtmr_slice_\(slow\|fast\|typical\)\.lib\"#\"$OUT/rtmr_slice_\1.lib\"#g" "$CONFIG" > "$TOML"
test "$(grep -c "$OUT/rtmr_slice_" "$TOML")" -ge 1 || { echo "probe: the top's configuration names no slice view"; exit 1; }

# A failed slack item makes signoff exit 1, so the items are judged from its report.
signoff run "$TOML" --only slack -j "$THREADS" --out "$OUT/signoff" > "$OUT/signoff.log" 2>&1 \
    || echo "probe: signoff ended with status $?, judged by its report"
python3 - "$OUT/signoff/report.json" <<'EOF' || status=1
import json, sys
report = json.load(open(sys.argv[1]))
slack = report["checks"]["slack"]
if slack["status"] not in ("pass", "fail"):
    sys.exit(f"probe: the top's slack check ended {slack['status']}")
items = {item["name"]: item for item in slack["items"]}
failed = 0
for name in ("setup/func/SS", "hold/func/SS", "hold/func/FF", "hold/shift/FF"):
    if name not in items:
        print(f"probe: the top's slack check has no item {name}")
        failed += 1
        continue
    item = items[name]
    print(f"top {name} with the probe's views: {item['status']} {item['text']}")
    failed += item["status"] != "pass"
sys.exit(1 if failed else 0)
EOF
exit $status
