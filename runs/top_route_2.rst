Top placement 10, clock tree and global route 2
===============================================

``make`` on the RTL of commit f35fae8 (third round) and the views of slice route 2, on
8 threads, in its own build folder, with the flow scripts that commit 84d22d7 holds
(less the tie-cell repair at placement, which came after). Three changes from top
route 1 went in together, each from a finding of that run: a gap beside the keep-out,
a clock trunk of the flow's own for the slices, and buffer trees on ``scan_en``,
``test_mode`` and every input. The run reached global route with overflow left.

Floorplan
---------

Top route 1 overflowed by 123,380. Its worst squares were the PLL keep-out and slices
0 and 4, because the strip above the keep-out, which holds the scan ports, was joined
to the rest of the top only by the channel between the rows. That channel offers
about 600 horizontal tracks on M2, M4 and M6 to the strip's 600 scan nets and the
north row's own wires, and the router sent the rest through the keep-out and over the
slices on layers that they block.

The south row now stands 11.9 um further east, so that a gap runs from the strip down
to the spine beside the keep-out. The die is 887.814 x 423.090 um (875.934 before).

Placement
---------

``place.tcl`` now repairs with the flow SDC, which leaves ``scan_en`` and
``test_mode`` free, after ``buffer_ports -inputs``::

    [INFO RSZ-0027] Inserted 490 BUFx2_ASAP7_75t_R input buffers.
    [INFO RSZ-0038] Inserted 777 buffers in 315 nets.

Placed timing at SS in ``func`` (run top-place-10)::

    class              endpoints   failing     tns_ps    wns_ps
    internal               14544        73    -1440.6    -150.7
    ports                    755         0        0.0      26.8
    pucch_slice             2584         0        0.0      30.7

    -150.7 ps  u_descriptor_queue.job_word[10] -> u_descriptor_queue.north_word[0][77]

The ports (+26.8 ps) and the slice boundary (+30.7 ps) pass for the first time; the
descriptor queue's job word to the north registers is the one class left, which the
fourth round of top RTL answers (R3-18).

Clock tree
----------

Top route 1's builder put the slices' clock pins at 950 ps against 527 ps at the top
registers, while the slices' internal latency (433 ps at SS, ``max_clock_tree_path`` of
the view) asked for about 100 ps at the pins. ``cts.tcl`` now takes the four south
slice pins and the four north clock gates off the clock net while the builder makes
the registers' trees, then builds a trunk for them in the database: a root at the
port, repeaters about every 180 um along the spine and up the gap between slices 1 and
2, and one buffer for each pair of slices. The north gates move next to their slices'
pins. Pairs that arrive early take delay buffers, and delay buffers at the port bring
the earlier of the trunk and the registers' tree to the other::

    south_west: 757.2 ps after 10 delay buffers, latest 759.8 ps
    south_east: 750.1 ps after 10 delay buffers, latest 759.8 ps
    north_west: 759.8 ps after 0 delay buffers, latest 759.8 ps
    north_east: 741.2 ps after 4 delay buffers, latest 759.8 ps
    core_clk registers 1054.8 ps, slices' registers 1071.0 ps, after 10 delay buffers
    axi_clk registers 15.7 ps before core_clk registers after 13 delay buffers

Two faults of the builder had to be worked round. It skips a clock net that already
drives a buffer (``CTS-0105``), which is why the trunk is built after it; and
``insert_buffer`` numbers the names it is given, so the trunk is made with database
calls. A BUFx12 takes about 45 ps at SS, and the north pairs' path through the gap, the
channel and the gate is 760 ps long, so every register of the top now sits about
1.06 ns after the port. Before the delay buffers, the registers' own trees spread over
about 200 ps (``core_clk`` 777 to 980 ps, ``axi_clk`` 587 to 775 ps), with the east
block latest.

After setup and hold repair (run top-cts-10)::

    tns max -2581.7
    wns max -73.8
    worst slack min -202.7

    class              endpoints   failing     tns_ps    wns_ps
    internal               14110        54    -1315.2     -73.8
    ports                   1176        71    -1219.8     -56.2
    pucch_slice             2597         1      -46.7     -46.7

Setup went from -133.9 ps and -25.3 ns of TNS (top route 1) to -73.8 ps and -2.6 ns.
Hold is still far off. Hold repair stopped with ``RSZ-0064`` after two buffers, at
-202.7 ps over 2,429 endpoints: the AXI input ports, whose budget counts from the mean
``axi_clk`` arrival while their registers are up to 190 ps later, and the descriptor
queue's copies of the offset row from the AXI register file. Both follow from the
spread of the registers' own trees.

Global route
------------

``groute.tcl`` keeps less in reserve on the top than on the slice (0.4 on M2, 0.25 on
M3, 0.1 on M4 to M6, none on M7). In a trial of three rounds with the slice's settings
the overflow was 48,408, and with these after ten rounds 15,235. The stage now accepts
the overflow after ten rounds, so that detailed routing and sign-off can run::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1659588        413715           24.93%             4 /  1 / 4276
    M3             2758615        390663           14.16%             1 /  2 / 7911
    M4             2344857        632418           26.97%             3 /  0 / 1095
    M5             2272233        179419            7.90%             1 /  1 / 1693
    M6             1866184        419731           22.49%             3 /  0 / 453
    M7             2111049         24588            1.16%             0 /  0 /  0
    Total         13012526       2060534           15.84%            12 /  4 / 15428

In the trial's report, the horizontal overflow is in the channel between the rows
(x 250 to 350 um most), and the vertical overflow, in cells of no capacity, comes from
48 two-pin nets of repair buffers that run straight from the channel to the spine over
slices 1 to 3, most at x 750 to 850 um. They carry the descriptor queue's copies of the
offset row between the register file in the east block and the entries in the spine.
The router keeps them on M3 although M7 above them is almost empty (1.2% used); why it
does so was not found in this run.

Repair after global route, on the routed estimate, started from much worse setup than
the clock tree stage's placement estimate::

       0* | ... |  -367.284 |  -116808.3 |  -103771.5 |   1378 | u_descriptor_queue.job_word[1]/D
    final | ... |  -208.392 |   -79007.5 |   -26988.9 |    784 | u_combiner.pair_metric_q[2][32]/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 3481 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -316.884 | -130171.258 | u_slice_4/scan_in[14]

Hold repair then ran single-threaded for over an hour on the 3,481 endpoints without
a result, and the stage had not finished when this record was written. To give the top
a routed database in this session, detailed routing was started on a global route with
the same settings and without the stage's repair (10 rounds, 15,235 of overflow), from
a script outside the flow; its timing carries none of the repair above. Its first
pass of detailed routing took 30 minutes on 7 threads and left 52,441 violations at a
peak of 10.3 GB, and the router was still working on them when this record was
committed. The top therefore still has no routed database, GDS, sign-off run or flat
timing.
