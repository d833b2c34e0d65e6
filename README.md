# Leedsa-PUCCH

Leedsa-PUCCH detects NR PUCCH format 0 and format 1 users on one PRB of one slot for 32 receive antennas. Eight identical four-antenna slices (`pucch_slice`, hardened, each with two 256x128 residual SRAMs and two 128x64 estimate SRAMs) correlate, despread and cancel, and a top (`pucch_top`) combines their statistics, estimates noise, ranks candidates, decides HARQ-ACK and SR bits, sends cancellation commands back and holds the AXI4-Lite registers. Slices 4 to 7 run on the switched supply `VDD_AG`. The target is ASAP7 at 1.125 GHz. The specification is in `doc/` (start at `doc/index.rst`), and `doc/interface.rst` and `doc/processing.rst` give the ports, registers and bit-exact arithmetic.

The design is not signed off. It has its full-size RTL, a bit-exact model and a passing testbench, scan chains at both levels, and both levels have been placed at full size. The slice is still over its size bound and both levels miss the placed timing target, as the table shows.

![Placed slice](runs/pictures/pucch_slice_placed.png)

Placed `pucch_slice` (run `slice-place-4`): cell density in grey, SRAMs in blue, 188 x 188 um. The placed top of run `top-place-4` (slices in blue, the PLL keep-out in red) is in `runs/pictures/pucch_top_placed.png`.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained cycles per job, standard load | 4,500 | 4,352 | bench `test=workload` | f1e5ba8 |
| Bench runs against the model | all pass | 12 of 12 (top), 12 of 12 (slice) | bench | f1e5ba8 |
| Mutants caught | 26 of 30, 14 of 20 control | pass at both levels | `signoff --only mutants` | b8b37ad (slice), 6cf6847 (top) |
| Slice cells without buffers (size check) | 84,000 (1.5 x 56,000) | 99,576 (107,026 with 7,450 buffers) | `slice-place-4`, `runs/slice_rework.rst` | 0ff6480 |
| SLVT share, slice synthesis | 28% | 13.0% | `slice-place-4` | 0ff6480 |
| Slice utilization | 52% | 51.9% at floorplan, 55% after placement repair | `slice-place-4` | 0ff6480 |
| Slice placed setup at SS, 5% OCV, 25 ps | WNS no worse than -45 ps | -198 ps (run 4), -129 ps (run 3), from -801 ps | `runs/slice_place_3.rst` | 0ff6480 |
| Top own cells, synthesis (size check) | 54,000 (1.5 x 36,000) | 43,817 (40,163 without buffers) | `top-place-4` | 027ebba |
| Top placed setup at SS | WNS no worse than -45 ps | -523 ps (run 4), -490 ps (run 3), scan ports' setup left out of `func` | `runs/top_place_3.rst` | 027ebba |
| Command loop | 14 cycles | 9 cycles to `cmd_valid` at the slice pins, 10 with the slice's input register, measured in the top bench with a probe outside the repository | top rework | 6cf6847 |
| Scan chains | 350 flops | slice 34 chains, longest 309; top 24 chains, longest 329 | `runs/scan_insertion.rst` | f1e5ba8 |
| Static IR drop | 0.3% slice, 2.1% top | not run | | |

## Closed and open

Closed: the specification of ports, registers, descriptor, results, power sequence and resets; the bit-exact model and its twelve bench cases; the full RTL of both levels, with every slice port registered; the top bench (twelve runs) and the slice bench, both passing; the constraints by mode; scan insertion at both levels with a flush simulation of the slice (`runs/scan_insertion.rst`); synthesis and placement of both levels at full size; the CI flow step that stops on an unconstrained endpoint, an unmatched name, an illegal macro or an open supply (`runs/ci_checks.rst`).

Open: the slice's size (1.2 times the size check's bound) and both levels' placed timing; the top's own size against its plan; the per-candidate channel estimates, which the slice forms from the stored reference bins instead of writing them to its estimate SRAMs (design review R3-4); clock trees, routing and everything after them. The clock-tree, routing and final stages of the slice are written (`flow/slice/cts.tcl`, `route.tcl`, `final.tcl`) and only the tree has been tried. No whole `signoff` run has been made yet, so `signoff/pending` is still empty; CI runs only the checks named below, and they pass.

## Test command

`.ci/run`, which runs `make ci`:

- `signoff run` with `--only lock,design,bench,mutants` at both levels;
- the slice flow through global placement (`make ci-slice`);
- `signoff run --early` on the slice's placed database and on the top's synthesized netlist;
- `scripts/check_floorplan.tcl` on the placed slice, scan chains included.

On a clean clone of commit f1e5ba8 with an empty HOME, `.ci/run` passed in 37 minutes on 9 cores, over the 20 minutes aimed at, mostly in the top's mutants (21 minutes) beside the slice's synthesis and placement at 107,000 cells.

## Tools

The project needs the `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts and its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator and Python 3. `make` rebuilds every result from the committed files into `build/`.
