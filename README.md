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

![rtmr_slice routed: the receive edge at the west, the correction buffer east of the front end, the two elastic buffer banks near the middle](runs/rtmr_slice_final.png)

The picture is the routed slice of run route-3 (commit 1341825), 192.35 x
32.94 um. Both levels are routed to GDS; neither is signed off.

## Targets and results

Figures are from run route-3 (sources of commit 1341825) and the sign-off runs
on its databases (`runs/first_signoff.rst`), unless a row names another run.
Timing is from `signoff` with extracted parasitics, 5% OCV and 10% on the
typical-only register files.

| Target | Specification | Slice | Top |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 30 ps uncertainty | met | +15.8 ps | +108.6 ps |
| Hold at SS and FF, 8 ps uncertainty | met | +4.6 ps (SS), +7.4 ps (FF) | +40.8 ps (SS), +3.8 ps (FF) |
| Flat timing across both levels, SPEF per slice (`make check-flat`) | clean in both modes | func: setup +28 ps and hold +19 ps at SS, setup +290 ps and hold +4 ps at FF; shift: setup +198 ps and hold +19 ps at SS, setup +498 ps and hold +4 ps at FF | |
| Throughput | 40 Gb/s a slice, 320 Gb/s the chip | 40.0 (bench) | 320.0 (bench) |
| Data latency | at most 60 cycles | 48.9 (bench) | 46.7 (bench) |
| Compensation decision | both slices of a pair within 5 transmit cycles | | 3 cycles, RTL (`make check-comp-latency`) |
| Utilization | 54% in the partition | 53.7% placed, 55.6% routed | |
| Outline | slice at most 6,430 um2; die at most 63,100 um2, aspect 1.49 to 1.51 | 6,336 um2 | 61,417 um2, aspect 1.500 |
| Channels | plain channels at most 12 um | | 6 um pair channels, 8 um north band |
| Static IR drop | 0.8% slice, 1.7% top | 0.71% (estimate) | 21.3% on VSS, 6.8% on VDD (open) |
| SLVT share | at most 28% | 0.2% over both levels (`make check-slvt`) | |
| Clock skew in the slice | 30 ps (specification, section Clock trees) | 54.9 ps at SS (open) | |
| DRC, LVS | no error class beyond a stock block's | 0 and pass | 27,084 grid markers (open), LVS pass |
| Cells | about 24,000 a slice, 13,000 at the top | 20,663 | 7,564; 172,868 with the eight slices |

## Status

Neither level is signed off. The RTL is frozen with the sources of commit
c6f3a55. Closed:

- Both levels route to GDS with no router marker and no global-route
  overflow, and meet setup and hold at SS and FF in both modes in `signoff`.
- `signoff` passes at the slice for bench, coverage (96.1% lines, 93.3%
  branches), mutants, gatesim, equivalence with the synthesized netlist,
  crossings, structure, placement, grid, routing, power, IR drop, DRC, LVS,
  slack, clocks, sdc, constraints and exceptions (26 of 29 checks).
- At the top, bench, coverage, mutants, gatesim, slack, crossings, routing,
  LVS and 13 more pass (21 checks).
- The floorplan's receive end was redesigned after the first route did not
  converge (`runs/receive_end.rst`), and reviewed again
  (`doc/design_review.rst`, F1 to F6).
- `make ci` runs coverage at both levels, and every flow stage is remade by
  the content of its inputs.

Open, each in `signoff/pending` with its figure and cause:

- `rtl` at both levels: synthesis recodes the state machines, so the final
  netlist's registers are not matched to the RTL's; `equiv` passes.
- Port buffers at 15 slice ports and 11 top ports.
- The top's static IR drop (21.3% on VSS) and 27,084 DRC markers in its
  power grid's M6 and V6 layers.
- The slice's clock skew of 54.9 ps after routing, against 30 ps, and a clock
  slew of 71.7 ps at two top flops against 60 ps.
- The top's port budget items of `sdc`: 'tool:' rows, since the command sees
  no register inside a hardened slice. Flat timing stands in.

## Use

The sign-off is the machine's installed `signoff` command. The project also
needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3, and `rumur` from Debian for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function and bench at both levels, the slice through global placement with its constraint, macro and supply checks, early sign-off at both levels, and the floorplan and scan targets |
| `make slice-place`, `make top-place` | the flow through placement (`THREADS`, default 4) |
| `make slice-gds`, `make slice-abstract`, `make top-gds` | the slice to GDS and its views for the top, then the top to GDS; each stage is remade only when the content of its inputs changes |
| `make check-all` | the project's own checks: scan shift, four-state reset, flat timing, SLVT, channels, compensation latency, clock skew |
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
