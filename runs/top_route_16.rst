Top of the ninth RTL round, sixth layout: restored from checkpoints, judged one corner a session, three global-route trials
===========================================================================================================================

The build folder of the previous session was lost once more. This session began from the
checkpoints of ``checkpoints/`` and took the sixth layout's global route up again. None of
its three trials reached a database fit for detailed routing, so no detailed route ran;
this record gives what they measured and the causes that the trials and the judgements
between them found. The third is kept as the new checkpoint of the global route.

Restore
-------

``make BUILD=build/pass7 restore-slice``, then ``make BUILD=build/pass7 NUM_CORES=4
CPUS=0-3 -o build/pass7/slice/7_swap.odb`` with ``-o`` on the four kept views
``final-slice``, and ``make BUILD=build/pass7 restore-top`` with ``CHECKPOINT_STAGE`` at
``6_cts`` and at ``7_groute``: the slice's final database, extraction, netlist and GDS and
both top databases stood in the build folder four minutes after the first command, each
restore with the counts its checkpoint keeps (slice 375,634 cells and 125,441 routed nets;
tree 63,572 cells; global route 73,124 cells and 719,420 guides). Sign-off of the restored
slice was started and stopped after its structure, grid and placement checks had passed,
to give its cores to the trials below; the top's sign-off, which needs it, was not reached.

One corner a session, on the final slice's views
------------------------------------------------

Each database was timed in an OpenROAD session of its own with one corner loaded (the kit's
and the slice's SS or FF views), the flow SDC with ``clock_tree_built``, the scan ports'
setup left out as the flow leaves it, propagated clocks and the placement estimate, and
once with both corners loaded.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Database
     - SS setup, TNS
     - hold SS / FF
     - worst paths
   * - ``top-cts-31`` (tree)
     - -108.0 ps, -12.38 ns
     - -69.5 / -43.6 ps
     - ``ar_held`` into ``port_ready`` (-108.0 ps, of which 301.5 ps is one unbuffered
       net of 375 um with a slew of 909.9 ps); the AXI write channel's inputs (-88.6 ps);
       ``desc_data`` into ``entry_mask`` (-70.8 ps, through a hold buffer of 192.5 ps)
   * - ``top-cts-31``, both corners in one session
     - -108.0 ps, -12.38 ns
     - -71.0 ps
     - the same
   * - ``top-groute-29`` (global route)
     - -216.0 ps, -17.84 ns
     - -19.9 / -35.9 ps
     - lane 6's relay loop (-216.0 ps, through four wire buffers and three segments of
       148 to 176 ps), the AXI write channel's inputs (-102.3 ps)

The previous record gave -74.2 ps and -88.3 ps at SS for the same two databases with one
corner a session, on the routed slice's views, from a script that was not kept; with both
corners in one session the tree reads as with SS alone here, so those figures and the
"generated clock" named there as the cause of a difference stand corrected: the top's
``axi_clk`` is a clock of its own port, and no mixing of corners was found on these
databases.

The worst hold at SS is at the ports: ``desc_data`` into the descriptor queue's
``staged_slot``, captured at 1,230.3 ps against a reference register's early arrival of
1,077.8 ps. A port's budget counts from a reference pin, for which the timer takes no
reconvergence credit, so the 5% derates on a tree of about 1.15 ns at SS open about 110 ps
between the early and the late clock at every port register, against both its setup and
its hold. ``desc_data`` has 445 ps of the period outside; its paths need a hold pad of
about 110 ps at SS, and the pad that the flow's 40 ps margin puts in (192.5 ps late at SS)
leaves its setup short. The top's tree is that deep because its registers are brought to
the slices' registers (the trunk to each slice and about 480 ps of latency inside it):
seven delay buffers at the core clock's root and nineteen at the AXI clock's. The port
windows close only with a shorter tree, which a new tree or a slice with less internal
latency would give; neither was tried here.

Endpoints under the hold margin on the tree's database, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - margin
     - FF
     - SS
   * - 0 ps
     - 261 register, 246 ``desc_data``, 3 ``re_data``
     - 223 ``desc_data``, 4 register, 3 other ports
   * - 20 ps
     - 1,800 register, 388 ``desc_data``, 67 ``re_data``, 34 into output ports, 20 other
     - 246 ``desc_data``, 48 register, 6 other ports
   * - 40 ps
     - 8,705 register, 450 ``desc_data``, 374 ``re_data``, 96 into output ports, 14 into
       the slices, 48 other
     - 315 register, 252 ``desc_data``, 14 other ports

The 40 ps margin is what gave ``top-groute-29`` its 7,601 hold buffers: most of the
register paths under it meet hold with 0 ps.

Two global-route trials
-----------------------

Both ran ``flow/top/groute.tcl`` from the restored tree on the final slice's views, each in
a build folder of its own, with the slew rounds changed: each round repaired on the
placement estimate of the legalized cells, without a route between rounds, until a round
added no buffer or after four, and the top was then routed once with thirty rounds, the
aim being to stop the rise of overflow with each full route that ``top-groute-29`` showed.
``top-groute-30`` (7 threads, cores 8 to 14) kept the hold margin of 40 ps;
``top-groute-31`` (4 threads, cores 0 to 3) took 20 ps. Both were stopped in the last
repair on the global route's wires, 3 h 17 min after the start, once the figures below
showed that neither would be routed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - ``top-groute-30`` (40 ps)
     - ``top-groute-31`` (20 ps)
   * - first route, ten rounds
     - 315 overflow (M6 249, M2 40, M4 26)
     - 315, the same
   * - repair on its wires
     - 802 buffers on 598 nets for 863 slew violations
     - the same
   * - hold repair
     - 7,600 buffers (9,012 endpoints under the margin)
     - 1,031 buffers (1,866 endpoints)
   * - port step
     - eight rounds, as on ``top-groute-29``
     - seven rounds (126, 111, 58, 53, 32, 26, 4)
   * - after legalization, one corner a session
     - SS -179.9 ps (TNS -15.30 ns), hold -20.3 ps SS, -16.8 ps FF
     - SS -184.1 ps (TNS -14.53 ns), hold -21.4 ps SS, -22.9 ps FF
   * - slew rounds on the placement estimate
     - 1,145, then about 800 a round to the fourth (786)
     - 1,146, 820, 788, 785 (802, 699, 667, 664 violations)
   * - route after the rounds, thirty rounds
     - 2,177 overflow (M6 2,105)
     - 1,806 (M6 1,765)

The first route gave 315 of overflow where ``top-groute-29``'s gave 243 on the same tree
before its checkpoint; the restored database lists its nets and cells in DEF order, which
the router may take differently, and this was not traced. The two thread counts gave the
same first route and the same repair up to the hold step.

What the two trials showed:

- The slew rounds on the placement estimate do not converge: about 660 nets ask for
  repair again in every round, and legalization still moved cells by up to 129.7 um in the
  fourth. The change is not kept; ``flow/top/groute.tcl`` stays as committed.
- The overflow after the rounds lies over slice 7: 1,354 of the 1,624 congested gcells of
  ``top-groute-31`` (1,393 of 2,048 on ``top-groute-30``) are on ``scan_in`` nets, at x 760
  to 800 um and y 280 to 440 um, nearly all of them with no capacity. Slice 7 reaches to
  0.17 um of the die's north edge (y 230.41 to 422.92 um of 423.09), and the ``scan_in``
  ports of its chains (``scan_in[287]`` to ``scan_in[327]``) stand on that edge right above
  it, at x 747 to 798 um, while its ``scan_in`` pins lie on its south edge (y 230.41 um).
  Each such net starts in gcells that the slice closes on the horizontal layers, and each
  buffer that repair gives it is legalized off the slice. ``top-groute-29``'s 233 gcells
  near slice 7's north-east corner have the same cause. The ports belong where the nets
  can leave them, in the channel between the rows or at the edges beside the north row;
  that is a change to the top's floorplan, not made here; the third trial below keeps the
  nets from repair instead. The rest lies where the gap
  between slices 0 and 1 meets the channel (x 240 um, y 160 to 240 um), as before.
- The setup that the global route loses is lost before the slew rounds: after the first
  repair, the hold repair, the port step and their legalization the database reads
  -180 to -184 ps at SS against -108.0 ps on the tree, with either margin. Its worst path,
  ``south_word`` into ``north_word`` in the descriptor queue, has one segment of 360.7 ps
  behind a BUFx24, a net between repair buffers that legalization left long.
- The 20 ps margin takes the hold buffers from 7,600 to 1,031 and leaves hold at -21.4 ps
  (SS) and -22.9 ps (FF) against -20.3 and -16.8 ps with 40 ps, on the placement
  estimate; setup is no better with it. Whether the routed wires then keep hold within
  what the ECO stage can mend was not measured.

A third trial: the north scan nets kept from repair
---------------------------------------------------

``top-groute-32`` ran the stage as committed before these trials (a full route after each
of its two slew rounds), with two changes that the trials above justify: the nets between
the north row's scan ports and their input and output buffers (328, found from the
slice's ``scan_in`` pins) are kept from repair, so that no buffer is put on them over a
slice, and the hold margin is 20 ps. It ran in an OpenROAD session of its own,
``BUILD_DIR=build/pass7c/top SLICE_DIR=build/pass7/slice openroad -threads 14
flow/top/groute.tcl`` on cores 1 to 14, from 10:11 to 11:35 (1 h 24 min, against 2 h 04 min
for ``top-groute-29``). A ``make`` of the same target from a build folder with restored
databases went back to the slice's synthesis, since the restored slice has no stamps; it
was stopped at once and the files that it had begun were removed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - ``top-groute-29``
     - ``top-groute-32``
   * - first route
     - 243
     - 315
   * - repair on its wires
     - 791 buffers
     - 671 buffers on 539 nets (640 slew violations against 863)
   * - hold repair
     - 7,601 buffers (margin 40 ps)
     - 1,031 buffers (margin 20 ps)
   * - route after the port step
     - 453
     - 197 (M6 144)
   * - first slew round, then its route
     - 378 buffers, 531
     - 267 buffers (legalization moved cells by up to 98.0 um), 259
   * - second slew round, then its route
     - 328 buffers, 689
     - 228 buffers (95.3 um), 399 (M6 318, M2 40, M4 40)
   * - one corner a session, placement estimate
     - SS -216.0 ps (TNS -17.84 ns), hold -19.9 ps SS, -35.9 ps FF
     - SS -215.5 ps (TNS -17.11 ns), hold -20.3 ps SS, -23.1 ps FF
   * - the stage's own report, both corners
     - -217.2 ps, hold -123.5 ps
     - -204.5 ps (TNS -50.40 ns), hold -97.9 ps

Slice 7's congestion is gone: the last route's report lists 194 gcells, 141 of them where
the gap between slices 0 and 1 meets the channel (x 240 um, y 200 um), and 21 on
``scan_in`` nets. Its legalized database (``7_groute_legal.odb``) read the same timing as
``top-groute-31``'s (SS -184.1 ps, hold -21.4 and -22.9 ps), so keeping the scan nets from
repair changed no timing. Setup is where ``top-groute-29`` left it: lane 6's relay loop
(-215.5 ps), the descriptor queue's ``head_first`` into ``job_word`` (-186.7 ps) and
``south_word`` into ``north_word`` (-183.7 ps), each through nets that repair buffers left
long after legalization; the AXI write channel's inputs at -96.0 ps. Overflow still rises
with each route after the first legalization (197, 259, 399). The database is no place to
start a detailed route, but it is the best global route of the sixth layout, and it
replaces ``top-groute-29`` as the checkpoint ``checkpoints/top-7_groute`` (written by
``make BUILD=build/pass7c TOP_VIEWS=final CHECKPOINT_STAGE=7_groute checkpoint-top``,
restored into an empty folder with its counts: 66,201 cells, 59,674 nets, 676,289 guides).
The flow keeps both changes (``flow/top/groute.tcl``).

.. image:: pictures/pucch_top_groute_31.png

``top-groute-31``'s legalized database before its slew rounds (``7_groute_legal.odb``),
drawn by ``scripts/layout_picture.py`` with the congestion report of the route after the
rounds: slices in blue, placement blockages in red, cell density in grey and
the 1,624 congested gcells in orange, most of them along slice 7's east side (north-east)
and the rest where the gap between slices 0 and 1 meets the channel. The script now takes a
congestion report as its fourth argument and stops when it reads no gcell from it (seen on
a report without one).

A probe: setup repair with one corner loaded
--------------------------------------------

The stage repairs no setup on the global route, since repair on the route's wires with
both corners loaded had not finished its first pass in 50 minutes (top route 13). On
``top-groute-32``'s database, in an OpenROAD session with only SS loaded, on the
placement estimate, ``repair_timing -setup -setup_margin 0 -skip_pin_swap -repair_tns 20``
(14 threads) took 127 s, and 136 s in a second session that gave the same figures: it
repaired the worst fifth of 512 failing endpoints, removed 44 buffers, inserted 15 and
resized 634 cells (492 of them to another Vt), and took setup from -215.5 ps (TNS
-17.11 ns) to -45.2 ps (TNS -0.13 ns; -0.25 ns after a legalization that moved cells by up to
84.9 um, 209.4 um in all). Hold then read -90.1 ps at SS and -80.6 ps at FF, against -20.3 and -23.1 ps: the
worst are ``desc_data`` into the descriptor queue's ``entry_mask`` registers, whose hold
pads the repair took out, and the AXI write channel's inputs (-21.9 ps). Setup and hold of
the port registers cannot both be met in their present window (above); how many register
paths fell under hold was not counted. The repaired database was not routed; this points the next global route to a
setup repair one corner a session ahead of its hold repair, with the port registers'
window settled first.

Where the work stood at this record's commit
--------------------------------------------

The sixth layout stands at the checkpointed tree and global route (``top-cts-31``,
``top-groute-32``). Its global route is not fit for detailed routing (setup -215.5 ps at
SS one corner a session, 399 of overflow, most of it where the gap between slices 0 and 1
meets the channel). What stands between it and a detailed route is the setup that the
first repair and its legalization lose (-108.0 ps on the tree, -184.1 ps after them), on
nets that legalization leaves long between repair buffers, and the overflow that each
slew round's legalization adds. A setup repair with one corner loaded recovers most of the
first (probe above) at the price of the port registers' hold. The port paths' windows (the AXI write channel's inputs,
``desc_data``) need a shallower tree. The top's sign-off, with ``--record``, has not run on
a ninth-round layout.
