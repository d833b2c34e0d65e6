Top clock tree, first pass
==========================

``make final-top`` on top placement 9 (commit 9b5cf22) and the views of the routed
slice (slice route 2), on 8 threads. The clock tree stage finished and global routing
stopped on overflow, so the top has no routed database, GDS or sign-off run yet.

Clock tree
----------

``flow/top/cts.tcl`` builds both trees with the stock builder, which takes each
slice's internal latency from its view. The result is far from balanced::

    Clock core_clk
      527.1         network latency g_ingest[6].u_ingest_stage.allowance[10]$_SDFF_PN0_/CLK
              950.1 network latency u_slice_4/clk
        0.0   432.9 internal clock latency
    ---------------
      527.1  1383.0 latency
              855.9 skew

    Clock axi_clk
      287.1         network latency u_axi_regs.offset_high[21][16]$_DFFE_PP_/CLK
              820.1 network latency u_axi_regs.offset_low[24][1]$_DFFE_PP_/CLK
              633.0 skew

A slice's clock pin should see about 100 ps, so that its 433 ps of internal latency
meets the top registers at about 530 ps. The builder instead put the eight slice pins
on a branch of their own at up to 950 ps, so every path across a slice boundary
carries up to 850 ps of skew. The AXI tree spreads over 533 ps because the offset
table's registers lie along the spine as well as in the east block. The root delay
then brought the AXI mean to 69.9 ps before the core mean with 12 BUFx12.

After repair, with the scan ports' setup left out::

    tns max -25294.6
    wns max -133.9
    worst slack min -251.2

    class              endpoints   failing     tns_ps    wns_ps
    pucch_slice             2271       186    -5844.4    -133.9
    internal               14454        96    -2901.3    -130.5
    ports                   1158       378   -16548.8    -130.5

Hold repair started at -288.3 ps and 2,988 endpoints (the offset rows that the
descriptor queue fetches from the AXI registers, a crossing between the related
clocks) and stopped at -251.6 ps after 7 buffers and 104 resized cells.

The top's ``scan_en`` reaches 8,256 pins on one net (``GRT-0281``), as the slice's
does: the placement SDC holds it by case analysis, so ``repair_design`` leaves it
unbuffered.

Global route
------------

After 30 extra iterations (about 80 minutes, one thread busy), global routing gave up::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1323049        567698           42.91%             5 /  1 / 81266
    M3             2148448        662608           30.84%             1 /  6 / 27752
    M4             1970301        664717           33.74%             5 /  0 / 10886
    M7             1530947         49944            3.26%             1 /  1 / 40
    Total         10404708       2579527           24.79%            18 / 10 / 123380
    [ERROR GRT-0116] Global routing finished with congestion.

Usage is a quarter of the resources, so the overflow is local. 19,725 of the 40,000
reported cells have no capacity at all, and the most crowded 50 um squares are the
PLL keep-out at the die's south-west corner (1,295) and the west strip and the ends of
the spine beside it. Routes are being sent through cells that the keep-out and the
slices' abstracts close on M2 to M6; the next pass reads the congestion map against
those blockages and the slice pins' access before it runs the router again.

Next pass
---------

The slices' clock pins need a tree of their own that the builder does not rebalance:
buffers placed beside each slice pin, sized for the pin latency that the view's
internal latency leaves, and the builder run on the top registers only
(``clock_tree_synthesis -clk_nets``). The AXI registers of the offset table need a
leaf cluster of their own. ``scan_en`` and ``test_mode`` get buffer trees ahead of
repair at both levels.
