# garua-rtmr

The clock-compensation and SKP engine of a dual-link USB4 Gen4 retimer, in
ASAP7 at 1.0 GHz. Eight identical lane slices (`rtmr_slice`) each take 40 bits
a cycle of PAM3-decoded data on their own recovered clock, find the codeword
framing, check the CRC-32 and the RS(155,151) syndromes, correct single-symbol
errors, pass the payload through a two-clock elastic buffer into the common
transmit clock, insert or delete SKP symbols, and re-encode the codewords. The
slice is hardened once and placed eight times in `rtmr_top`, which adds the
configuration packet decoder, the register path, four compensation arbiters
that keep the two lanes of a link direction adjusting identically, and status
aggregation. Each slice holds one `fakeregfile_64x64` correction buffer and two
`fakeregfile_32x46` elastic buffer banks, 24 macros in all.

![rtmr_top routed: eight slices in rows, side A PHY pins on the west edge, side B on the east, configuration at mid-north](runs/rtmr_top_final.png)

The picture is the routed top of run route-10 (commit ee95dcd), 202.35 x
303.52 um, scaled down from the flow's `6_final.png`. Both levels are routed
to GDS. The slice is signed off. The top is not: its only open items are the
port budget items of `signoff`'s `sdc` check, listed below and in
`signoff/pending` as tool rows.

## Targets and results

Figures are from run route-10, a `make signoff THREADS=8` from a clean
checkout of commit ee95dcd with an empty HOME (`runs/eco_and_release.rst`),
unless a row names another run. Timing is from `signoff` with extracted
parasitics, 5% OCV and 10% on the typical-only register files. IR and power
figures rest on the register files' estimated power and are estimates.

| Target | Specification | Slice | Top |
|---|---|---|---|
| `signoff` verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF OPEN, 28 passed, `sdc` open (tool rows) |
| Setup at SS, 0.63 V, 100 C, 30 ps uncertainty | met | +30.9 ps | +127.3 ps |
| Hold at SS and FF, 8 ps uncertainty | met | +0.6 ps (SS), +6.3 ps (FF) | +62.8 ps (SS), +22.2 ps (FF) |
| Flat timing, both netlists with SPEF per slice (`make check-flat`) | clean in both modes | func: setup +41 ps and hold +35 ps at SS, setup +298 ps and hold +7 ps at FF; shift: setup +154 ps and hold +35 ps at SS, setup +483 ps and hold +7 ps at FF | |
| Throughput | 40 Gb/s a slice, 320 Gb/s the chip | 40.0 (bench) | 320.0 (bench) |
| Data latency | at most 60 cycles | 48.9 (bench) | 46.7 (bench) |
| Compensation decision | both slices of a pair within 5 transmit cycles | | 3 cycles (`make check-comp-latency`); flat timing shows every pair's `comp_*` paths |
| Utilization | 54% in the partition | 55.0% routed | |
| Outline | slice at most 6,430 um2; die at most 63,100 um2, aspect 1.49 to 1.51 | 6,336 um2 | 61,417 um2, aspect 1.500 |
| Channels | plain channels at most 12 um | | 6.02 um (`make check-channels`) |
| Static IR drop (estimate) | 0.8% slice, 1.7% top, each rail | 0.64% VDD, 0.67% VSS | 0.72% VDD, 1.23% VSS |
| Power at TT, workload activity (estimate) | | 13.33 mW | 109.9 mW |
| SLVT share | at most 28% | 0.4% over both levels, 0.5% at the top (`make check-slvt`) | |
| Clock skew in the slice | 30 ps (specification, section Clock trees) | 44.2 ps rx, 35.4 ps tx at SS (open) | |
| DRC, LVS | no error class beyond a stock block's | 0, pass | 0, pass |
| Cells | about 24,000 a slice, 13,000 at the top | 20,693 | 8,939; 174,483 with the eight slices |
| Coverage, mutants | | 96.1% lines, 93.4% branches; 28 of 30 | 98.5%, 98.7%; 28 of 30 |

## Status

The slice is signed off: `signoff` gives SIGNOFF PASS on the route-10 slice.
The top is not: its `signoff` run gives SIGNOFF OPEN, with every check
passing except the port budget items of `sdc`. Closed in this round, each
with a run record in `runs/`:

- The slice run `restart_request`, which showed a compensation request on the
  pins after `comp_active` fell on a restart. `comp_client` gates the request
  with the run state, and the run is part of the sign-off bench
  (`bench_and_mutants.rst`).
- Flat timing, which now passes in both modes at SS and FF. The top repairs
  hold with 35 ps of margin at global route, so the transmit budgets also hold
  when they count from the slices' registers (`eco_and_release.rst`).
- A timing and slew ECO stage on the routed database of both levels, run by
  make. In route-10 it split the loads of one slice net that extraction put
  over the slew limit, and found nothing to patch at the top.
- Proofs for the top's new mutant survivor (`bench_and_mutants.rst`).

Open, each in `signoff/pending` with its figure and cause:

- `rtmr_top:sdc:input_delay/*` and `output_delay/*`: 'tool:' rows. The
  command counts the PHY budgets from the slices' clock pins, since it sees no
  register inside a hardened slice. Flat timing stands in.
- `clock_skew`: the slice's own skew bound of 30 ps, missed after four
  attempts (44.2 ps at SS).

`make ci` passed on a fresh clone of commit 8b99101 with an empty HOME (7 of
7 steps, 15.6 minutes). The later commits change documents, run records and
the make rule of the top's stream, which CI does not build.

## Work after release 1.0

The sources after release 1.0 add spare cells at both levels (specification,
section Spare cells), count the flow's port budgets from the register that
sign-off takes at each corner, and drop the top's 35 ps hold margin. Their
trial build, run route-13 (`runs/hold_budgets_and_spares.rst`), is not a
release and none of its figures replace those above. It gave 250 spares in
the slice and 110 at the top, cut the top's hold buffers from 2,254 to 818
(7,519 cells besides spares), and raised the slice's sign-off hold to +8.2
ps. Two faults remain: the slice's sign-off routing check fails on two
router markers of one net at the odd bank's pin edge, and flat timing misses
hold by 0.8 ps at FF on `comp_err` into the arbiters, for which the flow now
times the slice views' arcs 5% early at the top, not yet built. `make ci`
passed on commit 357f9ba in 21.1 minutes, beside another build.

## Use

The sign-off is the machine's installed `signoff` command, which the project
needs. The project also needs Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, SymbiYosys and Python 3, and `rumur` from
Debian for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function, bench, mutants and coverage at both levels, the slice through global placement with its constraint, macro and supply checks, early sign-off at both levels, and the floorplan and scan targets |
| `make slice-gds`, `make top-gds` | each level to GDS (`THREADS`, default 4), the last stage before fill being the timing and slew ECO on the routed database (`slice-eco`, `top-eco`); each stage is remade only when the content of its inputs changes |
| `make views` | the hand-off views of both levels (below) |
| `make signoff` | both levels to GDS, the sign-off command at both levels, the views, then the project's checks |
| `make check-all` | the project's own checks: scan shift, four-state reset, flat timing, SLVT, channels, compensation latency, clock skew and spare cells |
| `make pin-order`, `make slice-budgets`, `make spare-table`, `make feed-points` | the generated tables of the integration notes, and the IR feed points of both sign-off configurations |
| `make model` | the Murphi models of the pair protocol (outside CI) |

`build/` holds every result and is rebuilt by `make` from the committed files.

## Hand-off views

`make views` builds these for both levels, with LEVEL `rtmr_slice` or
`rtmr_top`. Nothing here is committed.

| View | Make target | File |
|---|---|---|
| database | `slice-gds`, `top-gds` | `build/LEVEL/6_final.odb` |
| GDS | `slice-gds`, `top-gds` | `build/LEVEL/6_final.gds` |
| netlist | `slice-abstract`, `top-abstract` | `build/LEVEL/views/LEVEL.v` |
| LEF | `slice-abstract`, `top-abstract` | `build/LEVEL/views/LEVEL.lef` |
| Liberty, slow, fast, typical | `slice-abstract`, `top-abstract` | `build/LEVEL/views/LEVEL_slow.lib`, `_fast.lib`, `_typical.lib`, each with its clock insertion in `LEVEL_CORNER.latency.tcl` |
| SPEF | `slice-gds`, `top-gds` | `build/LEVEL/6_final.spef` |
| SDC of each mode | `slice-views`, `top-views` | `build/LEVEL/views/LEVEL_func.sdc`, `LEVEL_shift.sdc` |

The integration notes (`doc/integration.rst`) give the clocks, resets, scan
chains, power grid, IR share, slice budgets, pin order, slice placements and
spare cells.

## Release

Release 1.0 is commit 8b99101 (tag `v1.0`). Its release run was `make signoff
THREADS=8` from a clean checkout of that commit with an empty HOME, run
route-11 (1 h 45 min). It is not signed off, because the top's verdict is
OPEN and the project's clock skew check fails.

| Step of the release run | Result |
|---|---|
| `rtmr_slice` to GDS and views | passed |
| `rtmr_slice` sign-off | SIGNOFF PASS, 29 checks |
| `rtmr_top` to GDS | passed |
| `rtmr_top` sign-off | SIGNOFF OPEN, 29 passed, `sdc` open |
| hand-off views | passed |
| project checks | all pass except `check-clock-skew` |

The command's figures of both levels are the same as route-10's, so the
figures above hold for the release. The open rows of `signoff/pending`:

| Row | Figure |
|---|---|
| `rtmr_top:sdc:input_delay/*` (tool) | the command reads the PHY input budgets as [0.175, 0.555] ns from the slices' clock pins; flat timing, which counts from the slice registers, passes |
| `rtmr_top:sdc:output_delay/*` (tool) | the command reads the PHY output budgets as [0.023, 0.395] ns from the top's own flops; flat timing passes |
| `clock_skew` | 44.2 ps (`rx_clk`) and 35.4 ps (`tx_clk`) at SS against 30 ps, and the even bank's read clock 4.6 ps behind the flops' mean |

At the release commit, `make views` alone from a clean checkout stops at the
slice's stream, because the slice's GDS inherited the top's block list (`make
signoff` streams the slice first and is not affected). Commit 6082e30 mends
the make rule, and `make views THREADS=8` from a clean checkout of it built
every view listed above. Commits after the release change only that rule,
documents, run records and mutant proofs, none of which a stage of the flow
reads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog: `common` (wrappers), `slice`, `top`, `models` (SRAM and ICG models), `gen` (generators of the constant tables) |
| `tb/` | the slice and top testbenches, and the mutant proofs in `tb/mutants` |
| `model/` | the reference model and the Murphi models |
| `tests/` | the case generator, `cases/`, the flow check, the project's checks and the CI script |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow and its make fragment |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, model check, review table, integration notes |
| `runs/` | the runs table, run records and layout pictures |
