Top placement 11, fourth round of top RTL
=========================================

The fourth round answers the worst paths of top placement 9 (runs/top_place_7.rst)
and the job word's hop to the north row that placement 10 showed (design review
R3-14 to R3-18). It was judged in three trial placements in a second checkout, on the
floorplan before the gap beside the keep-out, and then placed on the new floorplan as
top-place-11 (commit 84d22d7, 4 threads). All at SS, ideal clocks, in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 12 40

   * - Placement
     - RTL
     - WNS (ps)
     - TNS (ns)
     - Worst of each class
   * - top-place-9
     - third round
     - -96.7
     - -10.5
     - queue ``rec_mask`` -96.7; port ``desc_data[99]`` -72.7; ``g_ingest[4]`` -69.8
   * - trial 1
     - registered record pop, descriptor port register
     - -139.8
     - -3.3
     - ``ready_north`` to ``head_pointer`` -139.8; ``job_word`` to ``north_word[0]`` -128.6
   * - trial 2
     - job word copies, second north relay
     - -54.3
     - -1.1
     - spine relay of lane 4 -54.3; slice class -24.3; ports +12.5
   * - trial 3
     - lane reset copies, relay ready copies
     - -130.7
     - -0.59
     - ports ``res_data[48..51]`` -130.7; internal -37.6
   * - top-place-11
     - trial 3 less the south lanes' constant registers, new floorplan
     - -139.6
     - -0.86
     - internal -139.6; ports +58.4; slice boundary +18.0

Top-place-11::

    class              endpoints   failing     tns_ps    wns_ps
    internal               15243        17     -859.5    -139.6
    pucch_slice             2847         0        0.0      18.0
    ports                    673         0        0.0      58.4

    -139.6 ps  u_combiner.pair_energy[2][0] -> u_combiner.row_energy[0][64]
    -110.9 ps  u_axi_regs.b_valid_q -> u_descriptor_queue.port_ready

Every path that the round aimed at now passes, and TNS is the lowest of any top
placement. The two paths left are not among those of any earlier run. Trial 3 had
the same combiner path at -9.5 ps and the ports at -130.7 ps, and placement 11 has the
ports at +58.4 ps, so single paths across the spine move by about 100 ps between
placements of nearly the same netlist. The target of -45 ps is not met.

The relays added 280 flip-flops: the top has 8,689 scan flip-flops in 28 chains (22 on
``core_clk``, 6 on ``axi_clk``), the longest 329, and the scan ports widened to
``scan_in[299:0]``. The benches pass (12 of 12, ``job_cycles`` 4122), the command loop
is 14 cycles, the four-state reset check passes from an unknown start, and
``signoff run --only lock,design,bench,mutants`` on trial 3's RTL passed design, bench
and mutants (29 of 30 and 16 of 20 caught; the lock was not compared in that checkout). The final RTL differs from trial 3 by the removal of the
south lanes' constant ``open_q`` and ``drop_q`` registers; on it the benches, the design
check, the reset check and the command loop were run again, and mutants were not.

Sign-off's early checks on this database (``signoff run --early``) pass lock, placement,
exceptions and sdc, and fail ``constrained``::

    fail crossings/func: core_clk to axi_clk: no bound on the paths to
         u_axi_regs.offset_high[12][13]$_SDFFCE_PN0P_/SI, u_axi_regs.offset_high[19][11]$_SDFFCE_PN0P_/SI and 4 more

Those six flops are the first of the six chains on ``axi_clk``, whose scan ports were
timed against ``core_clk`` (design review R3-22). CI runs the early check on the top's
synthesized netlist, which has no chains yet, and so does not see it. A false path on
the scan inputs in ``func`` and ``muted`` did not clear the item. With the flow giving
the ``axi_clk`` chains the last six ports, which is how placement 11 already has them,
and those ports timed against ``axi_clk``, the early check on the same database passes
lock, placement, constrained, exceptions and sdc, as does the one on the synthesized
netlist.
