Top route 3: balanced register trees, global route through the channels
=====================================================================

``make`` on the fourth round of top RTL (commit 84d22d7, unchanged since), in its own
build folder, on the views of slice route 2 for the clock tree and global route, with
the flow scripts of this commit. Placement was redone on the current scripts (run
``top-place-12``), since the tie-cell split and the AXI chains' ports had changed since
top placement 11.

Placement
---------

Placement 12 came out at -155.3 ps and -10.5 ns of TNS, against -139.6 ps and -0.86 ns
in placement 11 on the same netlist. The same two paths lead: the combiner's north row
sum (``pair_energy[2]`` to ``row_energy``, a 34-bit ripple carry of about 550 ps with
130 ps of wire at its start and 100 ps at its end) and the descriptor queue's record
masks behind one enable of 65 loads (149 endpoints). The ports (+40.0 ps) and the slice
boundary (+6.6 ps) pass.

Register trees
--------------

Top route 2 left each register tree spread over about 200 ps, and that spread became
its hold misses. ``balance.tcl`` now pads the trees after the builder, top down: each
tree buffer takes BUFx2 delay buffers in front of its input where all the registers
below it arrive early against the latest register of the clock, at SS and at FF alike,
a buffer being counted at 30 ps at SS and 15 ps at FF so that no pad overshoots. Two
rounds (run ``top-cts-12``)::

    balance round 1: 222 delay buffers
    balance round 2: 129 delay buffers
    balance, after: core_clk at slow: 6740 registers, min / 5% / median / 95% / max
                    898.8 939.0 951.9 964.8 978.1 ps
    balance, after: core_clk at fast: ... 503.0 510.2 529.7 566.7 587.2 ps
    balance, after: axi_clk at slow: 1983 registers, ... 936.8 956.3 967.1 977.4 995.7 ps
    balance, after: axi_clk at fast: ... 553.7 563.1 577.4 584.4 634.8 ps

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Registers, 5% to 95%
     - before padding
     - after padding
   * - ``core_clk`` at SS
     - 679.7 to 928.7 ps (249)
     - 939.0 to 964.8 ps (26)
   * - ``core_clk`` at FF
     - 379.6 to 550.6 ps (171)
     - 510.2 to 566.7 ps (57)
   * - ``axi_clk`` at SS
     - 661.9 to 772.7 ps (111)
     - 956.3 to 977.4 ps (21)
   * - ``axi_clk`` at FF
     - 414.5 to 486.4 ps (72)
     - 563.1 to 584.4 ps (21)

The spread at FF stays wider, because a pad buffer loses half its delay at FF while the
tree's long clock wires keep most of theirs. A first trial padded at SS alone and left
the far clusters 160 ps late at FF. Splitting the clock wires at 100 um
(``repair_clock_nets -max_wire_length 100``, 86 buffers) took the FF spread from 75 to
57 ps. Counting both corners changed no pad, since SS bound every node. The slice trunk
and the delay buffers at the ports then brought the slices' registers to 1,070.8 ps and
the top registers to 1,067.2 ps, and the ``axi_clk`` registers to 10.9 ps before them.

After the tree's repair::

    class              endpoints   failing     tns_ps    wns_ps
    internal               14991       121    -2456.4    -118.6
    ports                   1184       368   -13336.1    -117.4
    pucch_slice             2588         9     -252.0     -58.0

Hold repair found 3,017 endpoints and stopped on ``RSZ-0064`` at -105.5 ps after 27
buffers. The worst are ``desc_data`` into the descriptor queue's entry masks (about
350 endpoints): their registers sit at the end of the far branch, 160 ps after the
ports' reference at FF and near it at SS, so a hold buffer big enough at FF (about
200 ps at SS) would cost more than their 60 to 80 ps of setup slack. The port paths'
setup misses come from the 5% derate on a clock latency of about 1.07 ns, which the
ports' budgets do not share, and from the hold buffers on the AXI inputs.

Global route
------------

Top route 2 found the router keeping about 50 nets on M3 over the slices. The guides
and the congestion reports of this run and of trial routes on placement 11 show why:
the router gives the slices' area no capacity on any layer, M7 included, so every net
between the spine and the channel between the rows must pass the 12 um gaps between
the south slices, and M7 is used only there (1.3% of it). In the congestion report,
the cells over slice 2 carry ``capacity:0`` in both directions.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial, placement 11, no overflow rounds
     - overflow
     - vertical overflow over slice 2 (cells)
   * - as built
     - 122,198
     - 8,482
   * - M7 straps over the slices removed
     - 122,107
     - 8,475
   * - slice abstract without its M6 obstruction
     - 122,198
     - 8,482
   * - slice abstract without any obstruction
     - 132,645
     - 7,844
   * - the CUGR router (``global_route -use_cugr``)
     - 18,326 wire overflow, 16,174 nets
     - routes over the slices on M7

So the slices' obstructions and the top's M7 straps are not the cause; the router
closes the slices' area whatever their abstract says. CUGR does route over the slices
on M7, but on the clock-tree database it left 21,932 units of overflow on 21,534 nets
and, on its wires, a setup estimate of -2,138 ps, so it was not taken. This stays open
as a tool limit of the global router in this build, with the channels carrying all
top routes meanwhile.

This run's global route (10 + 10 rounds, 21 minutes on 8 threads)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1657551        414348           25.00%             4 /  1 / 5860
    M3             2758615        412904           14.97%             1 /  2 / 4989
    M4             2344857        617058           26.32%             5 /  0 / 1686
    M5             2272233        190541            8.39%             2 /  4 / 1070
    M6             1866184        414524           22.21%             4 /  0 / 993
    M7             2111049         28333            1.34%             0 /  0 /  0
    Total         13010489       2077708           15.97%            16 /  7 / 14598

The stage's timing repair was dropped for the top. On the global route's wires the
nets that overflow take long detours, which detailed routing does not keep: setup read
-1,007 ps (TNS -157 ns) at ``u_slice_3/job_data[33]`` and hold -372 ps, and setup repair
on that estimate ran 20 minutes without finishing its first pass. The stage now repairs
slew and capacitance only (182 slew and 9 capacitance violations, 173 buffers). Its
first attempt then stopped on ``GRT-0116``, because the incremental route after the
repair did not accept overflow; it now takes the stage's setting.

Detailed route
--------------

Detailed routing started at 07:12 on 10 threads, at a peak of 13.6 GB. Violations after
each pass::

    40311 8031 4469 1655 1343 1133 1039 992 900 797 681 567 555 487 300 269 234 384

The first two passes took 16 and 19 minutes, the next ten 4 to 9 minutes each, and
the passes from the fifteenth on grow longer (10 minutes, then over 14), as the router
works over the last violations in the channels, and the eighteenth rose again from 234
to 384. At this record's commit the route was in its nineteenth of 20 passes, so the top still has no routed database, GDS, sign-off
run or flat timing. Top route 2 (first pass on 7 threads: 52,441 violations in 30
minutes, about 1,000 after six passes) had the same overflow without the padded trees.
