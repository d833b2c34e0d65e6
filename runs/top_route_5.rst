Top route 13: M7 over the slices, the round-5 top on slice pass 4, and whole sign-off run 2
===========================================================================================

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

A first start with 11 threads and 20 passes was stopped after its initial pass (20 min,
38,654 violations), so that the route could end within the session: ten passes on 15
threads (``flow/top/route.tcl``) took 1 h 08 min, at a peak of 14.3 GB. Violations after
the initial pass and each of the ten::

    38654 13156 6477 3109 2607 2251 2104 2000 1880 1654 1415

(top route 12: 40,311 and then 8,031 4,469 1,655 1,343 1,133 1,039 992 900 797 after ten
passes). Of the 1,415 left, 1,062 are shorts, 130 cut spacing, 123 metal spacing and 83
end-of-line keep-out; 956 lie on M6, 155 on M5 and 118 on V6. 756 lie on the south
slices' outlines or over them, and 481 name a slice itself: wires on M6 along the
slices' upper edges and across them, where the global route, short of horizontal room
at the west end of the channel between the rows, left guides over the slices
(``The overflow left`` above). The violations of route 12 lay in the spine and along the
north row's lower edge.

Final stage and GDS
~~~~~~~~~~~~~~~~~~~

The final stage (``flow/top/final.tcl``) reads -404.1 ps of setup (TNS -39.0 ns) and
-162.4 ps of hold at SS, 304,697 um2 (81%). The GDS merges the top's routing with slice
pass 4's GDS; the picture is ``runs/pictures/pucch_top_routed_13.png``, with M7 now
running over the south slices.

Sign-off, partial (top-signoff-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pucch_top.toml -D slice=build/flow15/slice -D top=build/flow15/top
--only slack,clocks,electrical,ir,macros,grid,parasitics,corners,lvs,routing,levels,placement,structure,crossings
-j 15 --out build/signoff-top-13``, without ``--record``. DRC (1.5 hours at the top), the
benches, coverage, mutants, equivalence and power were left out for time.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Top route 13 (top-signoff-3)
     - Top route 12 (top-signoff-2)
   * - slack
     - setup -404.1 ps at SS (777 endpoints, TNS -41.2 ns), -149.4 ps at TT (5
       endpoints); hold -162.4 ps at SS, -138.8 ps at FF (344 to 650 endpoints)
     - setup -494.9 ps at SS (1,935 endpoints, TNS -168.8 ns); hold -143.9 ps at FF
   * - worst paths
     - setup: ``u_power_control.clamp_q[0]`` through slice 4's clamped ``job_ready``
       into ``u_descriptor_queue.job_ready_q[4]``; hold: ``u_axi_regs.offset_high``
       into ``u_descriptor_queue.fetched_row`` (the tree's imbalance above)
     - setup: ``south_word`` into the slices' ``job_data``; hold: the combiner's scan
       inputs
   * - electrical
     - slew over 320 ps on 293 pins at SS (worst 764.8 ps), capacitance on 18 pins; the
       port buffers pass
     - 537 pins, 41 pins, ``scan_out[275]`` without a buffer
   * - clocks
     - 17 of 24: port skew 85.4 ps on one register of 1,056
       (``u_result_queue.u_valid_sync.flag``), clock slew 80.3 ps on 2 pins at TT;
       ``axi_clk``'s port skew passes
     - 9 of 24: port skew 77.3 ps (213 registers) and 104.7 ps on ``axi_clk``
   * - ir
     - VDD 6.07%, VDD_AG 5.42%, VSS 9.51%, worst at the centres of slices 0, 4 and 1
     - VDD 4.30%, VSS 4.46% at the spine's clock buffers; VDD_AG passed
   * - lvs
     - 8 shorts, at the detailed route's violations
     - 4 shorts
   * - macros
     - the database's slice LEF now equals the routed slice's; the pending row for it
       covers nothing and is removed
     - 12 differences
   * - routing
     - 4 of 32 items, 266 shorts by sign-off's count; 1,350 M6 short markers, most
       between top signals and the slices' M6 supply straps along and inside slice 0's
       east edge
     - 18 of 22 items, 49 shorts

``grid``, ``parasitics``, ``corners``, ``placement``, ``structure`` and ``crossings``
pass. ``levels`` is open: the slice's own run (slice-signoff-4) stands as FAIL in its
report, from the two pending rows that were stale then and are removed since. The
verdict::

    SIGNOFF FAIL pucch_top (not signed off): 6 passed; failed: macros; open: routing, ir,
    lvs, slack, clocks, electrical, levels; not run: lock, design, bench, coverage,
    mutants, gatesim, size, equiv, rtl, frozen, antenna, power, drc, sdc, constrained,
    exceptions, rebuilt, goals, faults, record

``macros`` failed only on its pending row, which is removed. The drop moved from the spine's clock buffers into the slices, and grew on all
three nets, although the grid over the slices (M7 straps, their vias and the M8 and M9
mesh) is unchanged apart from the slice it lands on (pass 4 instead of pass 3) and the
spine's straps are denser. Why was not looked into in this session.

What the next run needs
-----------------------

* Horizontal room at the west end of the channel between the rows, or fewer nets there:
  the overflow left guides over the slices, and the detailed route's shorts follow them.
  The scan nets of the north slices and the north row's inputs share that end.
* A clock tree built on the wire model of the layers its nets take (M5 to M7), so that
  its balance holds on the routed wires.
* The IR drop inside the slices (9.51% on VSS), which rose from top route 12 on a grid
  over the slices that did not change.
* Hold repair after the tree does not reach the top's global route: a hold-only repair
  on top-groute-13's wires (in its own folder) had not finished a pass after 36 minutes.
* An ECO stage on the routed database for the violations left, and a DRC run.
* Flat timing, the scan flush and the clamp check on top route 13, which were not run in
  this session (they ran on top route 12, ``runs/top_route_4.rst`` and
  ``runs/own_checks.rst``).
