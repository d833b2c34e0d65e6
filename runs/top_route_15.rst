Top of the ninth RTL round, sixth layout: the cause of EST-0104, the build rebuilt again
=========================================================================================

The build folder of the previous session was lost again, with slice pass 7's rebuilt
databases and the fifth layout's tree database (``top-cts-30``) and legalized placement.
This record finds the cause of the EST-0104 stops of ``top-groute-28``
(``runs/top_route_14.rst``). The session that found it was cut off while it rebuilt the
slice, and its build folder was lost with it; the next session rebuilt slice pass 7 and
laid out the top's sixth layout with the mended global-route stage, as far as the figures
below.
EST-0104
--------

The estimator keeps a list of nets whose parasitics a change of the netlist made invalid.
Connecting or disconnecting a pin, creating a cell or swapping a master adds a net to it;
moving a cell does not, in the installed OpenROAD. A placement estimate empties the list,
and so does the end of a repair, which estimates the listed nets again; a global route's
estimate (``estimate_parasitics -global_routing``) does not. A repair, and the end of an
incremental global route, start by checking that the list is empty, and stop at
``[ERROR EST-0104] inconsistent parasitics state`` where it is not.

The port step (``pad_port_holds`` in ``flow/top/port_hold.tcl``) estimates at the start of
each of its eight rounds and then connects that round's pads through the database. On
``top-cts-30`` its eighth round padded 3 pins, and the step ended there, on its round
count, with those nets listed. The stage's next calls that check the list were the end of
the incremental route (the first two runs of ``top-groute-28``) and, with the full route
in its place, the first slew round's repair after the route's estimate (the third run).
``top-groute-27`` ran the same step on the previous machine without the stop; whether that
machine's OpenROAD build made the same check was not looked at.

Reproduced on the kit's small design ``gcd`` (ORFS's own flow to placement, then one
OpenROAD session): a placement estimate, one buffer connected through the database as the
port step does, detailed placement, a global route, its estimate and ``repair_design``:

    without a placement estimate after the pad:  [ERROR EST-0104] inconsistent parasitics state
                                                  (at repair_design)
    with one:                                     repair_design ends

The port step now ends with a placement estimate (``flow/top/port_hold.tcl``). It is
shared with the top's ECO repair stage, whose incremental route's end would have met the
same list.

Slice pass 7, third rebuild
---------------------------

``make BUILD=build/pass7 NUM_CORES=8 CPUS=0-7 final-slice`` at commit fd5f111, whose
slice flow and RTL are those of deb4bb6, gave every figure of slice pass 7 again:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Run
     - Figures (the same as ``runs/top_route_14.rst``'s)
   * - placed
     - slice-place-16
     - setup -64.8 ps, TNS -1.91 ns, 49 min from the start of synthesis
   * - clock tree
     - slice-cts-15
     - setup -0.7 ps, hold +8.3 ps
   * - global route
     - slice-groute-15
     - setup +1.9 ps, hold -1.1 ps, 53 min
   * - detailed route
     - slice-route-16
     - 30,628, 4,763, 3,162, 114, ... 1, 0 violations in eight passes, 1 h 55 min on
       8 threads (beside the rehearsal below on the other 7 cores)
   * - swap stage
     - slice-swap-6
     - 3 cells to RVT for hold, 22 cells swapped in place, setup +10.2 ps
   * - final
     - slice-final-10
     - setup +10.2 ps, hold +17.1 ps; GDS at 4 h 16 min from the start

Its sign-off (``slice-signoff-12``: ``signoff run signoff/pucch_slice.toml`` with
``--record``, 7 threads, 53 min) passed every check that applies, and left
``runs/signoff.csv`` unchanged, since every figure equals ``slice-signoff-11``'s::

    PASS  lvs          7 of 7 items passed, 775 s
    PASS  drc          3 of 3 items passed, 2663 s
    PASS  routing      6 of 6 items passed, 2791 s
    PASS  rtl          7 of 7 items passed, 3159 s
    SIGNOFF PASS pucch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed slice's abstract differs from the placed slice's only in the top edge of its
full-layer obstructions (y = 192.173 um against 191.993 um).

A rehearsal on the placed slice's views
---------------------------------------

While the slice was routed, the top's floorplan, grid and placement ran on the placed
slice's views, by the committed scripts called one by one into a folder of their own
(``top-gr-probe-6``, 7 threads). As on ``top-place-31``, the tree stopped at the core
reset's arrival check, since the placed views carry no clock latency; a copy of the tree
script outside the repository that skips that check built the tree, and the global-route
stage ran on it. Its timing means nothing (worst hold -38.5 ns), and what it was for, the
port step and the estimate after it, it never reached: hold repair inserted 13,150 buffers
and legalization failed (``DPL-0036``). Its first route left 933 of overflow (M6 907),
889 of it within 60 um of slice 7's north-east corner (x = 760 to 820 um, y = 380 to
430 um), on ``scan_in`` nets over the slice where M6 has no capacity, and about 60 where
the gap between slices 0 and 1 meets the channel (x = 255 to 262 um, y = 212 to 229 um;
``slice_job_data``, ``slice_cmd_data`` and the north relays' nets), the place that
``top-groute-27`` and ``top-groute-28`` also overflowed.

The sixth layout
----------------

``make BUILD=build/pass7 NUM_CORES=7 CPUS=8-14 TOP_VIEWS=routed``, started on the routed
slice's views while the slice's ECO stages ran. The top's synthesis on the placed slice's
views gave 48,189 cells again (8,210 sequential, SLVT 11.4%).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Stage
     - Run
     - Figures
   * - placed
     - top-place-33
     - setup -67.9 ps, TNS -0.34 ns, 18 internal endpoints failing (lane 6's relay loop
       from ``out_valid`` to itself, -67.9 ps; ``u_axi_regs.ar_held`` into the descriptor
       queue's ``port_ready``, -46.1 ps; ``head_first`` into ``job_word``, -38.0 ps);
       ports +12.8 ps; 30 min from the floorplan's start
   * - clock tree
     - top-cts-31
     - setup -113.4 ps, TNS -21.38 ns, hold -29.6 ps; internal 29 failing at -113.4 ps
       (``ar_held`` into ``port_ready``, and into the descriptor queue's ``sample``
       registers at -67.8 ps), ports 617 failing at -100.3 ps (TNS -20.56 ns; ``desc_data``
       into the queue's ``entry_mask`` registers, 217 endpoints; ``re_data`` into the
       ingest stages of lanes 0 to 7, up to -49.6 ps); 41 min; the core tree's registers
       at 891 to 930 ps at SS after two balance rounds (400 delay buffers)

The tree reads worse than ``top-cts-30`` (-62.5 ps, TNS -4.14 ns, ports 304 failing at
-28.0 ps), on the same RTL and flow but on the routed slice's views in place of the final
ones. The routed and final slices' abstracts are byte for byte the same; their timing views
differ in 129 values at SS, by up to 79.6 ps (``stat_data[33]``'s clock to output, 701.6 ps
routed against 622.0 ps final, which the slice's ECO repaired, and ``scan_out[23]``'s,
75.3 ps), and the final view asks up to 42.7 ps more hold at the ``scan_in`` pins, which the
top repairs against the routed view. The worst paths of ``top-cts-31`` are the top's own
(``desc_data`` into the descriptor queue, ``ar_held`` into ``port_ready``), which no slice
view times. The stage reports with the slow and fast corners loaded together. Timed with
one corner a session, as sign-off times, on the same placement estimate (an OpenROAD
session of its own on ``6_cts.odb``), the tree reads setup -74.2 ps (TNS -8.37 ns) at SS,
with 284 port endpoints failing (the AXI write channel's inputs into ``u_axi_regs``,
-74.2 ps; ``desc_data`` into the descriptor queue, -66.2 ps, through a hold buffer of
193.6 ps) and 8 internal at -10.9 ps, and hold -39.8 ps at FF. ``ar_held`` into
``port_ready`` has +144.9 ps there, against -113.4 ps in the stage's report with both
corners loaded; it is launched by the divided AXI clock, a generated clock, whose latency
a session with several corners can take from the wrong corner, which was not checked
further.
Why the ports read worse than on ``top-cts-30`` has not been traced.


The global-route stage (``top-groute-29``, 7 threads) started at 12:02 on the tree
database. Its first route left 243 of overflow after its ten rounds (M6 206, M4 24, M2 13),
91 of the 110 gcells in its congestion report at x = 240 to 280 um and y = 200 to 240 um,
where the gap between slices 0 and 1 meets the channel between the rows, and 7 near slice
7's north-east corner; ``top-groute-27`` and ``top-cts-30``'s first routes left 153 and 316
at the same place. Repair on its wires then inserted 791 buffers for slew on 596 nets and
7,601 for hold, which took the worst hold slack against the 40 ps margin only from
-56.9 ps to -45.0 ps (TNS -9.88 to -8.06 ns; ``top-groute-28`` inserted 105 on 8,938
endpoints under the margin, and why so many more went in here was not looked at);
legalization moved cells by up to 193.9 um. The port step padded 433 pins in eight rounds
(123, 110, 71, 69, 31, 24, 4, 1), ending, as on ``top-groute-28``, with pads in its last
round, and then made its closing placement estimate. After the pads' legalization the
stage routed the top again from the start: 453 of overflow (M6 331, M2 66, M4 52), with
the same EST-0026 warnings of routes missing to pins from the third of its rounds (over
1,000, the first on ``hold22932/A`` in ``_00000_``). The estimate on its wires and the
first slew round's repair then started without EST-0104, where ``top-groute-28`` stopped:
the stop's traced cause, and its mend, hold on the top.

The slew rounds then ran as written: the first repaired 391 slew violations with 378
buffers on 358 nets, legalization moved cells by up to 194.0 um, and the top was routed
again with 531 of overflow; the second inserted 328 buffers, and the last route left 689
(M6 560, M2 69, M4 56), the fourth route of the stage and the fourth rise (243, 453, 531,
689). The stage wrote ``7_groute.odb`` at 14:06 (2 h 04 min) with setup -217.2 ps (TNS
-49.77 ns) and hold -123.5 ps on its global-route estimate with both corners loaded. Timed
with one corner a session on the placement estimate, its database reads setup -88.3 ps
(TNS -9.52 ns) at SS (291 port endpoints, the AXI write channel's inputs at -88.1 ps and
``desc_data`` at -67.1 ps; 20 internal at -44.6 ps; two slice inputs from the combiner at
-88.3 ps) and hold -25.1 ps at FF. Overflow that rises with each route and setup this far
from met are not where a detailed route should start: the slew rounds' legalization moves
their buffers as far as the first repair's, so each round makes the long nets that the
next one repairs; where the 7,601 hold buffers stand against the overflow was not looked
at. No detailed route was started. The last route's congestion report, which the stage
wrote to a file named by a newline in the working folder (its routes after the first
named none; they now do), lists 536 gcells, 366 of them with no capacity: 300 at x = 200
to 280 um and y = 160 to 240 um, where the gap between slices 0 and 1 meets the channel,
and 233 within 80 um of slice 7's north-east corner, on ``scan_in`` nets over the slice,
as on the rehearsal.

Checkpoints
-----------

So that the next session can go on from this one's databases, a stage's result can now be
kept in the repository (``scripts/checkpoint.tcl``, the ``Makefile``'s ``checkpoint-*`` and
``restore-*`` targets, ``checkpoints/README.rst``): DEF, which holds none of the kit's
files, the global-route guides, the nets and cells kept from repair, and the stage's
reports. ``read_guides`` stores each net's guides in the reverse of the file's order, so
they are written reversed. Saved from the slice's global-route database, restored and
saved again, the DEF and guides came out byte for byte the same. The final slice
(``slice-final-10``) was saved (14.1 MB of DEF and 3.3 MB of guides, compressed) and
restored into an empty folder, and its final stage and GDS step ran again on it: the same
DEF, a GDS whose 19,363,957 records equal the run's but for the dates of the library and its
structures, a netlist with the same lines in another order, and views that list the same
pins in another order, with an area of 20,904.2 against 20,895.8 um2, whose cause was not
traced; the checkpoint therefore keeps the run's own views. The top's legalized placement
of ``top-groute-29`` (``7_groute_legal.odb``, with the first route's guides) was saved,
restored and saved again with the same DEF, guides and 592 kept nets (the north row's
clamp nets, held from repair); the first try stopped on a kept name whose backslashes a
list reading had dropped, and a restore from a counts file with one guide too many stopped
as it should. The top's detailed-route script, started on that restored database for
7 minutes, read its 668,433 guides and the tree's rule and began to route; whether a
detailed route on a restored database gives what it gives on the original was not
compared.

Where the work stood at this record's commit
--------------------------------------------

The sixth layout stands at global route (``top-groute-29``, above), kept as the checkpoints
``top-6_cts`` and ``top-7_groute`` with the final slice (``checkpoints/README.rst``).
Its detailed route, the reroute and ECO stages, the swap stage, the final database and GDS,
and the top's whole sign-off with ``--record`` have not run on any layout of the ninth round.

The times of this rebuild, from the committed files with both levels on their own cores:
the slice's GDS 4 h 16 min after the start of its synthesis, its routed views (which the
top's floorplan waits for) after 4 h; then the top's floorplan to placement 30 min, the
tree 41 min and the global route 2 h 04 min. By the earlier layouts' records the top's
detailed route takes 3 to 4 h, the ECO, swap and final stages about 45 min and its sign-off
about 1 h 15 min: nearly 12 h from an empty build folder to a signed-off top, against a
session of 8 h. Each of the last three sessions began without the previous one's build
folder, so the top's layout finishes only in a session that finds the previous one's
databases or restores them from the checkpoints above.
