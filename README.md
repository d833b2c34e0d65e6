# Leedsa-PUCCH

Leedsa-PUCCH detects NR PUCCH format 0 and format 1 users on one PRB of one slot for 32 receive antennas. Eight identical four-antenna slices (`pucch_slice`, hardened, each with two 256x128 residual SRAMs and two 128x64 estimate SRAMs) correlate, despread and cancel, and a top (`pucch_top`) combines their statistics, estimates noise, ranks candidates, decides HARQ-ACK and SR bits, sends cancellation commands back and holds the AXI4-Lite registers. Slices 4 to 7 run on the switched supply `VDD_AG`. The target is ASAP7 at 1.125 GHz. The specification is in `doc/` (start at `doc/index.rst`), and `doc/interface.rst` and `doc/processing.rst` give the ports, registers and bit-exact arithmetic.

The design is not signed off. Both levels have their full-size RTL, a bit-exact model, a passing testbench and scan chains, and the RTL is frozen (below). Both meet placed timing at SS: the top after its fifth RTL round (+17.3 ps, `runs/top_place_13.rst`) and the slice in its pass 4 (-13.8 ps against the -45 ps allowed, `runs/slice_route_5.rst`). Both levels have a routed database and a GDS, each with a whole `signoff` run:

- The slice of pass 4 passes 23 checks, routing, DRC, LVS and IR drop (0.249%) among them, and stands OPEN on size, register matching to the RTL (14 of 12,262 registers, from 4,495), slack (setup -16.1 ps, hold -10.7 ps) and slew on 3 pins (`runs/slice_route_5.rst`, run `slice-signoff-4`).
- The top of the fourth RTL round was routed in 20 passes to 187 violations (`runs/top_route_4.rst`). Its whole sign-off run (`top-signoff-2`, every check with `--record`, `runs/top_route_5.rst`) passes 20 checks, bench, equivalence, gate-level simulation, coverage, mutants and power among them, and stands open on setup (-494.9 ps), hold (-143.9 ps), slew, port skew, IR drop, routing, DRC, LVS, the slice's LEF copy and levels. It failed only on `record`, whose pending row went stale once the run wrote the top's first figures to `runs/signoff.csv`; the row is removed. Flat timing across the slice boundaries has been run on it.
- The global router closed M7 over the slices, since it closes the routing range's top layer over a macro whose obstructions reach the layer below; that, not the floorplan, sent every top route through the channels. The top of the fifth RTL round is now built on slice pass 4 with a global route up to M8 (none of M8's capacity), no cells in the gaps between slices, a core grid whose stacked vias keep the V6 spacing and M6 width rules, and its clock nets on M5 to M7: its global route left 7,775 of overflow (14,598 before) at -290.6 ps of setup and -124.1 ps of hold (`top-groute-13`), and ten detailed-route passes left 1,415 violations, mostly M6 shorts where the global route's overflow left guides over the south slices (`top-route-13`). A partial sign-off run on it (`top-signoff-3`, no DRC) reads setup -404.1 ps on 777 endpoints (1,935 before), hold -162.4 ps, slew on 293 pins, port skew on one register, 8 LVS shorts and an IR drop that moved into the slices and grew to 9.51%; the slice LEF in its database now matches (`runs/top_route_5.rst`).

Each miss stands in `signoff/pending` with its figure and cause.

![Routed slice](runs/pictures/pucch_slice_routed.png)

Routed `pucch_slice` (run `slice-route-9`), M2 to M6, 192.078 x 192.510 um, with the residual SRAMs at the south corners and the estimate SRAMs above them. The routed top (run `top-route-12`, 887.814 x 423.090 um, straps up to M9 over eight slices) and the placed slice and top are in `runs/pictures/`.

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
| Slice utilization | 52% | 52.0% at the floorplan, 54.4% routed; die 192.456 x 192.510 um | `slice-route-10` | df8b2ad |
| Slice placed setup at SS, 5% OCV, 25 ps | WNS no worse than -45 ps | -13.8 ps, TNS -0.45 ns (pass 4); -48.7 ps in pass 3 | `slice-place-10`, `runs/slice_route_5.rst` | df8b2ad |
| Slice routed setup and hold, SS, TT and FF | met | setup -16.1 ps (13 endpoints), hold -10.7 ps at TT (5 endpoints), not met | `slice-signoff-4`, `runs/slice_route_5.rst` | df8b2ad |
| Slice routing, DRC and LVS | no violation | routing check, DRC and LVS pass | `slice-signoff-4`, `runs/slice_route_5.rst` | df8b2ad |
| Top placed setup at SS | WNS no worse than -45 ps | +17.3 ps, TNS 0 (fifth RTL round); -155.3 ps in placement 12 | `top-place-16`, `runs/top_place_13.rst` | b34cdc8 |
| Top after the clock tree | met | setup -107.9 ps, hold -43.3 ps (fifth round, slice pass 4's views, no cells between slices), not met; -33.1 ps and -62.0 ps in `top-cts-16` | `top-cts-17`, `runs/top_route_5.rst` | f6525f0 |
| Top global route | no overflow | 7,775, not met, at the channel between the rows' west end and over slices 0, 4 and 5 (14,598 in `top-groute-12`, with M7 closed over the slices) | `top-groute-13`, `runs/top_route_5.rst` | c6310a5 |
| Top detailed route | no violation | 1,415 after 10 passes on the fifth round (1,062 shorts, mostly M6 along and over the south slices), not met; 187 after 20 passes on the fourth | `top-route-13`, `runs/top_route_5.rst` | b5a4aa5 |
| Top sign-off, fifth round, partial | SIGNOFF PASS | setup -404.1 ps at SS (777 endpoints), hold -162.4 ps, slew on 293 pins, port skew on 1 register, IR 9.51% (VSS), 8 LVS shorts, not met; macros, grid, structure, crossings, placement, parasitics and corners pass; no DRC run | `top-signoff-3`, `runs/top_route_5.rst` | b5a4aa5 |
| Top sign-off, whole | SIGNOFF PASS | FAIL on `record` alone (a stale pending row, removed), 20 pass; open: setup -494.9 ps at SS, hold -143.9 ps at FF, slew on 537 pins, port skew 77.3 ps, IR 4.46%, routing, DRC (20,740 V6 spacing markers), LVS (4 shorts), the slice's LEF, levels (fourth round, top route 12) | `top-signoff-2`, `runs/top_route_5.rst` | e44fb81 and this session's configuration |
| Flat timing across slice boundaries, every mode at SS and FF | met | setup -1,138.5 ps at SS and hold -126.3 ps at FF in `func`, not met; ran on every mode at SS and FF | `top-flat-1`, `runs/top_route_4.rst` | e44fb81 |
| Top outline | | die and core 889.326 x 423.090 um on slice pass 4, 81% with the slices' outlines | `top-place-17` | f6525f0 |
| Clamp on every north output | all | 564 of 564 on `top-place-11` | `make clamp-check`, `runs/own_checks.rst` | 84d22d7 |
| Clamps through a mute in each cycle of an unmute | on outside unmuted | 564 enables in each of 3,282 cycles, 44 mute offsets, pass; fails on the original R3-5 release | `make clamp-sequence` | 13b7ddf |
| Power-cycle simulation (acceptance) | no unknown, results match | passes from a random start on the fourth round's RTL and on its placed netlists (top placement 12 with the placed slice of pass 3), 3,162 cycles each; fails from an unknown start | `make power-cycle`, `runs/own_checks.rst` | 84d22d7, 3201ed2 |
| Command loop | 14 cycles | 14 with the slice's input register (13 at the pin), no margin, on the fifth round | `make command-loop` | b34cdc8 |
| Scan chains | 350 flops | slice 34 chains, longest 349 (pass 4); top 28 chains, longest 329 | `slice-place-10`, `top-place-11` | df8b2ad, 84d22d7 |
| Static IR drop | 0.3% slice, 2.1% top | slice 0.243% (VDD), 0.249% (VSS), met; top 6.07% (VDD), 5.42% (VDD_AG), 9.51% (VSS) at the slices' centres on top route 13, not met (4.30% and 4.46% at the spine's clock buffers on top route 12); cause not found yet | `slice-signoff-4`, `top-signoff-3` | df8b2ad, b5a4aa5 |

## Closed and open

Closed: the specification of ports, registers, descriptor, results, power sequence and resets; the bit-exact model and its bench cases; the full RTL of both levels, now frozen; the benches of both levels, also on the netlists; coverage and mutants at both levels; the constraints by mode; scan insertion at both levels with flush simulations; placed timing of both levels; the slice's clock tree, clean detailed route, extraction, GDS, views and IR drop; the top's first detailed route, GDS and whole sign-off run; flat timing; the clamp, command-loop and power-cycle checks.

Open, each with its figure and cause in `signoff/pending` or the run records: the slice's size, setup, hold, slew on 3 pins and register matching of 14 registers; the routed top of the fourth round, whose global route could take only the channels, with its setup, hold, slew, port skew, IR drop, 187 routing violations, DRC (20,740 V6 spacing markers in the grid's M5-to-M8 via stacks) and LVS (4 shorts at the route's violations); the top of the fifth RTL round (top route 13), whose global route leaves 7,775 of overflow at the channel between the rows' west end, whose clock tree is balanced on a wire model that gives 200 ps more insertion delay than its global route's clock wires, whose IR drop moved into the slices (9.51%), and which has no DRC run yet; the top bench's run time; the per-candidate channel estimates, which the slice forms from the stored reference bins instead of writing them to its estimate SRAMs (design review R3-4); a mute that completes while `pwr_ag_good` is still high (R3-23); the four-state checks from an unknown start, which fail on a reset that synthesis folds into a flop's feedback (R3-12). The top's scan flush stands the slices in by models of their chains.

## RTL freeze

The RTL is frozen at commit b34cdc8, the fifth round of the top's RTL, with the slice's RTL unchanged since slice pass 3. Later RTL changes need a reason from a report, a review finding or a failing test. CI runs coverage from this commit on. The outlines that go with it:

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| `pucch_slice` | 192.456 x 192.510 | 191.376 x 191.430, 0.54 um from each die edge | 52% of the core by cells, taps and SRAMs at the floorplan (scan flops in place), slice pass 4 |
| `pucch_top` | 889.326 x 423.090 on the slices of pass 4 (887.814 on those of pass 3) | the die | 81% of the core with the slices' outlines counted (`top-place-17`) |

## Test command

`.ci/run`, which runs `make ci`:

- `signoff run` with `--only lock,design,bench,coverage,mutants` at both levels;
- the slice flow through global placement (`make ci-slice`);
- `signoff run --early` on the slice's placed database and on the top's synthesized netlist;
- `scripts/check_floorplan.tcl` on the placed slice, scan chains included.

`make signoff` (outside CI, hours) rebuilds both levels to GDS, runs `signoff` on each and then the project's own checks on the final netlists (`make -k signoff` to see every failure).

On clean clones with an empty HOME, `.ci/run` passed on commit 0a378ae in 37 minutes on 5 cores, and on commit 796ff42, with coverage added and the arrays mapped in synthesis, in 81 minutes on 3 cores beside a DRC and a detailed route, over the 20 minutes aimed at; the top's mutants take most of it, beside the slice's synthesis and placement at 111,000 cells. Commit 8519e24 changes only a bench case, on which both benches pass. On commit f6525f0 it passed in 31 minutes on 7 cores beside the top's global route, and on commit 0c7a1e3, whose later flow changes CI does not run, in 34 minutes on 15 cores.

## Tools

The project needs the `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts and its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3. `make` rebuilds every result from the committed files into `build/`.
