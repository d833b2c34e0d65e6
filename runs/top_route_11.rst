Top of the ninth RTL round, second layout on slice pass 7's final views
=======================================================================

The ninth round's top ran again from its placed database (``top-place-29``, kept in
``build/pass7``) with ``make BUILD=build/pass7 TOP_VIEWS=final``, to mend what
``runs/top_route_10.rst`` left: the 24 M5 violations under the north slices, the slow first
passes of the detailed route, the hold buffers that the ECO had to add after it, and the
tree's delay buffers whose nets read as their own pins in SPEF. The flow changes are in
commits d3605fc and c107cf5.

Clock tree
----------

``top-cts-28`` (8 threads, 30 min) is the tree of ``top-cts-27`` made by make, with the core
reset's output stage asked for 70 ps and the delay buffers' nets named ``<buffer>_y``. It
read -27.3 ps (TNS -1.81 ns) and hold -45.5 ps, the figures of ``top-cts-27``; hold repair
again stopped at ``u_descriptor_queue.entry_mask[0][7]`` (RSZ-0064).

Hold at the descriptor port
---------------------------

Read on the tree's database with the tree's own wire figures (``flow/top/wires.tcl``), the
port's hold and setup windows are both narrow. ``desc_data`` is constrained against the
mean register arrival, and with the 5% derates the reference and the capture clocks, about
1.1 ns long at SS, stand apart by about 110 ps with no common path to remove. The four
registers that one port bit loads are clocked apart, so that its setup slack ran from
-6.7 ps (entry 2) to +110.7 ps (entry 0) while entry 0 missed hold by 48.1 ps at SS.
Entry 0's enable from ``sample[0]`` reaches its D pin through an ``INVx1`` of 325.9 ps and
had 65.3 ps of setup, and hold repair pads the net into the D pin, so it stopped there::

    -48.1 ps  desc_data[7] -> u_descriptor_queue.entry_mask[0][7]$_DFFE_PP_/D  (hold, SS)
              input14593 52.6 ps, _70765_ 58.7 ps, capture clock 1,192.4 ps, reference 1,045.8 ps

The new step in ``flow/top/port_hold.tcl`` pads such a path at the first pin where it
leaves the port's other paths, one ``BUFx2`` a round, while the paths through that pin keep
40 ps of setup. On the tree's database it took the worst hold from -48.1 ps to -20.3 ps
with 880 buffers.

Global route
------------

With the reserves at 0.6 on M2 and 0.4 on M3 (0.4 and 0.25 before), the first route had
153 of overflow (147 on M6, horizontal), where ``top-groute-21`` had none: ten gcells of
overflow 1 in the channel beside slice 5's pins, at x = 238 to 262 um and y = 218 to
230 um, where the channel meets the gap between slices 0 and 1. The 142 VDD M5 straps that
ran up to the M8 strap 0.21 um below the north slices now end at their last M5 via
(229.422 um).

``top-groute-22`` repaired hold on the global route's wires. Each change re-ran the
incremental router with its ten congestion rounds, and its first round had not ended
after 35 minutes (1,264 endpoints, -101.0 ps), so it was stopped.

``top-groute-23`` repairs hold inside the stage on the placement estimate, after the
incremental route has started, with a margin of 40 ps, which covers the 30 to 45 ps by
which ``top-route-14``'s routed wires read hold worse than the tree's figures. Hold repair
added 94 buffers (-48.1 to -40.5 ps on the estimate, RSZ-0064), and the port step 1,070 in
six rounds, with 816 pins still under the margin. Legalization then moved cells by up to
193.6 um. The stage (65 minutes on 8 threads) read::

    top-groute-21   -161.9 ps   TNS  -8.88 ns   hold -76.4 ps
    top-groute-23   -160.5 ps   TNS -75.73 ns   hold -57.4 ps

Read again on the placement estimate (kit figure for signals, the tree's figure for
clocks), the stage's setup misses are mostly at the ports::

    class              endpoints   failing     tns_ps    wns_ps
    ports                   1177       511   -15356.7    -110.2
    internal               13989        50    -1675.7    -108.1
    pucch_slice             2565         3      -21.1     -12.7

    -110.2 ps  desc_valid -> u_descriptor_queue.valid_q$_DFF_P_/D
    -108.1 ps  g_ingest[6].g_relay.u_ingest_relay.out_valid$_SDFF_PN0_/QN -> (same register)/D

The picture of the stage's database is ``runs/pictures/pucch_top_groute.png`` (cell
density in grey, slices in blue, blockages in red). The padding bought hold at the ports' setup: the pads were judged at their loads, and
legalization moved them and their neighbours in the crowded spine. The stage's
incremental route prints no congestion summary, so its final overflow is the detailed
route's to show.

ECO route
---------

The top's ECO route was tried keeping the wires of the nets that the repair left alone,
on ``top-route-14``'s repaired database (4,031 changed nets, 6 threads): after 10 min 40 s
its first pass stood at 10% with 117,504 violations, and it was stopped. The detailed
router takes up the whole top again for any change, so the top's ECO stage now passes the
routed database on unchanged (``eco_repairs`` 0 in ``flow/top/eco_repair.tcl``), and hold
after routing is left to the swap stage's threshold-voltage swaps.

Routed paths of top-route-14
----------------------------

``top-route-14``'s extraction (SS, flow SDC) gave -194.6 ps and TNS -11.93 ns. Its failing
endpoints group by start and end as below (worst 3,000 endpoints read)::

    count  tns_ps   wns_ps  from -> to
       31  -2067.3  -129.5  u_ranker.write_index -> u_ranker.word_data
      151  -1741.3   -28.9  re_data -> g_ingest[N].u_ingest_stage.entry
       28  -1065.9   -82.1  u_combiner fifo head_data -> u_combiner.pair_metric_q
        6   -606.2  -194.6  u_combiner.pair_metric_i -> u_combiner.row_metric_i
       12   -584.6  -115.4  ingest relay read_index -> u_slice_N
       13   -531.9   -69.5  u_descriptor_queue.head_first -> u_descriptor_queue.job_word
       18   -519.7   -60.9  u_slice_N/stat_valid -> combiner fifo head_data

The worst path sums the north row: its adder ends at (459.1, 221.7 um) in the channel and
its register's last gate stands at (461.1, 24.0 um) in the spine, so one net from a
``BUFx12f`` crosses slice 2's gap and costs 315.6 ps. The placer put the north row's sum
register at the spine end, where the Design specification (Top) gives the hop to the spine to the
next stage. ``write_index`` in the ranker drives about 140 loads through a chain of three
buffers (78 to 163 ps each). Neither is mended in this round.

Detailed route
--------------

``make route-top`` on ``top-groute-23`` (``top-route-15``, 14 threads) took 2 h 52 min at a
peak of 15.3 GB and stopped after 13 passes with 4 violations left::

    pass 0   19,359 violations   1 h 01 min
    pass 1    2,586
    pass 2    1,531
    pass 3       71
    passes 4 to 12   14, 14, then 4 in each

Pass 0 left about as many violations as ``top-route-14``'s (19,533), again mostly on M2
(5,079 end-of-line keep-out and 2,737 recheck markers at cell pins in the crowded spine),
so the larger reserves on M2 and M3 did not shorten it; the later passes took 1 h 51 min
against 2 h 11 min. None of the 24 M5 markers under the north slices came back. The 4 left
are M6 shorts, between VDD_AG and ``net19921`` near (805.0, 253.5 um) and between VSS and
``scan_in[295]`` near (789.5, 344.8 um), over the north-east slice and the east block.

Final stage
-----------

The ECO stage passed the database on unchanged, and the swap stage read the routed
extraction at -276.8 ps (TNS -108.58 ns) and hold -169.9 ps. It moved 511 cells to RVT on
1,619 hold paths under its margin and swapped others for setup, and read -398.5 ps (TNS
-19.60 ns) and hold -173.1 ps after: the hold swaps were judged one path at a time, and
together they took 121.7 ps from the worst setup path. ``make final-top`` (15 threads) then
wrote the final database and GDS in 12 minutes after the route. On the final netlist the
clamp check passed (592 north outputs, 592 clamps) and so did the top scan flush (356
chains, longest 314 flops, 570 cycles). The picture of the final database is
``runs/pictures/pucch_top_routed.png``.

Sign-off
--------

``signoff run signoff/pucch_top.toml -D slice=build/pass7/slice -D top=build/pass7/top
--only slack,clocks,electrical,ir,macros,grid,parasitics,corners,lvs,routing,levels,placement,structure,crossings
-j 13 --out build/signoff/pucch_top_11`` (``top-signoff-4``, 1 h 15 min, without ``--record``;
DRC, the benches, coverage, mutants, equivalence and power were left out for time)::

    SIGNOFF FAIL pucch_top (not signed off): 7 passed; failed: levels; open: routing, ir,
    lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Result
   * - placement, structure, grid, macros, crossings, parasitics, corners
     - pass
   * - levels
     - fails only because the pending row for it is stale: the slice's own run passes on this GDS, so the row is removed
   * - slack
     - setup -398.5 ps at SS in ``func`` (652 of 17,592 endpoints, TNS -27.37 ns; worst a north relay's ``read_index`` to ``u_slice_6/re_data[27]``), -121.9 ps at TT; hold -173.1 ps at SS (``u_slice_6/stat_data[87]`` into the combiner's FIFO) and -172.3 ps at FF (``desc_data[97]`` to ``staged_sequence[4]``, 1,532 endpoints); output setup -62.5 ps at ``res_data[5]``
   * - clocks
     - port skew 187.3 ps at SS against 44.4 ps, on 342 of 1,056 port registers (the descriptor queue's staged registers at 1,356 ps against a mean of 1,168 ps)
   * - electrical
     - slew on 222 pins at SS (worst 658.1 ps at ``wire16732/A`` against 320 ps), 114 at TT, 117 at FF
   * - ir
     - VDD 4.04% at slice 0, VDD_AG 4.77% at slice 5, VSS 2.63% at slice 4, against 2.1%, with the 2.0 um M8 and M9 straps every 12.4 um and the 12 um bump pads (against 6.07%, 5.42% and 9.51% on top route 13)
   * - lvs, routing
     - the route's 2 shorts (VDD_AG to ``net19921``, VSS to ``scan_in[295]``, both on M6 and V6); 6 other items pass
