Top of the ninth RTL round on slice pass 7's final views
=======================================================

The ninth round's top (synthesis of commit 8209515, 48,189 cells, on slice pass 7's placed
views) ran again from its floorplan in ``build/pass7`` with ``make BUILD=build/pass7
TOP_VIEWS=final`` on 8 threads, on the final slice's LEF and timing views, which the stand-in
runs of ``runs/top_route_9.rst`` did not have.

Slice views
-----------

``make abstract-slice`` wrote the final slice's views one corner a session from its final
database and extraction. The LEF equals the routed database's byte for byte. The slow
view's internal clock latency (``max_clock_tree_path``) is 460.1 ps, against 273.3 ps in
the routed database's slow view that the stand-in runs used (fast 281.3 ps in both;
sign-off's mean arrival of the slice at SS is 486 ps). The routed views had been written
while the slice's ECO had not yet written its extraction, so ``flow/slice/abstract.tcl``
extracted in its own session; written out and read back as SPEF, the same extraction gives
460.1 ps (a rerun of that branch in this session, commit e210c87, which now always reads
the extraction back). The stand-in runs therefore balanced the top's tree to a slice
latency 187 ps short, and their clock and hold figures do not carry over.

``make views-slice`` handed off the slice's views (``build/pass7/views/slice``): its
abstracts equal those the top reads, and its IR maps read the sign-off run's drop (VDD
0.276%, VSS 0.25%). The same make streamed the slice's GDS again from the final DEF, which
gave a file of other bytes, so sign-off was run again on it (``slice-signoff-9``, below).
The slice's reset check on its final netlist passed (``make reset-check-slice
RESET_STAGE=8_final``: 3 control outputs known in 32 idle cycles after a reset of 8
cycles).

Placement
---------

``top-place-28`` (``flow/top/global_place.tcl`` as at commit f535681) read -161.3 ps (TNS
-0.76 ns) placed, on the job word again: each bit of a south copy drives a south pair's
pins in the spine and the logic of the two north copies in the channel on one net, whose
Steiner tree turns at slice 0's pin, so the repeater from timing-driven placement stood
west of slice 0 at (69.2, 93.2 um), 230 um off the straight way up::

    -161.3 ps  u_descriptor_queue.south_word[0][26]$_DFFE_PP_/QN -> u_descriptor_queue.north_word[1][26]$_DFFE_PP_/D
        _46257_ (421.0, 24.0)  place12938 (358.5, 24.0)  wire16027 (284.7, 24.6)  345.1 ps
        wire16026 (69.2, 93.2)  281.9 ps  place12937 (233.8, 226.3)

Global placement now gives the channel loads of each such net a buffer of their own at the
net's driver (134 nets, commit 0014a33). ``top-place-29`` read -55.4 ps (TNS -0.21 ns), with
no failing job-word path; its worst paths are a north ingest relay's valid flag and the
result flag's synchronizer input::

    class              endpoints   failing     tns_ps    wns_ps
    internal               15078        10     -211.6     -55.4
    ports                    834         0        0.0      11.1
    pucch_slice             1819         0        0.0     129.4

    -55.4 ps  g_ingest[6].g_relay.u_ingest_relay.out_valid$_SDFF_PN0_/QN -> g_ingest[6].g_relay.u_ingest_relay.out_valid$_SDFF_PN0_/D
    -51.7 ps  u_result_queue.held$_SDFF_PN0_/QN -> u_result_queue.u_valid_sync.flag$_DFF_PN0_/D

Its global placement ran in a folder of its own (``build/pass7f``) on the same grid
database with the same command and thread count, and the database was taken into
``build/pass7`` with stamps rewritten by make. The clamp check on its netlist passed (592
north outputs, 592 clamps), and so did the scan flush (``make scan-flush-top SCAN_STAGE=5_place``:
356 chains with the slices' chains as models, longest 314 flops, 570 cycles). The picture is ``runs/pictures/pucch_top_placed.png``.

Clock tree
----------

``top-cts-25``, the tree of ``top-place-28``, was stopped at the start of its setup repair
(-305.7 ps, TNS -60.3 ns), once ``top-place-29`` had shown the job word mended.

``top-cts-26`` (tree of ``top-place-29``) brought the slices' pins to 613 to 635 ps at SS
(10, 10, 0 and 3 delay buffers in front of the pairs' last repeaters), and the core
registers to 1,075.6 ps against the slices' registers at 1,082.0 ps (pins plus the view's
460.1 ps) after 7 delay buffers at the port; the AXI registers came within 2.9 ps of the
core registers after 19. Setup repair took the design from -218.7 ps (TNS -56.9 ns, worst
at the enable of the clock gate of slice 4) to -17.1 ps (38 buffers, 937 cells resized,
634 of them by threshold voltage, 2 cloned). The core reset's output stage was then at
+10.9 ps, so the new step (commit 0014a33) moved it by 9.1 ps only (1,102.5 to 1,098.6 ps,
+14.2 ps). Hold repair went from -179.8 ps (TNS -71.5 ns, at ``u_axi_regs.ar_word[8]``) to
-46.0 ps (TNS -4.68 ns) and stopped (RSZ-0064). After legalization the stage read::

    class              endpoints   failing     tns_ps    wns_ps
    internal               13964        32     -480.5     -38.0
    ports                   1150       202    -1650.2     -19.9
    pucch_slice             2617         0        0.0      10.6

    -38.0 ps  u_core_reset_sync.rst_out_n$_DFF_PN0_/QN -> u_power_control.clock_enable[1]$_DFF_P_/D
    -19.9 ps  re_data[153] -> g_ingest[4].u_ingest_stage.entry[1][25]$_DFFE_PP_/D

with hold at -45.5 ps. The core reset's paths lost 52 ps in that legalization, after the
step had judged them; its margin of 20 ps does not cover that.

Hold repair stopped at ``u_descriptor_queue.entry_mask[0][7]``, a register that
``desc_data[7]`` loads directly. Read again in a session of its own (both corners, placement
wires, but with the kit's M5 figure for clock wires rather than the tree's M5 to M7 mean of
``flow/top/wires.tcl``, so its latencies came out about 75 ps longer at SS than the tree's
own), 411 of the 652 endpoints below zero for hold were behind ``desc_data``; on that
register the port's reference register and the capture clock stood 153 ps apart with the
5% derates (early 1,089.0 ps, late 1,242.4 ps at SS), and the register had 62.4 ps of setup
slack from the queue's own ``sample[0]``, less than the miss plus the 12 ps hold margin, so
repair could not pad the input. Those figures come from the other wire figure and stand
only for the kind of path.

Global route
------------

``top-groute-21`` had no overflow after its first route (10.4% of the resources used).
Repair buffered 568 nets for slew (684 buffers, 304 cells resized), and legalization moved
cells by up to 167.4 um. The stage read -161.9 ps (TNS -8.88 ns) and hold -76.4 ps; it
reports no paths. Read again on placement wires with the kit's clock-wire figure (-134.0
ps there, so not the stage's own figures), the worst paths run from slice 2's ``stat_valid`` to the enables
of the combiner FIFO's spare register (119 endpoints, -134.0 ps), through two hold buffers
that the tree's hold repair had put there (127.5 and 107.0 ps at SS)::

    -134.0 ps  u_slice_2/stat_valid -> u_combiner.g_pin[2].u_fifo.spare_data[17]$_DFFE_PP_/D
    -86.8 ps   u_combiner.pair_metric_i[2][19]$_DFFE_PP_/QN -> u_combiner.row_metric_i[1][33]$_DFFE_PP_/D

The detailed route was started on this database although setup and hold are not met,
since no top has been routed since the fifth round and its routing, DRC, LVS and IR drop
on the current floorplan and grid were unknown.

A second tree (``top-cts-27``, on the same placed database, run by the script directly in a
folder of its own on 3 threads) asked the core reset's output stage for 70 ps of slack
in place of 20: the step moved it by 60.0 ps (1,102.5 to 1,042.5 ps), its paths read +74.3
ps with hold +37.6 ps, and after hold repair and legalization the stage read -27.3 ps (TNS
-1.81 ns), hold -45.5 ps, with 15 failing internal endpoints against 32 and no core reset
path among them. Its figures up to the reset step equal ``top-cts-26``'s, so the thread
count did not change them.

Detailed route
--------------

``make route-top`` (12 threads) on ``top-groute-21``:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 19,533 (9,194 of them end-of-line keep-out and recheck markers on M2)
     - 1 h 05 min
   * - 1
     - 3,071
     - 1 h 18 min
   * - 2
     - 1,971
     - 13 min
   * - 3
     - 123
     - 8 min
   * - 4
     - 45
     - 3 min
   * - 5 to 8
     - 32, 29, 28, 28
     - under 1 min each
   * - 9
     - 24
     - 9 min
   * - 10 to 13
     - 24
     - under 1 to 7 min

The route took 3 h 16 min in all (12 threads, peak 25.3 GB) and stopped after pass 13
with 24 violations, all on M5 at y 230.20 um, along the north row's lower edge: 20 spacing
and 4 shorts between VDD and signal wires that come up to the north slices' pins (job and
command words, north outputs before their clamps)::

    Metal Spacing  slice_job_data[169] / VDD    (266.640, 230.200) - (266.664, 230.245) on M5
    Short          slice_cmd_data[153] / VDD    (293.616, 230.197) - (293.640, 230.200) on M5

They sit on the top's VDD metal under the edge of the north slices, whose own supply is
VDD_AG; that shape was not traced in this run. The first two passes took 2 h 23 min, the
rest 53 min.

ECO
---

The ECO stage (``flow/top/eco_repair.tcl``, all three corners on the routed database's
extraction) read -194.6 ps (TNS -11.93 ns), hold -89.0 ps and 308 slew violations before
repair, the worst slew 980.7 ps at ``wire16183/A`` against 320 ps. Repair inserted 254
buffers for slew and capacitance (23 cells resized) and 1,218 hold buffers; hold stayed at
-89.0 ps (TNS -4.43 ns) at ``u_descriptor_queue.valid_q`` and stopped there (RSZ-0064). The
changes took the wires off 1,996 of 4,031 changed nets. Reading that extraction, OpenSTA
warned (STA-1652) that it found no pin ``clock_pad_core_clk_333:8`` and more such nodes:
each delay buffer of the tree's balance drives a net of its own name, so its SPEF nodes
read as that instance's pins, and those clock nets may have been timed without their
wires. That was not traced further.

The ECO's detailed route of the changed nets (``flow/top/eco.tcl``, 15 threads) worked
like a whole route: its pass 0 stood at 40% with 5,656 violations after 21 min 42 s. It
was stopped there, since with the swap and final stages and sign-off after it, it could
not end within the session; its database before the route (``7_eco_repair.odb``) is kept
in the build folder. The swap stage,
the final stage, the GDS, sign-off, IR drop, DRC, LVS, flat timing and the acceptance
checks on final netlists did not run on this round.

What the next round needs, from these runs
------------------------------------------

- Detailed routing: the first two passes took 2 h 23 min, mostly end-of-line and
  recheck markers on M2 in the spine and channels; the global route keeps 40% of M2 and
  25% of M3 (``flow/top/groute.tcl``). The 24 violations left are on M5 where the core
  grid's VDD stripes in the channel end at y 230.200 um, 0.21 um below the north slices,
  under the slices' bottom-edge pins.
- Setup: slice outputs into the combiner (``stat_valid`` to the spare registers' enables)
  carry hold buffers from the tree's hold repair and fail at global route; the top has no
  setup repair after the tree.
- Hold: the descriptor queue's registers, which ``desc_data`` loads directly, are clocked
  late in the core tree, and their setup slack from the queue's own registers leaves hold
  repair no room (RSZ-0064 at the tree and at the ECO).
- The core reset's output stage now asks for 70 ps (``top-cts-27``).
- The tree's delay buffers drive nets named as the buffers themselves, which the SPEF
  reader takes for pins (STA-1652).
