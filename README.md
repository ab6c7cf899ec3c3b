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

The picture is the routed top of run route-15 (commit cf59007), 202.35 x
303.52 um, scaled down from the flow's `6_final.png` by `make pictures`;
route-16, the release run, gave the same picture pixel for pixel. Both
levels are routed to GDS. The slice is signed off. The top is not: its only
open items are the port budget items of `signoff`'s `sdc` check, listed below
and in `signoff/pending` as tool rows.

Release 1.2 carries revision 2 of the slice, which adds the sticky event
`EVENTS.run_lost` and reads `ID` as 0x534C0002. It is a metal-only ECO on
release 1.1's routed slice, made on its spare cells, with release 1.1 kept as
the base that `make` still builds. Its release run, route-18 of commit
2984e28, signs off the revised slice and leaves the top open on the same two
tool rows as release 1.1 (Release below).

## Targets and results

Figures are from run route-16, release 1.1's release run: `make signoff
THREADS=8` from a clean checkout of commit 551c11d with an empty HOME
(run record *Release 1.1, runs route-14 to route-16*, and Release below).
Route-18, release 1.2's release run, rebuilt both levels' routed DEFs byte
for byte and gave the same verdicts and figures. Timing
is from `signoff` with extracted parasitics, 5% OCV and 10% on the
typical-only register files. IR and power figures rest on the register
files' estimated power and are estimates.

| Target | Specification | Slice | Top |
|---|---|---|---|
| `signoff` verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF OPEN, 29 passed, `sdc` open (tool rows) |
| Setup at SS, 0.63 V, 100 C, 30 ps uncertainty | met | +30.0 ps | +79.8 ps |
| Hold at SS and FF, 8 ps uncertainty | met | +15.7 ps (SS), +7.5 ps (FF) | +53.1 ps (SS), +13.7 ps (FF) |
| Flat timing, both netlists with SPEF per slice (`make check-flat`) | clean in both modes | func: setup +30 ps and hold +33 ps at SS, setup +283 ps and hold +8 ps at FF; shift: setup +117 ps and hold +33 ps at SS, setup +465 ps and hold +8 ps at FF | |
| Throughput | 40 Gb/s a slice, 320 Gb/s the chip | 40.0 (bench) | 320.0 (bench) |
| Data latency | at most 60 cycles | 48.9 (bench) | 46.7 (bench) |
| Compensation decision | both slices of a pair within 5 transmit cycles | | 3 cycles (`make check-comp-latency`); flat timing shows every pair's `comp_*` paths |
| Utilization | 54% in the partition | 55.6% routed | |
| Outline | slice at most 6,430 um2; die at most 63,100 um2, aspect 1.49 to 1.51 | 6,336 um2 | 61,417 um2, aspect 1.500 |
| Channels | plain channels at most 12 um | | 6.02 um (`make check-channels`) |
| Static IR drop (estimate) | 0.8% slice, 1.7% top, each rail | 0.66% VDD, 0.70% VSS | 0.75% VDD, 1.24% VSS |
| Power at TT, workload activity (estimate) | | 13.44 mW | 110.8 mW |
| SLVT share | at most 28% | 0.6% over both levels, 0.6% at the top (`make check-slvt`) | |
| Clock skew in the slice | 30 ps (specification, section Clock trees) | 46.9 ps rx, 45.2 ps tx at SS (open) | |
| DRC, LVS | no error class beyond a stock block's | 0, pass | 0, pass |
| Cells | about 24,000 a slice, 13,000 at the top | 20,974 (20,724 without spares) | 7,609 (7,499 without spares); 156,430 logic cells with the eight slices |
| Spare cells, ties included (`make spare-cost`) | about 1% of each level's logic cells | 250: 1.2% of cells and of area, 0.2% of leakage at TT | 110: 1.5% of cells and of area, 0.3% of leakage at TT |
| Hold buffers | | 342 | 798 |
| Coverage, mutants | | 96.1% lines, 93.4% branches; 28 of 30 | 98.5%, 98.7%; 28 of 30 |

### Release 1.2, slice revision 2

Figures of run route-18, release 1.2's release run: `make signoff THREADS=8`
from a clean checkout of commit 2984e28 with an empty HOME, whose revision
steps rebuilt the metal-only ECO on route-16's routed slice with the same
routed DEF as run rev2-6 (run record *Release 1.2, slice revision 2 by
metal-only ECO, runs rev2-1 to rev2-6*, section Release run route-18).
Timing, power and IR are from `signoff` as above; the project's checks
(`make r2-checks`) ran in route-18 on the revision's databases.

| Target | Specification | Slice, revision 2 | Top with it |
|---|---|---|---|
| `signoff` verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks, with `frozen`, `equiv`, `rtl`, `bench`, `gatesim`, `mutants`, `lock` and `record` | SIGNOFF OPEN, 30 passed with `levels`, `sdc` open on the tool rows as in release 1.1; `frozen` 26 of 26 on the relinked database |
| Metal only (`frozen` against route-16) | no cell added, removed, resized or moved; masks from V3 up kept | 0 added, removed, resized, moved; 37 nets rerouted; V3 to M5 kept but for the `reg_req_wdata[6]` pin's via stack and 8.7 um of M4, and three tie nets' M4 jogs removed (`frozen.except`) | every keep and every layer |
| Setup at SS | at least +20 ps | +29.6 ps | |
| Hold at SS and FF | at least +5 ps | +16.0 ps (SS), +7.5 ps (FF) | |
| New paths (the ECO's report) | met with the slice's budgets | setup +99.3 ps at SS; hold +24.9 ps at SS and +7.6 ps at FF; `reg_req_wdata[6]` hold +19.7 ps at FF | |
| Flat timing, the revision's netlist and SPEF in all eight slices (`make r2-checks`) | clean in both modes | func: setup +30 ps and hold +33 ps at SS, setup +282 ps and hold +8 ps at FF; shift: setup +117 ps and hold +33 ps at SS, setup +465 ps and hold +8 ps at FF | |
| Clock skew in the slice (`make r2-checks`) | 30 ps | 46.9 ps rx, 45.2 ps tx at SS, as release 1.1 (open, `clock_skew` row) | |
| Spares used | | 13 of 250: 4 AO22, 3 NOR2, 1 AOI21, 1 OAI21, 1 BUFx2, 3 SDFHx1 on `tx_clk` | none |
| Scan chains (`make r2-checks`, shift simulation) | every chain shifts | receive 1,083, transmit 1,840 flip-flops (release 1.1: 1,837) | receive 1,083 each; transmit 3,906, 3,995, 3,897, 3,804 (release 1.1: 6 fewer each) |
| Power at TT (estimate) | | 13.44 mW | |
| Coverage, mutants | | 96.1% lines, 93.4% branches; 28 of 30 | 98.5%, 98.7%; 28 of 30 |

## Status

Release 1.1 (below) adds spare cells at both levels (specification, section
Spare cells), counts the flow's port budgets from the register that sign-off
takes at each corner, and drops the top's 35 ps hold margin at global route
(run record *Hold budgets and spare cells, integration run route-13*). Against release 1.0 the slice's
sign-off hold rose from +0.6 to +15.7 ps at SS and from +6.3 to +7.5 ps at FF,
and the top's hold buffers fell from 2,254 to 798 (cells besides spares from
8,939 to 7,499), with flat hold at +8 ps at FF in both modes. Closed in this
round, each with a run record in `runs/`:

- The slice's routing markers at the odd bank's pinless edge: the global
  router gets no M4 or M5 capacity over each register file's pinless edge
  strip (run record *Release 1.1, runs route-14 to route-16*).
- A stop of the ECO stage on a pin without an access point beside its patch:
  the ECO routes the nets of the cells beside the patch again
  (run record *Release 1.1, runs route-14 to route-16*).
- Flat hold on `comp_err` into the arbiters (-0.8 ps at FF in trial route-13):
  the top's flow times the slice views' arcs 5% early.

Revision 2 (release 1.2) is closed at the slice: SIGNOFF PASS with the
`frozen` check against release 1.1's routed slice, in release run route-18.
Its top carries the same open tool rows as release 1.1's.

Open, each in `signoff/pending` with its figure and cause:

- `rtmr_top:sdc:input_delay/*` and `output_delay/*`, and the same rows of
  `rtmr_top_r2`: 'tool:' rows. The command counts the PHY budgets from the
  slices' clock pins, since it sees no register inside a hardened slice.
  Flat timing stands in. Both were tried again with signoff 1.6d on
  route-13, route-15, route-16, rev2-5 and route-18, and fail as
  before.
- `clock_skew`: the slice's own skew bound of 30 ps, missed (46.9 ps rx and
  45.2 ps tx at SS in route-16). The transmit skew comes from three
  far-sink copies of gated correction log clocks, whose 19 flops arrive last;
  the other transmit flops are within 22.7 ps. The receive skew is the main
  tree's own spread (run record *Release 1.1, runs route-14 to route-16*, section Clock skew in the slice).

A weakness under which no check fails, so it has no pending row: the
slice's timing views count a `BUFx2` driver into each data input's setup and
hold arc, from the budget SDC. Probe views-1 (`make probe-view-driver`)
reads each input's hold up to 17.5 ps better at FF in the views than without
that driver. With views written without it the top's hold at FF is +13.4 ps
in place of +13.7 ps, for both releases, and flat timing, which uses no
view, is clean. The views are left as they are, since release 1.2 keeps
release 1.1's (run record *Release 1.2, slice revision 2 by metal-only ECO,
runs rev2-1 to rev2-6*, section Probe views-1).

`make ci` runs its steps in five streams side by side: the function checks
of both levels for release 1.1 and for revision 2 (with the patched model's
self-test), and the slice's flow through global placement. It passed 11 of
11 steps on a fresh clone of commit e913f01 with an empty HOME in 8 min 11 s
(`.ci/run`, `real 8m10.712s`), alone on the 15-core machine. Release 1.1's
three streams took 9 min 22 s alone on commit 551c11d.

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
| `make check-faults` | each of those checks on a bad input, which must fail with the line that the fault causes |
| `make pin-order`, `make slice-budgets`, `make spare-table`, `make feed-points` | the generated tables of the integration notes, and the IR feed points of both sign-off configurations |
| `make model` | the Murphi models of the pair protocol (outside CI) |
| `make r2-sources`, `make r2-synth` | slice revision 2's patched copy of the sources under `build/r2/src`, and its synthesis by the base's script |
| `make r2-slice`, `make r2-slice-views`, `make r2-top` | revision 2's metal-only ECO on release 1.1's routed slice, its views, and the top's stream with the revision's slice, all under `build/r2` |
| `make r2-checks` | the project's checks on the revision's databases |
| `make eco-patch-faults`, `make r2-spares-fault` | the ECO's patch script on three bad patches, and the spare check against release 1.1's slice with the revision's patch, each of which must fail |
| `make spare-table-r2`, `make r2-pictures` | the revision's spare table with the spares in use, and the picture of the patched region |
| `make probe-view-driver` | probe views-1: the slice's views written without the data inputs' driving cell, compared with the flow's, and the top's `slack` check on them, for both releases |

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

Release 1.2's slice views are under `build/r2/rtmr_slice/` with the same
names (`make r2-slice r2-slice-views`), and its top stream is
`build/r2/rtmr_top/6_final.gds` (`make r2-top`). The top's other views are
release 1.1's.

The integration notes (*garua-rtmr Integration Notes* in `doc/`) give the clocks, resets, scan
chains, power grid, IR share, slice budgets, pin order, slice placements and
spare cells.

## Release

Release 1.1 is commit 551c11d. Its release run was `make signoff THREADS=8`
from a clean checkout of that commit with an empty HOME, run route-16 (1 h
44 min, run record *Release 1.1, runs route-14 to route-16*). It is not signed off, because the top's
verdict is OPEN and the project's clock skew check fails. Run route-15, the
same command on commit cf59007, gave the same figures on another machine;
its databases were lost with that machine. Commit 551c11d adds only
documents, run records, the sign-off record and a make target to cf59007.

| Step of the release run | Result |
|---|---|
| `rtmr_slice` to GDS and views | passed |
| `rtmr_slice` sign-off | SIGNOFF PASS, 29 checks, `lock` and `record` included |
| `rtmr_top` to GDS | passed |
| `rtmr_top` sign-off | SIGNOFF OPEN, 29 passed, `sdc` open on the tool rows (the make target counts it as a failed step) |
| hand-off views | passed |
| project checks | all pass except `check-clock-skew` |

The open rows of `signoff/pending`:

| Row | Figure |
|---|---|
| `rtmr_top:sdc:input_delay/*` (tool) | the command reads the PHY input budgets as [0.166, 0.544] ns from the slices' clock pins; flat timing, which counts from the slice registers, passes |
| `rtmr_top:sdc:output_delay/*` (tool) | the command reads the PHY output budgets as [0.019, 0.397] ns from the top's own flops; flat timing passes |
| `clock_skew` | 46.9 ps (`rx_clk`) and 45.2 ps (`tx_clk`) at SS against 30 ps, and the even bank's read clock 2.4 ps behind the flops' mean at SS (4.3 ps at FF) |

Release 1.2 (slice revision 2) is commit 2984e28. Its release run was
`make signoff THREADS=8` from a clean checkout of that commit with an empty
HOME, run route-18 (3 h 8 min, run record *Release 1.2, slice revision 2 by
metal-only ECO, runs rev2-1 to rev2-6*, section Release run route-18). Its
release 1.1 steps repeated route-16: both levels' routed DEFs are
route-16's byte for byte, with the same verdicts and figures. Its revision
steps rebuilt rev2-6's routed DEF byte for byte. Like release 1.1, it is not
signed off as a whole, because the tops' verdicts are OPEN on the tool rows
and the clock skew check fails. The commits after 2984e28 add documents, run
records and a probe's script and make target.

| Step of route-18 | Result |
|---|---|
| release 1.1 slice and top to GDS, views | passed |
| release 1.1 slice sign-off | SIGNOFF PASS, 29 checks |
| release 1.1 top sign-off | SIGNOFF OPEN, 29 passed, `sdc` open on the tool rows |
| release 1.1 project checks | all pass but `check-clock-skew` |
| revision 2 ECO and views, top stream | passed |
| revision 2 slice sign-off | SIGNOFF PASS, 30 checks, with `frozen` (0 cells added, removed, resized or moved; 37 nets rerouted), `equiv`, `gatesim`, `mutants`, `lock` and `record` |
| revision 2 top sign-off | SIGNOFF OPEN, 30 passed with `frozen` and `levels`, `sdc` open on the tool rows |
| revision 2 project checks | all pass but `check-clock-skew` |
| patch script on bad patches | passed |

Route-17, the same command on commit 127f3e7 (2 h 53 min), found one fault
of that commit: `make signoff` never built the revision's synthesis, so the
revision's slice sign-off stopped in `size`, `equiv` and `gatesim`, and the
top's `levels` failed on it. Commit 2b6a610 makes `make r2-slice` build it.

Release 1.0 is commit 8b99101, run route-11, with the figures of
route-10 (run record *Timing ECO stage and the clean-checkout runs*).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog: `common` (wrappers), `slice`, `top`, `models` (SRAM and ICG models), `gen` (generators of the constant tables) |
| `tb/` | the slice and top testbenches, and the mutant proofs in `tb/mutants` |
| `model/` | the reference model and the Murphi models |
| `tests/` | the case generator, `cases/`, the flow check, the project's checks and the CI script |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow and its make fragment |
| `signoff/` | sign-off configurations (`rtmr_slice_r2` and `rtmr_top_r2` for revision 2), the locked limits and the pending list |
| `eco/` | revision 2's RTL, model and testbench patches, its gate-level patch, and the metal-only ECO scripts; `designs/` holds each level's design description |
| `doc/` | specification, interface, model check, review table, integration notes |
| `runs/` | the runs table, run records and layout pictures |
