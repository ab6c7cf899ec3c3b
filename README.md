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

The picture is the routed top of release 1.6, run route-34 (commit
3af7466), 202.35 x 303.52 um, scaled down from the flow's `6_final.png` by
`make pictures`. Release 1.1's is `runs/rtmr_top_final_1_1.png`.

## Status

The head of main builds release 1.6: release 1.5's slice, revision 4 (`ID`
0x534C0004), and a top whose compensation arbiters join a pair only when
its lanes' errors lie within 2 x band + 3 words, and end a joined pair only
where a write of `EB_TARGET`, or a smaller band, takes the level difference
that its lanes had at the join, less their targets' difference, past that
distance. With nothing written, both lanes of a joined pair adjust every
ordered set alike. A write of one slice's `EB_TARGET` can also move its
partner, by half the step while the pair stays joined, or to within
band + 3 words of the pair's mean error once the lanes join again, inside
the specification's margin. The top is laid out again with release 1.5's
outline, pins, pin order and floorplan; the slice's sources are unchanged
and its routed DEF equals release 1.5's (run record *Release 1.6, runs
route-31 to route-34*).

- `rtmr_slice`: SIGNOFF PASS, 29 checks, setup +31.3 ps at SS, hold
  +13.6 ps at SS and +8.1 ps at FF.
- `rtmr_top`: SIGNOFF OPEN, 28 checks passed, `sdc` open on its two tool
  rows only; setup +22.3 ps at SS, hold +43.3 ps at SS and +9.4 ps at FF.
- Flat timing in all eight slices, both modes, SS and FF: clean.
- The project's checks: all pass. The slice's clocks spread 23.0 ps
  (`rx_clk`) and 24.0 ps (`tx_clk`) at SS and 20.2 and 22.2 ps at FF,
  against 30 ps.
- Probe eco-2, a scratch metal-only patch held to M1 to M3, passes.

Open, each in `signoff/pending` with its figure and cause:

- `rtmr_top:sdc:input_delay/*` and `output_delay/*`: 'tool:' rows. The
  command counts the PHY budgets, and the receive chains' scan ports, from
  the slices' clock pins and from the top's own flops, since it sees no
  register inside a hardened slice. Flat timing (`make check-flat`), which
  counts from the slice registers, stands in and passes. Tried again with
  signoff 1.6d on route-34: they fail as before.

Weaknesses under which no check fails, so they have no pending row:

- Both slices of a joined pair given a new target by two single writes
  part at a decision between the writes and adjust alone until they join
  again, as the interface states; a broadcast changes both targets at
  once.
- Each arbiter's copy of its slices' targets must change in the cycle in
  which their `comp_err` shows a write at its input register. A scratch
  simulation of the `registers` run compared the copies with the slices'
  targets (no mismatch in 65 changes); no kept test covers that cycle.
- The top's worst setup, +22.3 ps at SS (release 1.5: +52.6), is arbiter
  control (`u_comp_arb_3.window[1]` to `timer[0]`), whose launching flop
  gets `tx_clk` 68 ps after the capturing one.
- The top's mutant 4 (a join window's owner answered every cycle) survives.
  By reasoning no input at the top's ports reaches it, since a slice
  requests at most once a codeword and a window lasts at most 15 cycles;
  no tool proved it. Mutant 1 of the top (`deleted_next` bit 2 in the
  slice's realign unit) needs a decision of more than 4 symbols, which no
  arbiter sends, and mutant 100 lies inside the slice. Nine branches of
  the arbiter are not reached by the bench, as in release 1.5.
- The transmit side's asynchronous receive reset synchronizer in `eb_ctrl`
  still asserts the transmit side's view of the receive reset one edge
  early, but its release no longer shows, since the receive side's own
  reset, synchronized to `tx_clk`, always releases later. Mutant 22 of the
  slice (its first stage never reset) survives there.
- The slice's and the top's scan budgets are both 2.0 ns, as the
  specification gives them, so the slice's leaves the top nothing for the
  route from the south edge; flat timing in shift has over 7 ns of slack
  at the scan ports.
- A receive side that powers up with a log request high and never gets a
  clock is caught on release 1.3 only from random power-up states, which
  the bench check does not draw; `gatesim`'s random starts would.
- Both benches hold twelve runs, the most that `signoff` takes, so each
  release's cases are parts of existing runs. The top's runs take 49 s
  together, above the 40 s under which `signoff` notes no slowdown of
  `gatesim` and `mutants`.
- The top bench takes a pair as joined from its first ordered set that
  both lanes adjust alike by fewer than 4 symbols, so sets adjusted by 4
  before that are not compared, and the sets decided around each write
  are not compared. The target write part's rest check cannot tell
  release 1.4's trials that did not restart from release 1.5. The part
  with nothing written fails release 1.5 quickly only in one band of
  codeword and clock phases, which a change of the slice's timing could
  move; elsewhere release 1.5 parts after about 26,000 cycles.
- On the slice's receive clock the four-level branches that the correction
  buffer's detour feeds from the root are the earliest at SS and the
  latest at FF, inside the bound at both.
- Only one of the 22 port spares (`reg_req_wdata[11]`) has been taken by a
  metal-only patch on this layout; the spare gates' and flip-flops' open
  outputs have no M2 obstruction, since their tie nets cross the cells on
  M2.
- In the hand-off shift SDC of the slice, the reference registers of the
  budgets differ from sign-off's (by the clock arrivals, at most about 4 ps),
  because OpenSTA passes no clock edge through a clock gate whose test
  enable is 1.
- The timing ECO's fallback, which routes every net again where the router
  stops on a pin without an access point and then runs the routing stage's
  repair rounds, has not run in a whole flow since it gained those rounds:
  no run after route-21 needed it. The route repair stage has no such
  fallback (route-28 stopped there on `DRT-1231`).
- The spare route stage (`flow/spare_route.tcl`) and the check of the spare
  nets' layers (`tests/checks/spare_layers.tcl`) each select the spare nets
  with their own copy of nearly the same loop; the check's also takes the
  spare tie nets by name.

## Targets and results

Figures are from run route-34, release 1.6's release run (run record
*Release 1.6, runs route-31 to route-34*): `make signoff THREADS=8` in a
clean clone of commit 3af7466 with an empty build folder and HOME. The
slice's verdict is that run's (29 checks); its top failed `record` only
(the cells, area and setup slack that the new arbiters move). The top's
verdict and the function figures are those of a second sign-off run of
each level on the same databases at commit 44fcc87, which adds testbench
parts and the reference model's change, with `--record`, which wrote
`signoff.csv` (the slice again SIGNOFF PASS, 28 checks with `record` not
applicable while recording). Timing is from
`signoff` with extracted parasitics, 5% OCV and 10% on the typical-only
register files. IR and power figures rest on the register files' estimated
power and are estimates.

| Target | Specification | Slice | Top |
|---|---|---|---|
| `signoff` verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF OPEN, 28 passed, `sdc` open (tool rows) |
| Setup at SS, 0.63 V, 100 C, 30 ps uncertainty | at least +20 ps in the slice | +31.3 ps | +22.3 ps |
| Hold at SS and FF, 8 ps uncertainty | at least +5 ps in the slice | +13.6 ps (SS), +8.1 ps (FF) | +43.3 ps (SS), +9.4 ps (FF) |
| Flat timing, both netlists with SPEF per slice (`make check-flat`) | clean in both modes | func: setup +22 ps and hold +35 ps at SS, setup +260 ps and hold +8 ps at FF; shift: setup +157 ps and hold +35 ps at SS, setup +506 ps and hold +8 ps at FF | |
| Scan ports in shift | 2.0 ns each way | held in the slice's constraints and sign-off | held at the top |
| Throughput | 40 Gb/s a slice, 320 Gb/s the chip | 40.0 (bench) | 320.0 (bench) |
| Data latency | at most 60 cycles | 48.9 (bench) | 46.7 (bench) |
| Compensation decision | both slices of a pair within 5 transmit cycles | | 3 cycles (`make check-comp-latency`) |
| Utilization | 54% in the partition | 57.1% routed | |
| Outline | slice at most 6,430 um2; die at most 63,100 um2, aspect 1.49 to 1.51 | 6,336 um2 | 61,417 um2, aspect 1.500 |
| Channels | plain channels at most 12 um | | 6.02 um (`make check-channels`) |
| Static IR drop (estimate) | 0.8% slice, 1.7% top, each rail | 0.58% VDD, 0.55% VSS | 0.89% VDD, 1.25% VSS |
| Power at TT, workload activity (estimate) | | 13.54 mW | 112.0 mW |
| SLVT share | at most 28% | 0.5% in the slice, 0.5% over both levels (`make check-slvt`) | 0.6% |
| Clock skew in the slice (`make check-clock-skew`) | 30 ps | `rx_clk` 23.0 ps, `tx_clk` 24.0 ps at SS; 20.2 and 22.2 ps at FF | |
| DRC, LVS | no error class beyond a stock block's | 0, pass | 0, pass |
| Cells | about 24,000 a slice, 13,000 at the top | 21,056 | 9,609 |
| Spare cells, ties included (`make spare-cost`) | about 1% of each level's logic cells | 272 (22 on unread inputs): 1.29% of cells, 1.21% of area, 0.23% of leakage at TT; and the 32 cells of the `ID` tie block | 110: 1.14% of cells, 1.21% of area, 0.25% of leakage at TT |
| Hold buffers | | 179 | 807 |
| Scan chains (`make check-scan`) | every chain shifts | receive 1,082, transmit 1,842 | receive 1,082 in each slice; transmit 3,891, 4,066, 3,984, 3,852 |
| Probe eco-2: metal-only patch, `frozen` with V3 to M5 held | passes | passes, no routing violation | |
| Probe views-1: arcs without the driving cells | within 0.1 ps | 0.00 ps | hold +9.4 ps at FF with either set |
| Coverage, mutants | | 96.1% lines, 93.6% branches; 27 of 30, 19 of 20 | 98.2%, 98.5%; 28 of 30, 19 of 20 |

`make ci` runs its steps in three streams side by side: the function
checks of the slice (with the reference model's self-test) and of the top,
and the slice's flow through global placement with the early checks. It
passed 8 of 8 steps, `lock` included, on a fresh clone of commit bd2d6ce
beside the locked limits with an empty HOME in 10 min 28 s (`.ci/run`,
`real 10m28.402s`).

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
| `make probe-eco-2` | probe eco-2: a scratch patch that flips `ID` bit 1 and takes `reg_req_wdata[11]` into a spare flip-flop, judged by `frozen` with V3 to M5 held |
| `make probe-view-driver` | probe views-1: the slice's views written without any driving cell, compared arc by arc with the flow's, and the top's `slack` check with them; it fails when an arc moves by more than 0.1 ps or a slack item that it lists fails |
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
| SDC of each mode and corner | `slice-views`, `top-views` | `build/LEVEL/views/LEVEL_MODE_CORNER.sdc`, MODE `func` or `shift` and CORNER `slow` or `fast`, each written in a session with that corner's views alone and used at that corner |

The integration notes (*garua-rtmr Integration Notes* in `doc/`) give the
clocks, resets, scan chains, power grid, IR share, slice budgets, pin order,
slice placements, spare cells, what releases 1.4 to 1.6 change for an
integrator, and the procedure of a metal-only change on the slice's layout.

## Release

Release 1.6 is the head of main. Its release run is route-34: in a clean
clone of commit 3af7466 beside the locked limits, with an empty build
folder and HOME, `make signoff THREADS=8` (94 min, 20:28 to 22:02), which
laid out both levels and ran every step below. Its slice DEF equals
release 1.5's (route-30) and its top DEF route-33's byte for byte. The
later commits change the testbench (two parts of `pair_skew`), the
reference model, the documents, the pending list's wording and
`signoff.csv`; none of them is read by a layout stage. Both levels'
sign-off ran again at commit 44fcc87 on route-34's databases with
`--record`. Release 1.6 is not signed off as a whole: the top's verdict is
OPEN on its tool rows. No script or patch of an earlier ECO or metal-only
change is left that release 1.6 does not use; revision 2's metal-only ECO
runs at commit 2984e28 (below).

| Step of the release run | Result |
|---|---|
| `rtmr_slice` to GDS and views | passed |
| `rtmr_slice` sign-off | SIGNOFF PASS, 29 checks |
| `rtmr_top` to GDS | passed |
| `rtmr_top` sign-off | SIGNOFF FAIL, 28 passed, `record` failed on the figures that the new arbiters move (`synth_cells` 7,438, recorded as 5,759; cell area, setup slack, timed endpoints, wire length), `sdc` open on the tool rows; run again at commit 44fcc87 with `--record` on the same databases: SIGNOFF OPEN, 28 passed, `sdc` open on the tool rows |
| hand-off views | passed |
| project checks | passed, clock skew included |
| patch script on bad patches | passed: each of three bad patches stops with `ECO FAIL` |
| probe eco-2 | passed: no routing violation, `frozen` 11 of 11 items |
| probe views-1 | passed: largest arc move 0.00 ps; the top's hold at FF +9.4 ps with the probe's views |

After the release run, `make check-faults THREADS=4` in the same clone at
commit 44fcc87 (5 min 28 s): each of the nine project checks failed on its
bad input with its own line, as it must.

Earlier releases build from their own commits, each with `git checkout
COMMIT` in a clean clone and then `make signoff THREADS=8`; each run record
gives its figures.

| Release | Commit | Release run | What it is |
|---|---|---|---|
| 1.0 | 8b99101 | route-11 (figures of route-10) | the first full layout of both levels (run record *Timing ECO stage and the clean-checkout runs*) |
| 1.1 | 551c11d | route-16 | spare cells at both levels and port budgets from sign-off's registers; slice SIGNOFF PASS, top OPEN on the tool rows, clock skew 46.9 and 45.2 ps (run record *Release 1.1, runs route-14 to route-16*) |
| 1.2 | 2984e28 | route-18 | slice revision 2 (`EVENTS.run_lost`, `ID` 0x534C0002) as a metal-only ECO on release 1.1's layout; `make signoff` there builds release 1.1 and the revision (run record *Release 1.2, slice revision 2 by metal-only ECO, runs rev2-1 to rev2-6*) |
| 1.3 | 259c781 | route-25 | slice revision 3 (`ID` 0x534C0003), a respin with a tie block for `ID`, port spares and views without drivers; slice SIGNOFF PASS, top OPEN on the tool rows, clock skew 30.0 ps (run record *Release 1.3, runs route-19 to route-25*) |
| 1.4 | 2cdf701 | route-27 | slice revision 4 (`ID` 0x534C0004): idle codewords through the buffer, narrower compensation ranges and a join condition, the receive reset's end seen late; slice SIGNOFF PASS, top OPEN on the tool rows, clock skew 43.3 ps, probe eco-2 failed (run record *Release 1.4, runs route-26 and route-27*) |
| 1.5 | c1bfab3 | route-30 (at 91cb56d; c1bfab3 gives the same DEFs) | the slice's receive clock tree rebalanced and its port spares' outputs kept free, and a top that ends a joined pair at any OS request whose sampled errors differ by more than 2 x band + 6 words; slice SIGNOFF PASS, top OPEN on the tool rows, clock skew 23.0 ps (run record *Release 1.5, runs route-28 to route-30*) |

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
