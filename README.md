# Leedsa-PUCCH

Leedsa-PUCCH detects NR PUCCH format 0 and format 1 users on one PRB of one slot for 32 receive antennas. Eight identical four-antenna slices (`pucch_slice`, hardened, each with two 256x128 residual SRAMs and two 128x64 estimate SRAMs) correlate, despread and cancel, and a top (`pucch_top`) combines their statistics, estimates noise, ranks candidates, decides HARQ-ACK and SR bits, sends cancellation commands back and holds the AXI4-Lite registers. Slices 4 to 7 run on the switched supply `VDD_AG`. The target is ASAP7 at 1.125 GHz. The specification is in `doc/` (start at `doc/index.rst`), and `doc/interface.rst` and `doc/processing.rst` give the ports, registers and bit-exact arithmetic.

The design is not signed off. Both levels have their full-size RTL, a bit-exact model and a passing testbench, and scan chains. The slice has been routed clean three times, and its latest pass (scan-enable tree, input buffers, straps over the SRAMs, a wider hold margin) has had a whole `signoff` run with every check (`runs/slice_route_4.rst`). It passes 22 checks, routing, DRC and LVS among them, and the five it misses stand in `signoff/pending`: size, register matching to the RTL, IR drop (0.367% against 0.3%), slack (setup -20.5 ps, hold -3.6 ps) and slew on 64 to 78 pins. The top's register trees are now padded to within 26 ps at SS, but its timing after the tree is still 119 ps short of setup and 106 ps short of hold. Its global route overflows (14,598) because the global router leaves the slices' area without capacity on every layer, so every top route must take the channels (`runs/top_route_3.rst`), and it is taken on to detailed routing all the same, which had 384 violations after 18 of its 20 passes (234 after the seventeenth) when this was written. The RTL is not frozen.

![Routed slice](runs/pictures/pucch_slice_routed.png)

Routed `pucch_slice` (run `slice-route-9`), M2 to M6, 192.078 x 192.510 um, with the residual SRAMs at the south corners and the estimate SRAMs above them. The placed slice and top are in `runs/pictures/`.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained cycles per job, standard load | 4,500 | 4,122 | bench `test=workload` | 9b5cf22 |
| Bench runs against the model | all pass | 12 of 12 (top), 10 slice runs; slice runs also on the synthesized and final netlists (`gatesim`) | bench (CI dry run), `slice-signoff-2` | 84d22d7 |
| Top bench time | under 40 s for the twelve runs | about 95 to 118 s, not met | bench | 792a1c1 |
| Coverage, lines and branches | 90% | slice passes (`slice-signoff-2`), top 99.7% and 99.6% | `signoff --only coverage` | 451908a |
| Mutants caught | 26 of 30, 14 of 20 control | slice passes (`slice-signoff-2`), top 29 of 30 and 17 of 20 | `signoff --only mutants` (CI dry run) | 84d22d7 |
| Slice cells without buffers (size check) | 84,000 (1.5 x 56,000) | 103,620, not met | `slice-signoff-2` | a4ea4e8 |
| Top own cells, synthesis (size check) | 54,000 (1.5 x 36,000) | 48,599 | `top-place-11` | 84d22d7 |
| SLVT share | 28% | slice synthesis 18.6%, top synthesis 10.4% | `slice-place-7`, `top-place-11` | a4ea4e8, 84d22d7 |
| Slice utilization | 52% | 52.0% at the floorplan, 54% routed; die 192.078 x 192.510 um | `slice-route-9` | 1e36bb3 |
| Slice placed setup at SS, 5% OCV, 25 ps | WNS no worse than -45 ps | -48.7 ps, TNS -0.9 ns | `slice-place-7` | a4ea4e8 |
| Slice routed setup and hold, SS, TT and FF | met | setup -20.5 ps (24 endpoints), hold -3.6 ps at FF (7 endpoints), not met | `slice-signoff-3`, `runs/slice_route_4.rst` | 1e36bb3 |
| Slice routing, DRC and LVS | no violation | routing check, DRC and LVS pass | `slice-signoff-3`, `runs/slice_route_4.rst` | 1e36bb3 |
| Top placed setup at SS | WNS no worse than -45 ps | -139.6 ps, TNS -0.86 ns (placement 11); -155.3 ps, TNS -10.5 ns on the same netlist (placement 12); not met, two paths (combiner north row sum, descriptor queue record masks) | `top-place-11`, `top-place-12`, `runs/top_route_3.rst` | 84d22d7, d2f1202 |
| Top after the clock tree | met | setup -118.6 ps, hold -105.5 ps, not met; register trees padded to a 5% to 95% spread of 26 ps at SS and 57 ps at FF (249 and 171 before), slices' registers within 4 ps of the top registers | `top-cts-12`, `runs/top_route_3.rst` | d2f1202 |
| Top global route | no overflow | 14,598, not met: the global router gives the slices' area no capacity on any layer, so every top route takes the channels | `top-groute-12`, `runs/top_route_3.rst` | 0a378ae |
| Top outline | | 887.814 x 423.090 um | `top-place-10` | 84d22d7 |
| Clamp on every north output | all | 564 of 564 on `top-place-11` | `make clamp-check`, `runs/own_checks.rst` | 84d22d7 |
| Clamps through a mute in each cycle of an unmute | on outside unmuted | 564 enables in each of 3,282 cycles, 44 mute offsets, pass; fails on the original R3-5 release | `make clamp-sequence` | 13b7ddf |
| Power-cycle simulation (acceptance) | no unknown, results match | passes from a random start on the fourth round's RTL and on its placed netlists (top placement 12 with the placed slice of pass 3), 3,162 cycles each; fails from an unknown start | `make power-cycle`, `runs/own_checks.rst` | 84d22d7, 3201ed2 |
| Command loop | 14 cycles | 14 with the slice's input register (13 at the pin), no margin | `make command-loop` | 451908a |
| Scan chains | 350 flops | slice 34 chains, longest 348; top 28 chains, longest 329 | `slice-place-7`, `top-place-11` | 84d22d7 |
| Static IR drop | 0.3% slice, 2.1% top | slice 0.367% (VDD), 0.362% (VSS), not met; top not run | `slice-signoff-3` | 1e36bb3 |

## Closed and open

Closed: the specification of ports, registers, descriptor, results, power sequence and resets; the bit-exact model and its bench cases; the full RTL of both levels; the benches of both levels, also on the slice's netlists; coverage and mutants at both levels; the constraints by mode; scan insertion at both levels with flush simulations; synthesis and placement of both levels at full size; the slice's clock tree, clean detailed route, extraction, GDS and views; the clamp, command-loop and power-cycle checks.

Open, each with its figure and cause in `signoff/pending` or the run records: the slice's size, setup, hold, slew on the loads of wide repair buffers, output buffers on `scan_out` and IR drop near its west edge; register matching of the final netlist to the RTL (sign-off's `rtl` check); the top's placed timing (two paths that move by about 100 ps between placements); the top's setup and hold after the tree, whose worst hold is at the far branch of the tree at FF; the top's global-route overflow, which stays with the global router; the top's routing, GDS and sign-off run; flat timing, which needs the routed top; the top bench's run time; the per-candidate channel estimates, which the slice forms from the stored reference bins instead of writing them to its estimate SRAMs (design review R3-4); a mute that completes while `pwr_ag_good` is still high (R3-23); the four-state checks from an unknown start, which fail on a reset that synthesis folds into a flop's feedback (R3-12); RTL freeze. The top's scan flush stands the slices in by models of their chains.

## Test command

`.ci/run`, which runs `make ci`:

- `signoff run` with `--only lock,design,bench,mutants` at both levels;
- the slice flow through global placement (`make ci-slice`);
- `signoff run --early` on the slice's placed database and on the top's synthesized netlist;
- `scripts/check_floorplan.tcl` on the placed slice, scan chains included.

`make signoff` (outside CI, hours) rebuilds both levels to GDS, runs `signoff` on each and then the project's own checks on the final netlists (`make -k signoff` to see every failure).

On clean clones with an empty HOME, `.ci/run` passed on commit d2f1202 in about 30 minutes and on commit 0a378ae in 37 minutes, each on 5 cores beside a detailed route on the other ten, over the 20 minutes aimed at; the top's mutants take most of it, beside the slice's synthesis and placement at 111,000 cells.

## Tools

The project needs the `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts and its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3. `make` rebuilds every result from the committed files into `build/`.
