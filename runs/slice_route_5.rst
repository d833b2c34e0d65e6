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

Placement's worst paths are ``stat_ready`` into the statistics unit's skid buffer
(-13.8 ps, a port budget), against -48.7 ps in pass 3. The global route has no overflow.
