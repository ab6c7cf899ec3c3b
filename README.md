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

The picture is the routed top of run route-8 (flow of commit 6121022),
202.35 x 303.52 um, scaled down from the flow's `6_final.png`. Both levels
are routed to GDS. Neither level is signed off: the open items are listed
below and in `signoff/pending`.

## Targets and results

Figures are from the route-7 slice and the route-8 top (flow of commit
6121022, the slice's flow unchanged since fd1c2fb) and the `signoff` runs on
those databases with the configurations of commit ff25b41
(`runs/signoff_route8.rst`), unless a row names another run. Timing is from
`signoff` with extracted parasitics, 5% OCV and 10% on the typical-only
register files. IR and power figures rest on the register files' estimated
power and are estimates.

| Target | Specification | Slice | Top |
|---|---|---|---|
| `signoff` verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF OPEN, 28 passed, `sdc` open (tool rows) |
| Setup at SS, 0.63 V, 100 C, 30 ps uncertainty | met | +11.6 ps | +102.2 ps |
| Hold at SS and FF, 8 ps uncertainty | met | +8.9 ps (SS), +5.7 ps (FF) | +47.9 ps (SS), +9.8 ps (FF) |
| Flat timing, both netlists with SPEF per slice (`make check-flat`) | clean in both modes | func: setup +18 ps and hold +36 ps at SS, setup +306 ps and hold -2 ps at FF (open); shift: setup +103 ps and hold +36 ps at SS, setup +474 ps and hold +3 ps at FF | |
| Throughput | 40 Gb/s a slice, 320 Gb/s the chip | 40.0 (bench) | 320.0 (bench) |
| Data latency | at most 60 cycles | 48.9 (bench) | 46.7 (bench) |
| Compensation decision | both slices of a pair within 5 transmit cycles | | 3 cycles (`make check-comp-latency`); flat timing shows every pair's `comp_*` paths |
| Utilization | 54% in the partition | 56.0% routed | |
| Outline | slice at most 6,430 um2; die at most 63,100 um2, aspect 1.49 to 1.51 | 6,336 um2 | 61,417 um2, aspect 1.500 |
| Channels | plain channels at most 12 um | | 6.02 um (`make check-channels`) |
| Static IR drop (estimate) | 0.8% slice, 1.7% top, each rail | 0.57% VDD, 0.65% VSS | 0.72% VDD, 1.22% VSS |
| Power at TT, workload activity (estimate) | | 13.25 mW | 109.1 mW |
| SLVT share | at most 28% | 0.7% over both levels (`make check-slvt`) | |
| Clock skew in the slice | 30 ps (specification, section Clock trees) | 46.8 ps rx, 35.9 ps tx at SS (open) | |
| DRC, LVS | no error class beyond a stock block's | 0, pass | 0, pass |
| Cells | about 24,000 a slice, 13,000 at the top | 20,925 | 7,834; 175,234 with the eight slices |
| Coverage, mutants | | 96.1% lines, 93.4% branches; 28 of 30 | 98.5%, 98.7%; 28 of 30 |

## Status

The slice is signed off: `signoff` gives SIGNOFF PASS on the route-7 slice.
The top is not: its `signoff` run gives SIGNOFF OPEN, with every check
passing except the port budget items of `sdc`. Closed in this round, each
with a run record in `runs/`:

- Register matching against the RTL at both levels (`register_matching.rst`).
- The top's power grid: IR drop and DRC (`top_grid.rst`).
- Port buffers, clock slew and the top's port register skew
  (`clocks_and_ports.rst`).
- Tests for every settled case and reset of the interface, and proofs for the
  surviving mutants (`bench_and_mutants.rst`).

Open, each in `signoff/pending` with its figure and cause:

- `rtmr_top:sdc:input_delay/*` and `output_delay/*`: 'tool:' rows. The
  command counts the PHY budgets from the slices' clock pins, since it sees no
  register inside a hardened slice. Flat timing stands in.
- `flat_timing`: hold of -2 ps at FF in functional mode from `scan_in[11]`
  into the top's chain 11. The other seven runs pass.
- `clock_skew`: the slice's own skew bound of 30 ps, missed after four
  attempts (46.8 ps at SS).
- `restart_request`: a slice testbench run that fails on the frozen RTL. A
  compensation request reaches the pins in the cycle after `comp_active`
  falls on a restart. It runs as `make check-restart-request`, outside the
  sign-off bench, because the RTL is frozen until it is mended.

`make ci` passed on a fresh clone of commit ff25b41 with an empty HOME (7 of
7 steps, 14.5 minutes).

## Use

The sign-off is the machine's installed `signoff` command, which the project
needs. The project also needs Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, SymbiYosys and Python 3, and `rumur` from
Debian for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function, bench, mutants and coverage at both levels, the slice through global placement with its constraint, macro and supply checks, early sign-off at both levels, and the floorplan and scan targets |
| `make slice-gds`, `make top-gds` | each level to GDS (`THREADS`, default 4); each stage is remade only when the content of its inputs changes |
| `make views` | the hand-off views of both levels (below) |
| `make signoff` | both levels to GDS, the sign-off command at both levels, the views, then the project's checks |
| `make check-all` | the project's own checks: scan shift, four-state reset, flat timing, SLVT, channels, compensation latency, clock skew, and the slice run `restart_request` |
| `make pin-order`, `make slice-budgets`, `make feed-points` | the generated tables of the integration notes, and the IR feed points of both sign-off configurations |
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
chains, power grid, IR share, slice budgets, pin order and slice placements.

## Release

Release 1.0 has not been made. It follows a `make signoff` run from a clean
checkout of the release commit, which has not been run yet: the figures above
come from runs made stage by stage in a development build. The design is not
signed off while the rows above stay open.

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
