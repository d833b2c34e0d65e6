# Leedsa-PUCCH

Leedsa-PUCCH detects NR PUCCH format 0 and format 1 users on one PRB of one slot for 32 receive antennas. Eight identical four-antenna slices (`pucch_slice`, hardened, each with two 256x128 residual SRAMs and two 128x64 estimate SRAMs) correlate, despread and cancel, and a top (`pucch_top`) combines their statistics, estimates noise, ranks candidates, decides HARQ-ACK and SR bits, sends cancellation commands back and holds the AXI4-Lite registers. Slices 4 to 7 run on the switched supply `VDD_AG`. The target is ASAP7 at 1.125 GHz. The specification is in `doc/` (start at `doc/index.rst`), and `doc/interface.rst` and `doc/processing.rst` give the ports, registers and bit-exact arithmetic.

The design is not signed off. It has its full-size RTL, a bit-exact model and a passing testbench, and both levels have been placed at full size. It is far over its planned size and misses timing, as the table shows.

![Placed slice](runs/pictures/pucch_slice_placed.png)

Placed `pucch_slice` (run `slice-place-1`): cell density in grey, SRAMs in blue, 202 x 202 um. The placed top (915 x 443 um, slices in blue, the PLL keep-out in red) is in `runs/pictures/pucch_top_placed.png`.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained cycles per job, standard load | 4,500 | 4,346 | bench `test=workload` | c2483b2 |
| Bench runs against the model | all pass | 12 of 12 (top), 12 of 12 (slice) | bench, `signoff --only bench` | c2483b2 |
| Mutants caught | 26 of 30, 14 of 20 control | top 26 of 30 and 15 of 20; slice 29 of 30 and 15 of 20 | `signoff --only mutants` | be207fe |
| Slice cells, first synthesis | plan 28,000, limit 56,000 | 149,711 at `REGEN_LANES` 2 | `runs/slice_lanes.rst` | c2483b2 |
| SLVT share, slice synthesis | 28% | 24.0% | `runs/slice_lanes.rst` | c2483b2 |
| Slice utilization | 52% | 52.0% at floorplan, 60.5% after placement repair | `slice-place-1` | 46d4c13 |
| Slice placed setup at SS, 5% OCV, 25 ps | WNS no worse than -45 ps | -801 ps (4,857 failing internal endpoints) | `slice-place-1` | 46d4c13 |
| Top own cells, first synthesis | plan 18,000, limit 36,000 | 39,286 | `top-synth-1` | 46d4c13 |
| Top placed setup at SS | WNS no worse than -45 ps | -665 ps (slice boundary), -603 ps (descriptor queue) | `top-place-2` | 46d4c13 |
| Command loop | 14 cycles | 8 to 9 by construction, not measured in simulation | | |
| Scan chains | 350 flops | not inserted | | |
| Static IR drop | 0.3% slice, 2.1% top | not run | | |

The slice is 5.3 times its planned size. The excess is combinational arithmetic in the correlator, despreader and regenerator, plus dividers and modulo operators in the slice control, and the slowest paths are in the same units (`runs/slice_lanes.rst`, `runs/slice_place_1.rst`).

## Closed and open

Closed: the specification of ports, registers, descriptor, results, power sequence and resets; the bit-exact model and its ten bench cases; the full RTL of both levels; the top bench (twelve runs) and the slice bench, both passing; the constraints by mode; synthesis and placement of the slice at full size; the CI flow step that stops on an unconstrained endpoint, an unmatched name, an illegal macro or an open supply (`runs/ci_checks.rst`).

Open: the slice's size (5.3 times the plan) and both levels' placed timing; the top's own size; the slice's `rst_n` input, which is not registered inside the slice and fails its port budget by 436 ps; scan insertion, clock trees, routing and everything after them. No whole `signoff` run has been made yet, so `signoff/pending` is still empty; CI runs only the checks named below, and they pass.

## Test command

`.ci/run`, which runs `make ci`:

- `signoff run` with `--only lock,design,bench,mutants` at both levels;
- the slice flow through global placement (`make ci-slice`);
- `signoff run --early` on the slice's placed database and on the top's synthesized netlist;
- `scripts/check_floorplan.tcl` on the placed slice.

On a clean clone of commit 46d4c13 with an empty HOME, `.ci/run` passed in 43 minutes on 15 cores, over the 20 minutes aimed at, mostly in the slice's synthesis and global placement at 150,000 cells.

## Tools

The project needs the `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts and its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator and Python 3. `make` rebuilds every result from the committed files into `build/`.
