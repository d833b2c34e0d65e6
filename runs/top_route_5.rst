Top route 13: M7 over the slices, the round-5 top on slice pass 4, and whole sign-off run 2
==========================================================================================

This record covers two pieces of work of one session:

* top sign-off run 2, the first whole ``signoff run`` of the top (every check, with
  ``--record``), on the routed top of the fourth RTL round (top route 12,
  ``runs/top_route_4.rst``);
* top route 13, the fifth (frozen) RTL round of the top built again from synthesis on the
  views of the routed slice pass 4 (``build/flow15/slice``, ``runs/slice_route_5.rst``),
  with the changes that top route 12 and its sign-off called for. It runs in
  ``build/flow15/top`` with ``make BUILD=build/flow15``, on 8 threads.

Sign-off run 2 (whole, fourth round)
------------------------------------

``signoff run signoff/pucch_top.toml -D slice=build/flow-s3/slice -D top=build/flow11/top
-j 7 --record``, every check, from a checkout of commit e44fb81 (the fourth round's RTL)
with this session's configuration and pending list, in 1 h 31 min on 7 cores, as long as
its DRC (5,484 s on 766 of the die's 3,827 windows), which ran beside the other checks::

    SIGNOFF FAIL pucch_top (not signed off): 20 passed; failed: record; open: macros,
    routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen,
    antenna, rebuilt, faults

Passed: lock, design, bench (16 of 16), coverage, mutants, gatesim (24 of 24), size,
equiv, rtl (7 of 7), structure, crossings, placement, grid, power, corners, parasitics,
sdc, constrained, exceptions and goals. The open checks carry the figures of sign-off
run 1 and of the separate DRC and LVS runs (``runs/top_route_4.rst``): setup -494.9 ps,
hold -143.9 ps, slew on 537 pins, port skew 77.3 ps, IR 4.46%, 18 of 22 routing items,
4 LVS shorts, 20,740 V6 spacing and 321 M6 width markers, and the slice's LEF in the
database. ``levels`` reads no sign-off run of slice pass 3's GDS, whose own run was not
kept. The only failure is ``record``: the run wrote its 14 figures to ``runs/signoff.csv``
(the first ``pucch_top`` rows), and the pending row that stood for the missing record
then covered nothing, which sign-off counts as a failure. The row is removed; the figures
are committed with this record.

Why the top's global route took only the channels
-------------------------------------------------

Top route 3 (``runs/top_route_3.rst``) found the global router giving the slices' area no
capacity on any layer, M7 included, and its trials with changed abstracts did not change
that. Those trials read a changed LEF after the database, which keeps the abstract that
the floorplan read, so they tested nothing. The congestion report of top route 12 shows
the same: of its vertical entries over slice 2, 3,433 carry ``capacity:0``.

The router's obstruction step for a macro (``extendObstructions`` in OpenROAD's global
router) also closes a layer at either end of the routing range when the macro's
obstructions reach the layer next to it. The slice's abstract obstructs M1 to M6, and the
top routed up to M7, so M7 was closed over all eight slices. A trial on the tree
database of top placement 16, with the first route only (no rounds, 3 threads, 45 s)::

    top layer M7:  M7 resource 2,111,049, overflow M3 13,115, M5 3,295, M7 0
    top layer M8:  M7 resource 5,120,983, overflow M3 6,     M5 84,    M7 1,105
                   (M8 with an adjustment of 1.0, so that it takes no signal)

With ten rounds and the top layer at M8, the overflow was 14,138, all of it horizontal
(M2 5,053, M4 1,428, M6 7,612): over slices 2, 3 and 6 and in the channel between the
rows near them. The nets behind it run from cells in the gaps between the south slices
(for example ``place18920`` at x = 675 um, between slices 2 and 3) to cells in the next
gap (``_84412_`` at x = 477 um), straight across a slice, where only M8 runs
horizontally. Top placement 16 had put 20,789 of its 72,891 cells in the six gaps between
a row's slices, up to 190 um from the spine.

Changes
-------

* The top's global route runs up to M8, with M8's adjustment at 1.0, and the detailed
  route keeps to M2 to M7 (``flow/top/groute.tcl``, ``flow/top/route.tcl``).
* Hard placement blockages fill the six gaps between a row's slices; the channel west of
  slice 0, the channel east of slice 3 and the east block stay open to cells
  (``flow/top/floorplan.tcl``). A cell left in a gap by global placement is up to 96 um
  from a free row, so every legalization of the top reaches 110 um up and down (the
  default left 34 buffers unplaced, DPL-0036).
* The global route repairs timing again (setup with a 5 ps margin on the worst fifth of
  the endpoints, then hold with 10 ps), as at the slice.
* Placement buffers the outputs too: sign-off run 1 found ``scan_out[275]`` driven by a
  register with nothing between.
* Core grid: the stacked vias from the M5 straps to the M8 straps take six rows of cuts
  at 78 nm (``-cut_pitch 0.078 -max_rows 6``). The default arrays put V6 cuts 34 nm
  apart under the whole 1.6 um of the M8 strap and an M6 landing 1.6 um tall, the cause
  of run 12's 20,740 V6.S.1-2-3 and 321 M6.W.2 markers. In the new grid the M6 landing is
  0.21 x 0.422 um and the M7 one 0.188 x 0.444 um, read from the database.
* Core grid: the M5 straps are 0.216 um wide (0.12) and 5.4 um apart (10.8), for the
  4.46% drop at the clock buffers along the spine's north edge.
* The top's floorplan reads the routed slice's LEF (``Makefile``), which the database
  keeps, so that sign-off's ``macros`` check compares like with like. Synthesis stays on
  the placed slice's views, whose ports are the same.

Top route 13
------------

Synthesis gave the netlist of top placement 16 again (47,701 cells, 8,055 flops; the
files are equal). The die is 889.326 x 423.090 um on slices of 192.456 x 192.510 um; the
floorplan removed 4,281 row segments and 8,562 taps and end caps from the gaps.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 40

   * - Stage
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
     - Note
   * - placement (top-place-17)
     - -57.5
     - -0.81
     -
     - 304,090 um2, 81%; worst path in the descriptor queue (placement 16: +17.3 ps)
   * - clock tree (top-cts-17)
     - -107.9
     - -4.32
     - -43.3
     - 304,594 um2; hold repair left 2,281 endpoints under its margin (RSZ-0064)
   * - global route, first (setup repair stopped)
     - -284.8
     - -84.7
     -
     - setup repair started on 302 of 1,511 failing endpoints and was stopped after 50
       minutes without a finished pass
   * - global route, no repair, clocks on M2 to M8
     - -284.8
     - -84.7
     - -228.4
     - trial in its own folder, from the same tree database
   * - global route (top-groute-13), clocks on M5 to M7
     - -290.6
     - -26.4
     - -124.1
     - overflow 7,775 (M2 1,552, M4 750, M6 5,433, the rest under 20)

Placement lost 75 ps against placement 16, on the descriptor queue's paths; why was not
looked into.

The clock nets' layers
~~~~~~~~~~~~~~~~~~~~~~

The tree is built and balanced on M5's wire model (``set_wire_rc -clock -layer M5``), but
the first global route put the clock nets mostly on M2 and M3 (about 5,500 and 3,100 um
of guides against 200 on M5). The clock arrivals at the registers, read in ``openroad``
on the placement's estimate at the tree and on the global route's wires (read back from
its guides):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arrival at the registers (ps, SS)
     - at the tree
     - global route, clocks M2 to M8
     - global route, clocks M5 to M7
   * - core_clk, 5% / median / 95%
     - 1,121 / 1,137 / 1,167
     - 912 / 1,002 / 1,066
     - 869 / 937 / 973
   * - axi_clk, 5% / median / 95%
     - 1,188 / 1,204 / 1,217
     - 1,060 / 1,126 / 1,165
     - 928 / 976 / 1,006

The global route's wires give the tree 200 ps less insertion delay than M5's model, and
unevenly: its padded branches lose less than its long ones. With the clock nets on M5 to
M7 (``flow/top/groute.tcl``) the core registers' spread (5% to 95%) is 103 ps instead of
153 ps, against 46 ps at the tree. The remaining spread calls for a tree built on the
wire model of the layers the clock nets take; that was not tried in this run, which
kept the tree of top-cts-17. Read back from the guides, the worst setup paths run from
the AXI ports into ``u_axi_regs.ar_word``, whose clock arrives at 734.5 ps against the
ports' reference of 972.6 ps, and from the AXI registers into the descriptor queue.

The overflow left
~~~~~~~~~~~~~~~~~

Of the 7,775 units left, most are horizontal over slices 0, 4 and 5 and in the channel
between the rows west of x = 300 um. The nets behind them are the scan nets from the
west edge's scan ports to the north slices' ``scan_in`` pins (``net3565`` to slice 6
crosses slice 5 horizontally at y = 276 to 290 um) and spine nets to slices 4 and 5's
``job_data`` (``net21234``), which the router takes over slice 0 to the gap east of it,
since the channel between the rows is full at its west end. The channel is at most 12 um
by the plan, so its west end carries the scan nets of four slices and the north row's
inputs side by side.

Detailed route
~~~~~~~~~~~~~~

Started on the global route of top-groute-13 with 11 threads, 20 passes at most; first
pass at 10,389 violations when 30% done. Its outcome is added below when it ends.
