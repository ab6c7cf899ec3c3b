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
made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clocks | nine 1.0 GHz clocks, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | slice placed +43.5 ps, top placed +99.4 ps (ideal clocks) | trial-32, e678834 |
| Hold | 8 ps uncertainty, also at FF | not run (no clock tree yet) | |
| Throughput | 40 Gb/s a slice, 320 Gb/s the chip | 40.0 (slice bench), 320.0 (top bench) | bench workload |
| Data latency | at most 60 cycles, elastic buffer fill excluded | 48.9 (slice bench) | bench workload, 05757f0 |
| Compensation decision | both slices of a pair within 5 transmit cycles | 3 cycles by construction; own check not yet run | |
| Utilization | 54% in the partition | 52.9% | trial-32, e678834 |
| Channels | plain channels at most 12 um | 6 um pair channels, 2 um between pairs (floorplan) | trial-32, e678834 |
| Layers | slice M1 to M5, top to M7, M8 and M9 power | set in the flow; routing not run | |
| Static IR drop | 2.5% per rail (0.8% slice, 1.7% top) | not run | |
| SLVT share | at most 28% of cells | 0% | trial-32, e678834 |
| Cells | about 24,000 a slice, 13,000 at the top | 19,888 a slice (`LOG_DEPTH` 32), 6,293 at the top | trial-32, e678834 |

## Status

Not signed off. Both levels are synthesized and placed at full size with scan
inserted. `signoff run --only lock,design,bench` passes for the slice, and the
slice's mutants pass (2 of 2 items). `signoff run --early` passes at both
levels. Clock trees, routing, GDS, the full `signoff run` and the project's own
scripts (scan shift, four-state reset, flat timing) are open.

## Use

The sign-off is the machine's installed `signoff` command. The project also
needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3, and `rumur` from Debian for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function and bench at both levels, the slice through global placement with its constraint, macro and supply checks, early sign-off at both levels, and the floorplan and scan targets |
| `make slice-place`, `make top-place` | the flow through placement (`THREADS`, default 4) |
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
