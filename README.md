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

![rtmr_top placed, eight slices in rows with the pair channels between them](runs/rtmr_top_place.png)

The picture is the top after placement (run trial-32, commit e678834), with the
eight slices as abstracts.

## Targets and results

Figures name the run (see `runs/runs.rst`) and the commit of the sources that
made it. Timing at placement uses ideal clocks; no figure comes from a routed
and extracted database yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clocks | nine 1.0 GHz clocks, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | slice +10.5 ps after global route; top +99.4 ps placed | route-1, 6290794; trial-32, e678834 |
| Hold | 8 ps uncertainty, also at FF | slice +15.0 ps at FF after global route; top not closed (see open items) | route-1, 6290794 |
| Throughput | 40 Gb/s a slice, 320 Gb/s the chip | 40.0 (slice bench), 320.0 (top bench) | bench workload, c6f3a55 |
| Data latency | at most 60 cycles, elastic buffer fill excluded | 48.9 (slice bench), 46.7 (top bench) | bench workload and latency, c6f3a55 |
| Compensation decision | both slices of a pair within 5 transmit cycles | 3 cycles (`make check-comp-latency`) | RTL, 74e4c85 |
| Utilization | 54% in the partition | 52.9% | trial-32, e678834 |
| Channels | plain channels at most 12 um | 6.02 um widest (`make check-channels`) | trial-32, 74e4c85 |
| Layers | slice M1 to M5, top to M7, M8 and M9 power | set in the flow; slice global route uses M2 to M5 | route-1, 6290794 |
| Static IR drop | 2.5% per rail (0.8% slice, 1.7% top) | not run | |
| SLVT share | at most 28% of cells | 0% (`make check-slvt`) | trial-32, 74e4c85 |
| Cells | about 24,000 a slice, 13,000 at the top | 21,870 a slice after global route (`LOG_DEPTH` 32), 6,293 at the top placed | route-1, trial-32 |
| Scan | full scan, chains inside one clock domain | 2 slice and 12 top chains shift in simulation (`make check-scan`) | trial-32, 74e4c85 |
| Reset | no control output unknown after reset | 0 unknown (`make check-four-state`) | RTL, 74e4c85 |

## Status

Not signed off, and no level has a routed database. Closed so far:

- `signoff run --only lock,design,bench,mutants` passes at both levels, and
  coverage passes at both (slice 96.1% of lines and 93.3% of branches).
- `signoff run --early` passes at both levels, and crossings and structure
  pass on the placed slice and top.
- Both levels are synthesized and placed at full size with scan; the slice is
  through the clock tree and global route with setup and hold met.

Open:

- The slice's detailed route did not converge (25 markers after nine passes,
  `runs/first_route.rst`), so there is no final database, GDS, extraction or
  slice view from a routed slice, and the full `signoff run` has not run at
  either level.
- The top SDC counts the PHY input budget at the slice pins from the port,
  not from the slice registers, which shows as a hold miss of up to 101 ps at
  `rx_data` in a clock-tree trial.
- Flat timing on the placed databases misses hold by 5 ps before any clock
  tree (`signoff/pending`).
- Three mutants survive at each level; each changes no output under traffic
  the specification allows (`runs/bench_and_mutants.rst`).
- RTL freeze has not been declared.

## Use

The sign-off is the machine's installed `signoff` command. The project also
needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3, and `rumur` from Debian for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function and bench at both levels, the slice through global placement with its constraint, macro and supply checks, early sign-off at both levels, and the floorplan and scan targets |
| `make slice-place`, `make top-place` | the flow through placement (`THREADS`, default 4) |
| `make slice-cts`, `make slice-route` | the slice's clock tree and route |
| `make check-all` | the project's own checks: scan shift, four-state reset, flat timing, SLVT, channels, compensation latency |
| `make signoff` | every level to GDS, the sign-off command at both levels, then the project's checks |
| `make model` | the Murphi models of the pair protocol (outside CI) |

`build/` holds every result and is rebuilt by `make` from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog: `common` (wrappers), `slice`, `top`, `models` (SRAM and ICG models), `gen` (generators of the constant tables) |
| `tb/` | the slice and top testbenches |
| `model/` | the reference model and the Murphi models |
| `tests/` | the case generator, `cases/`, the flow check and the CI script |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow and its make fragment |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, model check, review table, integration notes |
| `runs/` | the runs table, run records and layout pictures |
