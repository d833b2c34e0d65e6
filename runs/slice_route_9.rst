Slice pass 7: the eighth round's slice
======================================

Pass 7 builds the slice from the RTL of the eighth round, whose slice is unchanged in the
ninth, because the ``rtl`` check of sign-off found pass 6's netlist named by the seventh
round's register bits (``runs/slice_route_8.rst``). The build folder of the previous
session was lost, so the pass started again from synthesis, with
``make BUILD=build/pass7 NUM_CORES=8 CPUS=0-7 final-slice`` at commit 61d31e3 and the flow
of pass 6. Synthesis gave 116,785 cells (117,294 in pass 6).

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 14

   * - Stage
     - Run
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
   * - placed
     - slice-place-14
     - -64.8
     - -1.91
     -
   * - clock tree
     - slice-cts-13
     - -0.7
     - 0.0
     - +8.3
   * - global route
     - slice-groute-13
     - +1.9
     - 0.0
     - -1.1
   * - routed, extracted, SS, TT and FF
     - slice-route-14
     - -12.1
     - -0.02
     - +2.7
   * - swap stage, SS, TT and FF
     - slice-swap-4
     - +10.2
     - 0.0
     - +3.5
   * - final, SS
     - slice-final-8
     - +10.2
     - 0.0
     - +17.1

Routing
-------

The detailed route was clean after eight passes (30,628, 4,763, 3,162, 114, 3, 1, 1 and 0
violations), as pass 6's was after seven, but took 1 h 55 min on 8 threads against
1 h 03 min, at a peak of 37.2 GB. Its first two passes ran beside the top's placements on
the other seven cores and took 42 and 31 minutes. Global route's hold repair with a 25 ps
margin took most of that stage's 65 minutes and left -1.1 ps, which the extracted wires
read as +2.7 ps.

ECO margin
----------

The ECO stage found no slew or capacitance violation on the extracted wires, but its
repair, at a 10% slew margin, buffered one net::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    ECO 124899 cells locked, 0 cells swapped in place, 2 nets changed, 1 wires removed

Any changed net routes the whole slice again from its guides (about two hours here), so
the run was stopped before that route. The ECO now repairs slew and capacitance to the
limits themselves, since sign-off extracts with the same rules and reads the same
figures. Run again, it changed nothing and the route stage kept every wire::

    [INFO RSZ-0033] No hold violations found.
    ECO 124899 cells locked, 0 cells swapped in place, 0 nets changed, 0 wires removed

The swap stage then moved 3 cells to RVT for hold and 19 to faster flavours for setup, all
in place::

    SWAP 7 hold paths under the margin, 3 cells to RVT
    SWAP 22 cells to swap in place, 1 swaps to other pins left out
    worst slack max 10.2
    worst slack min 3.5

Sign-off
--------

The sign-off run on ``slice-final-8`` (``slice-signoff-8``, with ``--record``, 1 h 02 min on
8 threads) passed every check that applies, ``rtl`` among them, which matches all
registers of the final netlist to the RTL of the eighth and ninth rounds::

    PASS  slack        36 of 36 items passed, 870 s
    PASS  ir           2 of 2 items passed, 1730 s
    PASS  drc          3 of 3 items passed, 2390 s
    PASS  mutants      2 of 2 items passed, 2562 s
    PASS  routing      6 of 6 items passed, 2934 s
    PASS  rtl          7 of 7 items passed, 3601 s
    SIGNOFF PASS pucch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup reads +9.5 ps at SS and hold +6.6 ps at FF, IR drop 0.276% on VDD (1.93 mV) and
0.25% on VSS, coverage 99.67% of lines and 99.45% of branches, and 26 of 30 and 16 of 20
mutants are caught. The figures are in ``runs/signoff.csv``. The slice's own checks on the
final netlist also pass: the scan flush (41 chains, longest 314 flops, 570 cycles) and the
floorplan check (52.7% at the floorplan, 57.6% placed, SLVT 11.3% of 124,844 cells).

What it leaves open
-------------------

Flat timing needs a routed top and has not run on this slice, so the 4 to 6 ps by which
flat timing has read a block's hold worse is not shown against the 6.6 ps at FF. The
reset check on the slice's final netlist and the hand-off views (``make views-slice``)
were not run.
