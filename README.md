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

The picture is the routed top of release 1.3, run route-23 (commit
e79e29e), 202.35 x 303.52 um, scaled down from the flow's `6_final.png` by
`make pictures`. Release 1.1's is `runs/rtmr_top_final_1_1.png`.

## Status

The head of main builds release 1.3: slice revision 3, a respin in every
layer with revision 2's registers and `ID` 0x534C0003, whose bits 15:0 come
from a tie block that a metal-only change can rewrite. The 22 unread data
inputs end at port spares, the spares' nets are routed on M1 to M3, the
clock trees were changed at the causes of release 1.1's skew, and the timing
views carry the slice's own arcs. Both levels were laid out again; the
slice keeps release 1.1's outline, pins and pin order, and the top its
floorplan (run record *Release 1.3, runs route-19 to route-25*).

- `rtmr_slice`: SIGNOFF PASS, 29 checks, setup +23.3 ps at SS, hold +16.0 ps
  at SS and +7.9 ps at FF.
- `rtmr_top`: SIGNOFF OPEN, 29 checks passed, `sdc` open on its two tool
  rows only; setup +113.8 ps at SS, hold +49.5 ps at SS and +10.6 ps at FF.
- Flat timing in all eight slices, both modes, SS and FF: clean.
- The project's checks: all pass but `make check-clock-skew`, whose
  receive clock skew at SS is 30.0 ps against 30 ps (over by 0.008 ps).

Open, each in `signoff/pending` with its figure and cause:

- `rtmr_top:sdc:input_delay/*` and `output_delay/*`: 'tool:' rows. The
  command counts the PHY budgets from the slices' clock pins and from the
  top's own flops, since it sees no register inside a hardened slice. Flat
  timing (`make check-flat`), which counts from the slice registers, stands
  in and passes. Tried again with signoff 1.6d on route-23 and route-25:
  they fail as before.
- `clock_skew`: `rx_clk` spreads 30.0 ps at SS in the slice (release 1.1:
  46.9 ps), between the receive tree's west branches, whose earliest flops
  sit on a far-sink copy beside the correction buffer, and the elastic
  buffer's marks east of the odd bank. `tx_clk` is at 23.2 ps (release 1.1:
  45.2 ps); at FF both are under 25 ps, and every register file clock lies
  inside its window. A trial that gave far-sink copies the smallest clock
  buffer reached 29.3 ps but took the slice's setup to +11.6 ps, under the
  +20 ps target, and was not taken.

The weakness of release 1.1's views, a driving cell counted into each data
input's arcs, is gone: probe views-1 reads every arc of the new views
within 0.00 ps of views written without any driver.

Weaknesses under which no check fails, so they have no pending row:

- The timing ECO's fallback, which routes every net again where the router
  stops on a pin without an access point and then runs the routing stage's
  repair rounds, has not run in a whole flow since it gained those rounds:
  no run after route-21 needed it.
- The spare route stage (`flow/spare_route.tcl`) and the check of the spare
  nets' layers (`tests/checks/spare_layers.tcl`) each select the spare nets
  with their own copy of nearly the same loop; the check's also takes the
  spare tie nets by name.

## Targets and results

Figures are from run route-23, `make signoff THREADS=8` at commit e79e29e
(run record *Release 1.3, runs route-19 to route-25*); route-25, the
release run at commit 259c781, rebuilt both levels' routed DEFs byte for
byte and gave the same figures. The verdicts are route-25's: route-23's
sign-off runs failed `record` only, before `signoff.csv` was recorded from
its databases. Timing is from `signoff` with extracted
parasitics, 5% OCV and 10% on the typical-only register files. IR and power
figures rest on the register files' estimated power and are estimates.

| Target | Specification | Slice | Top |
|---|---|---|---|
| `signoff` verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF OPEN, 29 passed, `sdc` open (tool rows) |
| Setup at SS, 0.63 V, 100 C, 30 ps uncertainty | at least +20 ps in the slice | +23.3 ps | +113.8 ps |
| Hold at SS and FF, 8 ps uncertainty | at least +5 ps in the slice | +16.0 ps (SS), +7.9 ps (FF) | +49.5 ps (SS), +10.6 ps (FF) |
| Flat timing, both netlists with SPEF per slice (`make check-flat`) | clean in both modes | func: setup +30 ps and hold +36 ps at SS, setup +309 ps and hold +8 ps at FF; shift: setup +139 ps and hold +36 ps at SS, setup +464 ps and hold +8 ps at FF | |
| Throughput | 40 Gb/s a slice, 320 Gb/s the chip | 40.0 (bench) | 320.0 (bench) |
| Data latency | at most 60 cycles | 48.9 (bench) | 46.7 (bench) |
| Compensation decision | both slices of a pair within 5 transmit cycles | | 3 cycles (`make check-comp-latency`) |
| Utilization | 54% in the partition | 57.2% routed | |
| Outline | slice at most 6,430 um2; die at most 63,100 um2, aspect 1.49 to 1.51 | 6,336 um2 | 61,417 um2, aspect 1.500 |
| Channels | plain channels at most 12 um | | 6.02 um (`make check-channels`) |
| Static IR drop (estimate) | 0.8% slice, 1.7% top, each rail | 0.56% VDD, 0.59% VSS | 0.73% VDD, 1.25% VSS |
| Power at TT, workload activity (estimate) | | 13.59 mW | 111.9 mW |
| SLVT share | at most 28% | 0.3% over both levels, 0.7% at the top (`make check-slvt`) | |
| Clock skew in the slice (`make check-clock-skew`) | 30 ps | `rx_clk` 30.0 ps, `tx_clk` 23.2 ps at SS; 17.9 and 24.6 ps at FF (open) | |
| DRC, LVS | no error class beyond a stock block's | 0, pass | 0, pass |
| Cells | about 24,000 a slice, 13,000 at the top | 21,325 | 7,595 |
| Spare cells, ties included (`make spare-cost`) | about 1% of each level's logic cells | 272 (22 on unread inputs): 1.28% of cells, 1.20% of area, 0.23% of leakage at TT; and the 32 cells of the `ID` tie block | 110: 1.45% of cells, 1.55% of area, 0.33% of leakage at TT |
| Hold buffers | | 212 | 820 |
| Scan chains (`make check-scan`) | every chain shifts | receive 1,083, transmit 1,840 | receive 1,083 in each slice; transmit 3,905, 3,995, 3,899, 3,803 |
| Probe eco-2: metal-only patch, `frozen` with V3 to M5 held | passes | 11 of 11: 0 cells added, removed, resized or moved; 3 nets rerouted, on M1 to M3 | |
| Probe views-1: arcs without the driving cells | within 0.1 ps | 0.00 ps, 78 setup and 76 hold arcs at each corner | hold +10.6 ps at FF with either set |
| Coverage, mutants | | 96.1% lines, 93.6% branches; 28 of 30 | 98.5%, 98.7%; 28 of 30 |

`make ci` runs its steps in three streams side by side: the function
checks of the slice (with the reference model's self-test) and of the top,
and the slice's flow through global placement with the early checks. It
passed 8 of 8 steps on a fresh clone of commit 259c781 with an empty HOME
in 10 min 4 s (`.ci/run`, `real 10m3.940s`), beside a layout run at 8
threads. That clone had no copy of the locked limits beside it, so `lock`
was not applicable there; CI's clone has one.

## Use

The sign-off is the machine's installed `signoff` command, which the project
needs. The project also needs Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, SymbiYosys and Python 3, ImageMagick's
`convert` for `make pictures`, and `rumur` from Debian for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function, bench, mutants and coverage at both levels, the slice through global placement with its constraint, macro and supply checks, early sign-off at both levels, and the floorplan and scan targets |
| `make slice-gds`, `make top-gds` | each level to GDS (`THREADS`, default 4), the last stages before fill being the timing ECO on the routed database (`slice-eco`, `top-eco`) and the spare nets' route on M1 to M3 (`slice-spare-route`, `top-spare-route`); each stage is remade only when the content of its inputs changes |
| `make views` | the hand-off views of both levels (below) |
| `make signoff` | both levels to GDS, the sign-off command at both levels, the views, the project's checks, the patch script on bad patches, and probes eco-2 and views-1 |
| `make check-all` | the project's own checks: scan shift, four-state reset, flat timing, SLVT, channels, compensation latency, clock skew, spare cells and the spare nets' layers |
| `make check-faults` | each of those checks on a bad input, which must fail with the line that the fault causes |
| `make pin-order`, `make slice-budgets`, `make spare-table`, `make feed-points` | the generated tables of the integration notes, and the IR feed points of both sign-off configurations |
| `make spare-cost`, `make pictures` | what the spares cost, and the layout pictures in `runs/` |
| `make slice-metal-eco PATCH=...`, `make slice-metal-eco-gds PATCH=...` | a metal-only change on the routed slice from a patch file, under `build/eco/NAME` (integration notes, section Metal-only changes) |
| `make eco-patch-faults` | the patch script on three bad patches, each of which must fail |
| `make probe-eco-2` | probe eco-2: a scratch patch that flips `ID` bit 2 and takes `reg_req_wdata[11]` into a spare flip-flop, judged by `frozen` with V3 to M5 held |
| `make probe-view-driver` | probe views-1: the slice's views written without any driving cell, compared arc by arc with the flow's, and the top's `slack` check with them |
| `make probe-clock-tree` | the slice's clock trees: buffers, gates, each flop's level and the latest flops, at SS and FF |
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
| Liberty, slow, fast, typical | `slice-abstract`, `top-abstract` | `build/LEVEL/views/LEVEL_slow.lib`, `_fast.lib`, `_typical.lib`, each written in a session of its own, with its clock insertion in `LEVEL_CORNER.latency.tcl` |
| SPEF | `slice-gds`, `top-gds` | `build/LEVEL/6_final.spef` |
| SDC of each mode | `slice-views`, `top-views` | `build/LEVEL/views/LEVEL_func.sdc`, `LEVEL_shift.sdc` |

The integration notes (*garua-rtmr Integration Notes* in `doc/`) give the
clocks, resets, scan chains, power grid, IR share, slice budgets, pin order,
slice placements, spare cells, what release 1.3 changes for an integrator,
and the procedure of a metal-only change on its layout.

## Release

Release 1.3 is the head of main. Its release run was `make signoff
THREADS=8` from a clean checkout of commit 259c781 with an empty HOME, run
route-25 (2 h 6 min, 20:55 to 23:01, run record *Release 1.3, runs route-19 to route-25*,
section Route-25, the release run). It is not signed off as a whole,
because the top's verdict is OPEN on its tool rows and the clock skew
check misses by 0.008 ps. The commits after 259c781 add documents and run
records only.

| Step of the release run | Result |
|---|---|
| `rtmr_slice` to GDS and views | passed |
| `rtmr_slice` sign-off | SIGNOFF PASS, 29 checks, `lock` and `record` included |
| `rtmr_top` to GDS | passed |
| `rtmr_top` sign-off | SIGNOFF OPEN, 29 passed with `lock`, `levels` and `record`, `sdc` open on the tool rows (the make target counts it as a failed step) |
| hand-off views | passed |
| project checks | all pass but `check-clock-skew` (`rx_clk` 30.0 ps at SS) |
| patch script on bad patches | passed: each of three bad patches stops with `ECO FAIL` |
| probe eco-2 | passed: `frozen` 11 of 11, 0 cells added, removed, resized or moved, 3 nets rerouted |
| probe views-1 | passed: largest arc move 0.00 ps; the top's hold at FF +10.6 ps with the probe's views |

Earlier releases build from their own commits, each with `git checkout
COMMIT` in a clean clone and then `make signoff THREADS=8`; each run record
gives its figures.

| Release | Commit | Release run | What it is |
|---|---|---|---|
| 1.0 | 8b99101 | route-11 (figures of route-10) | the first full layout of both levels (run record *Timing ECO stage and the clean-checkout runs*) |
| 1.1 | 551c11d | route-16 | spare cells at both levels and port budgets from sign-off's registers; slice SIGNOFF PASS, top OPEN on the tool rows, clock skew 46.9 and 45.2 ps (run record *Release 1.1, runs route-14 to route-16*) |
| 1.2 | 2984e28 | route-18 | slice revision 2 (`EVENTS.run_lost`, `ID` 0x534C0002) as a metal-only ECO on release 1.1's layout; `make signoff` there builds release 1.1 and the revision (run record *Release 1.2, slice revision 2 by metal-only ECO, runs rev2-1 to rev2-6*) |

At commit 551c11d, `make slice-gds THREADS=4` rebuilt release 1.1's slice
on this session's machine with the same clock skew as route-16 (46.9 ps
receive at SS), for the comparison in release 1.3's run record.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog: `common` (wrappers, the `ID` tie block), `slice`, `top`, `models` (SRAM, ICG and tie cell models), `gen` (generators of the constant tables) |
| `tb/` | the slice and top testbenches, and the mutant proofs in `tb/mutants` |
| `model/` | the reference model and the Murphi models |
| `tests/` | the case generator, `cases/`, the flow check, the project's checks, the probes, the ECO script's bad patches and the CI script |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow and its make fragment |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `eco/` | the metal-only ECO scripts; `designs/` holds each level's design description |
| `doc/` | specification, interface, model check, review table, integration notes |
| `runs/` | the runs table, run records, layout pictures and the sign-off record `signoff.csv` |
