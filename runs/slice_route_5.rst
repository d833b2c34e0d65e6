Slice pass 4
============

Pass 4 takes the slice again from synthesis with the fixes that sign-off run 3
(``runs/slice_route_4.rst``) called for. It runs in ``build/flow15`` with ``make``, on 3
threads through global route and on 8 for the detailed route.

Changes:

* Synthesis maps every array that the RTL writes to flops before Yosys's memory passes
  (``flow/common/map_memories.tcl``). In run 3, 4,495 of 11,425 registers failed
  sign-off's register matching. Most came from memories that Yosys had widened into
  longer words, so that the flops' names pointed at other bits than the RTL's. The same
  check on the synthesized netlists alone gave 4,479 differing registers with the old
  synthesis and 14 with the new one. The 55 RTL registers still without a partner are
  bits that synthesis removes as unused or merges (the despreader's user and antenna
  counters behind ``% LANES``, constant table bits, and the high estimate SRAM's address
  register, equal to the low one's).
* Placement buffers the outputs as well as the inputs (23 ``scan_out`` outputs were
  driven straight from logic).
* Repair at global route keeps a margin of 20% on slew and 10% on capacitance. The 64
  to 78 slew misses of run 3 were on the loads of placement buffers of 68 loads, whose
  routed wires came out longer than the global route's estimate.
* The core's M5 straps stand at 2.7 um instead of 5.4 um, to shorten the M1 and M2 rails
  between straps. The drop of run 3 (0.367% against 0.3%) was worst at the clock buffers
  above the west SRAMs. In a map of 16 um tiles, four tiles were over 2.1 mV, all
  between 96 and 128 um up and within 64 um of the west edge.

Synthesis gave 111,746 cells (111,434 in pass 3) and 11,834 flops.

.. list-table::
   :header-rows: 1
   :widths: 22 26 13 13 13

   * - Stage
     - Run
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
   * - placement
     - slice-place-10
     - -13.8
     - -0.45
     -
   * - clock tree
     - slice-cts-10
     - +3.0
     - 0.0
     - -12.6
   * - global route
     - slice-groute-10
     - +0.3
     - 0.0
     - -0.5
   * - detailed route and final (SS)
     - slice-route-10
     - -16.1
     - -0.07
     - +1.6

Placement's worst paths are ``stat_ready`` into the statistics unit's skid buffer
(-13.8 ps, a port budget), against -48.7 ps in pass 3. The global route has no overflow.

The detailed route was clean after 7 passes (28082 3793 2500 73 6 6 0), in 51 minutes on
8 threads at a peak of 35.9 GB. Two earlier tries beside other runs were stopped by the
kernel's out-of-memory killer, so the slice's detailed route needs the machine to itself.
The final stage reads -16.1 ps of setup and +1.6 ps of hold at SS on the extracted
wires, at 54% utilization; the views were written one corner a session.

Sign-off run 4
--------------

``signoff run signoff/pucch_slice.toml -D slice=build/flow15/slice``, every check, 11 cores,
about 18 minutes::

    SIGNOFF FAIL pucch_slice (not signed off): 23 passed; failed: ir, electrical; open: size,
    rtl, slack

The two failures are pending rows under which nothing fails any more, IR drop and the
output buffers, so the rows are removed and the run stands OPEN on size, rtl, slack and
slew.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Run 3 (pass 3)
     - Run 4 (pass 4)
   * - setup at SS
     - -20.5 ps, 24 endpoints
     - -16.1 ps, 13 endpoints
   * - hold, worst corner
     - -3.6 ps at FF, 7 endpoints
     - -10.7 ps at TT, 5 endpoints
   * - slew over 320 ps
     - 64 to 78 pins, 398 ps
     - 3 pins, 346.6 ps
   * - ports without a buffer
     - 23 outputs
     - none
   * - IR drop, VDD and VSS
     - 0.367%, 0.362%
     - 0.243%, 0.249% (pass)
   * - registers differing from the RTL
     - 4,495 of 11,425
     - 14 of 12,262
   * - routing, DRC, LVS, mutants, coverage
     - pass
     - pass
   * - power at the workload
     - 72.7 mW
     - 73.0 mW

The hold misses are the same inputs as in run 3 (``cmd_valid`` and ``job_valid`` into the
control's registers), now by about 10 ps: repair at global route left -0.5 ps with both
corners loaded. The 14 registers that still differ read registers that synthesis removes
as unused or merges, listed above.

The slice's outline moved with the new synthesis: the floorplan sizes the core at 52% of
cells, taps and SRAMs, and the early memory mapping added 312 cells, so the die is now
192.456 x 192.510 um (192.078 x 192.510 in pass 3).
