#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of the placed or routed netlists."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, os.environ.get("BUILD_DIR", "build"))
CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
MODELS = ["rtl/models/fakeregfile_32x46.v", "rtl/models/fakeregfile_64x64.v", "rtl/models/ICGx1_ASAP7_75t_R.v"]
LEVELS = ["rtmr_slice", "rtmr_top"]


def run(command, log, cwd=ROOT, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-20:]))
        raise SystemExit("FAIL %s exited with %d, see %s" % (command[0], result.returncode, log))


def pick_stage(requested):
    if requested:
        return requested
    final = all(os.path.exists(os.path.join(BUILD, level, "6_final.odb")) for level in LEVELS)
    return "6_final" if final else "3_place"


def write_netlist(level, stage, work):
    odb = os.path.join(BUILD, level, stage + ".odb")
    netlist = os.path.join(BUILD, "checks", level, stage + ".v")
    if not os.path.exists(odb):
        raise SystemExit("FAIL no %s" % odb)
    if not os.path.exists(netlist) or os.path.getmtime(netlist) < os.path.getmtime(odb):
        env = dict(os.environ, LEVEL=level, STAGE=stage)
        run(["openroad", "-no_init", "-exit", "-threads", "2", "tests/checks/write_netlist.tcl"],
            os.path.join(work, "write_netlist_%s.log" % level), env=env)
    return netlist


# The kit's flip-flops update in the same time step as the clock. Behind a clock gate
# the edge comes a few deltas later, so the next flop of a chain would catch the new
# bit; a 50 ps output delay keeps the shift clean.
def write_cells(work):
    text = ""
    for name in CELL_FILES:
        with open(os.path.join(CELL_DIR, name)) as handle:
            text += handle.read() + "\n"
    # the project's own clock gate model stands in for the kit's
    text = re.sub(r"module ICGx1_ASAP7_75t_R .*?endmodule", "", text, flags=re.S)
    text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\)", r"buf #0.05 (\1, \2)", text)
    path = os.path.join(work, "asap7_cells.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# the models exist for RVT only, and the flavors share their logic
def write_rvt_netlist(netlist, work, level):
    with open(netlist) as handle:
        text = handle.read()
    text = re.sub(r"(_ASAP7_75t_)(SL|L)\b", r"\1R", text)
    path = os.path.join(work, "%s_%s" % (level, os.path.basename(netlist)))
    with open(path, "w") as handle:
        handle.write(text)
    return path


def read_chains(level):
    chains = {}
    with open(os.path.join(BUILD, level, "scan_chains.txt")) as handle:
        for line in handle:
            chain, position, name = line.split(None, 2)
            chains.setdefault(int(chain), []).append(name.strip())
    return {chain: links[1:-1] for chain, links in chains.items()}


def chain_lengths(level, slice_lengths):
    lengths = {}
    for chain, elements in read_chains(level).items():
        length = 0
        for element in elements:
            if re.fullmatch(r"u_slice_[0-7]", element):
                # the receive chains 0 to 7 use the slice's chain 0, the transmit chains its chain 1
                length += slice_lengths[0 if chain < 8 else 1]
            else:
                length += 1
        lengths[chain] = length
    return lengths


def check_log(log, lengths):
    samples = {}
    with open(log) as handle:
        for line in handle:
            chain, _, bit_in, bit_out = line.split()
            samples.setdefault(int(chain), []).append((bit_in, bit_out))
    passed = 0
    for chain in sorted(lengths):
        length = lengths[chain]
        inverting = length % 2 == 1
        bits = samples.get(chain, [])
        shifted = len(bits) - length
        if shifted < 32:
            print("chain %d: %d flops, only %d bits came out" % (chain, length, max(shifted, 0)))
            continue

        def matches(delay, invert):
            for t in range(delay, len(bits)):
                expected = bits[t - delay][0]
                if invert:
                    expected = {"0": "1", "1": "0"}.get(expected, "x")
                if bits[t][1] != expected:
                    return False
            return True

        if matches(length, inverting):
            passed += 1
            print("chain %d: %d flops, %s, %d bits out as shifted in" %
                  (chain, length, "inverting" if inverting else "not inverting", shifted))
            continue
        found = [(delay, invert) for delay in range(max(1, length - 64), min(length + 65, len(bits) - 32))
                 for invert in (False, True) if matches(delay, invert)]
        seen = ", ".join("delay %d%s" % (d, " inverted" if i else "") for d, i in found) or "no delay matches"
        print("chain %d: %d flops, %s expected, but seen %s" %
              (chain, length, "inverting" if inverting else "not inverting", seen))
    return passed


def simulate(level, netlists, cells, lengths, work):
    bench = os.path.join(ROOT, "tests", "checks", "scan_shift_%s_tb.v" % level.split("_")[1])
    sources = [bench] + netlists + [cells] + [os.path.join(ROOT, model) for model in MODELS]
    binary = os.path.join(work, "%s.vvp" % level)
    run(["iverilog", "-g2005", "-o", binary] + sources, os.path.join(work, "compile_%s.log" % level))
    cycles = max(lengths.values()) + 64
    run(["vvp", "-n", binary, "+cycles=%d" % cycles], os.path.join(work, "sim_%s.log" % level), cwd=work)
    os.replace(os.path.join(work, "shift.log"), os.path.join(work, "shift_%s.log" % level))
    return check_log(os.path.join(work, "shift_%s.log" % level), lengths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", help="3_place or 6_final (default: 6_final where both levels have it)")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--slice-netlist", help="a netlist of the slice to use in place of the database's")
    parser.add_argument("--work", default=os.path.join(BUILD, "checks", "scan_shift"))
    args = parser.parse_args()

    stage = pick_stage(args.stage)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    print("netlists from %s" % stage)
    cells = write_cells(args.work)
    if args.slice_netlist:
        slice_netlist = os.path.abspath(args.slice_netlist)
    else:
        slice_netlist = write_netlist("rtmr_slice", stage, args.work)
    slice_netlist = write_rvt_netlist(slice_netlist, args.work, "rtmr_slice")
    slice_lengths = chain_lengths("rtmr_slice", {})

    checked = 0
    expected = 0
    for level in args.levels:
        if level == "rtmr_slice":
            netlists = [slice_netlist]
            lengths = slice_lengths
        else:
            netlists = [write_rvt_netlist(write_netlist(level, stage, args.work), args.work, level), slice_netlist]
            lengths = chain_lengths(level, slice_lengths)
        expected += len(lengths)
        checked += simulate(level, netlists, cells, lengths, args.work)

    print("FIGURE scan_chains_checked %d" % checked)
    if checked != expected or expected == 0:
        print("FAIL %d of %d chains shift as listed" % (checked, expected))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
