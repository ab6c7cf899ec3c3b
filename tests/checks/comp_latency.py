#!/usr/bin/env python3
"""Measure, in an RTL simulation of rtmr_top, how many transmit cycles a pair's decision takes."""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rtmr_ref as ref  # noqa: E402

BOUND = 5
CODEWORDS = 72
MIN_PAIRED = 4

# The fault gives the arbiter three more input register stages.
FAULT_EDITS = [
    ("    reg        in_valid_0;\n", "    reg [5:0]  late_valid;\n    reg        in_valid_0;\n"),
    ("            in_valid_0 <= 1'b0;\n", "            in_valid_0 <= 1'b0;\n            late_valid <= 6'd0;\n"),
    ("            in_valid_0 <= comp_req_valid[0];\n",
     "            in_valid_0 <= late_valid[4];\n            late_valid <= {late_valid[3:0], comp_req_valid};\n"),
    ("            in_valid_1 <= comp_req_valid[1];\n", "            in_valid_1 <= late_valid[5];\n"),
]


def write_stream(path, seed):
    rng = random.Random(seed)
    words = []
    for number in range(CODEWORDS):
        payload = [rng.randrange(256) for _ in range(ref.PAYLOAD_BYTES)]
        first, count = 0, 0
        if number % 3 == 2:
            length = rng.randrange(8, 17)
            first = rng.randrange(0, ref.PAYLOAD_BYTES - length)
            count = length + 1
            payload[first:first + count] = [ref.SKP] * length + [ref.SKP_END]
        words.extend(ref.build_codeword(payload, first, count))
    with open(path, "w") as handle:
        for word in words:
            handle.write("%010x\n" % word)
    return len(words)


def plant_fault(work):
    rtl = os.path.join(work, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    path = os.path.join(rtl, "top", "rtmr_comp_arb.v")
    with open(path) as handle:
        text = handle.read()
    for old, new in FAULT_EDITS:
        if text.count(old) != 1:
            raise SystemExit("FAIL the fault does not fit rtmr_comp_arb.v any more: %r" % old.strip())
        text = text.replace(old, new)
    with open(path, "w") as handle:
        handle.write(text)
    return rtl


def call(command, work):
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit("FAIL %s exited with %d" % (command[0], result.returncode))


def read_messages(path):
    requests = {0: [], 1: []}
    responses = {0: [], 1: []}
    decisions = {}
    with open(path) as handle:
        for line in handle:
            kind, lane, cycle, *rest = line.split()
            lane, cycle = int(lane), int(cycle)
            if kind == "req":
                requests[lane].append((cycle, rest[0] == "1"))
            elif kind == "rsp":
                responses[lane].append((cycle, rest[0] == "1", int(rest[1])))
            else:
                decisions.setdefault(cycle, {})[lane] = (rest[0], int(rest[1]))
    return requests, responses, decisions


def measure(requests, responses, decisions):
    # every request gets one response, in order, and an applied OS response binds it to
    # the latest decision of its tag
    samples = {}
    for lane in (0, 1):
        if len(responses[lane]) > len(requests[lane]):
            print("slice %d: %d responses to %d requests" % (lane, len(responses[lane]), len(requests[lane])))
            return None
        for (cycle, poison), (answered, apply, tag) in zip(requests[lane], responses[lane]):
            if not apply or poison:
                continue
            earlier = [decided for decided in decisions if decided <= answered and tag in
                       [value[1] for value in decisions[decided].values()]]
            if earlier:
                samples.setdefault(max(earlier), []).append(cycle)

    worst = 0
    paired = 0
    faults = 0
    for cycle in sorted(decisions):
        landed = decisions[cycle]
        # two tags in one cycle are two solo decisions, which end once the lanes pair
        if len(landed) == 2 and landed[0][1] == landed[1][1]:
            paired += 1
            if landed[0] != landed[1]:
                print("cycle %d: slices got different decisions %s" % (cycle, landed))
                faults += 1
        elif paired:
            print("cycle %d: solo decision after the lanes paired %s" % (cycle, landed))
            faults += 1

        # The deciding sample is the earliest OS request bound to the decision. The slice
        # registers the decision one edge after its port sees it.
        if cycle not in samples:
            print("cycle %d: decision follows no request" % cycle)
            faults += 1
            continue
        sample = min(samples[cycle])
        cycles = cycle - sample + 1
        worst = max(worst, cycles)
        if cycles > BOUND:
            print("cycle %d: decision lands %d cycles after the sample in cycle %d" % (cycle, cycles, sample))
            faults += 1
    print("%d decisions, %d of them paired, at most %d cycles from the sample" % (len(decisions), paired, worst))
    if paired < MIN_PAIRED:
        print("only %d paired decisions, %d needed" % (paired, MIN_PAIRED))
        faults += 1
    return worst, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--skews", type=int, nargs="+", default=[0, 3, 6],
                        help="words by which lane 1 trails lane 0, one run each")
    parser.add_argument("--fault", action="store_true", help="run on a copy of the RTL with a slower arbiter")
    args = parser.parse_args()

    folder = "comp_latency_fault" if args.fault else "comp_latency"
    work = os.path.join(ROOT, os.environ.get("BUILD_DIR", "build"), "checks", folder)
    os.makedirs(work, exist_ok=True)
    rtl = plant_fault(work) if args.fault else os.path.join(ROOT, "rtl")
    words = write_stream(os.path.join(work, "stream.hex"), 23)
    sources = []
    for group in ("common", "slice", "top", "models"):
        sources += sorted(glob.glob(os.path.join(rtl, group, "*.v")))
    bench = os.path.join(ROOT, "tests", "checks", "comp_latency_tb.v")
    call(["iverilog", "-g2005", "-o", "comp_latency.vvp", bench] + sources, work)

    worst = 0
    faults = 0
    for skew in args.skews:
        call(["vvp", "-n", "comp_latency.vvp", "+words=%d" % words, "+skew=%d" % skew], work)
        os.replace(os.path.join(work, "messages.log"), os.path.join(work, "messages_skew%d.log" % skew))
        print("lane 1 %d words behind lane 0:" % skew)
        result = measure(*read_messages(os.path.join(work, "messages_skew%d.log" % skew)))
        if result is None:
            return 1
        worst = max(worst, result[0])
        faults += result[1]

    print("FIGURE comp_decision_cycles %d" % worst)
    if faults:
        print("FAIL %d faults in the pair's decisions" % faults)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
