Top of the ninth RTL round on slice pass 7
==========================================

The ninth round changes only the top: it mends the north ports' beats at a mute and the
descriptor port at an AXI reset. Synthesis
(``make BUILD=build/pass7 synth-top`` on slice pass 7's placed views, commit 8209515) gave
48,189 cells, 8,210 of them sequential, and sign-off's early checks of the synthesized
netlist passed (``sdc`` 30 of 30, ``constrained`` 26 of 26). The session's build folder
started empty, so the slice's routed views came only after its detailed route, three
hours in. To judge the round's placement before that, the top ran its floorplan and
placement on the placed slice's views (its LEF and timing), and its tree and global route
on those LEF with the routed slice's timing views. The stages were run by their scripts
(``flow/top/*.tcl``) on 3 or 4 threads in folders of their own. The placed slice's LEF has
the routed one's pins and outline, and its obstructions over M1 to M6 end 0.1 um short of
the routed one's in y, so these runs stand in for the layout and the database is not one
that sign-off would read. No detailed route, ECO or sign-off ran on the top.

Later finding (``runs/top_route_10.rst``): the routed slice's slow view that these runs
read gave the slice 273.3 ps of internal clock latency, against 460.1 ps in the final
slow view, so the trees below were balanced to a slice latency 187 ps short and their
clock and hold figures do not stand for the layout.

Placement
---------

``top-place-25`` read -197.8 ps (TNS -0.49 ns) on the descriptor queue's job word, from
its south copy to the copies for the north slices. Timing-driven global placement had
put one of the net's long-wire buffers in the channel west of slice 0, 170 um off the
straight route up the channel::

    -197.8 ps  u_descriptor_queue.south_word[0][30]$_DFFE_PP_/QN -> u_descriptor_queue.north_word[1][30]$_DFFE_PP_/D
        wire16127 (263.4, 24.6)  wire16126 (69.2, 117.2)  place13078 (257.4, 226.3)

Two changes were judged at placement:

- Soft blockages with rows in the gaps between a row's slices (``top-place-26``), so that
  legalization could put buffers there: -158.3 ps, TNS -0.98 ns, the same path with its
  buffer again at x 69 um. The buffer is placed by global placement, not by legalization,
  so the gaps stay closed to cells.
- The result port's handshake at its pins (``top-place-27``). The second worst path ran
  from ``res_ready`` on the east edge (889.2, 208.0) to ``u_result_queue.u_valid_sync.flag``
  through gates that global placement had pulled 190 um south to ``held`` and
  ``word_ready`` at (743, 21), so the input crossed that distance twice (-20.0 ps, 313 ps
  of wire). ``flow/top/global_place.tcl`` now moves the cone from ``res_ready`` to its
  first registers (11 cells, the port's buffers among them) beside the pins after global
  placement. The port class then read +19.1 ps with no failing endpoint, and the
  descriptor path stayed at -197.8 ps.

Clock tree
----------

``top-cts-23``, on ``top-place-27`` with the routed slice's timing views, balanced the slices'
pairs to within 22 ps (pins at 609.0 to 631.0 ps at SS, 7, 7, 0 and 3 delay buffers in
front of the pairs' last repeaters) and put the core registers at 945.4 ps against the
slices' registers at 925.6 ps after 8 delay buffers at the port. Setup repair stopped at
-91.5 ps, and hold repair at -36.4 ps with one buffer (RSZ-0064)::

    class              endpoints   failing     tns_ps    wns_ps
    internal               14383       301    -7776.0     -91.5
    pucch_slice             2171         6     -160.0     -33.2
    ports                   1177        33      -72.3      -8.7

The same tree on ``top-place-25``, without the move (``top-cts-24``, same RTL and views),
read -175.6 ps (TNS -13.00 ns) and hold -6.1 ps::

    class              endpoints   failing     tns_ps    wns_ps
    pucch_slice             1891        26    -1071.3    -175.6
    ports                   1180       101    -4651.1    -152.1
    internal               14660       259    -7280.3     -90.4

so the move takes the port paths from -152.1 ps to -8.7 ps. Hold repair there went on
down to the design's worst setup slack, as in ``top-cts-22``, and took the slice paths to
-175.6 ps. With the move it stopped at -36.4 ps (RSZ-0064), which fits a floor at the
worst setup slack of -91.5 ps; which paths held it there was not traced. The worst paths
start at the core reset's synchronizer and end at registers across the die
(``u_command_issue``, ``u_result_queue.word_ready``, the combiner's FIFOs), and 176 of the
failing endpoints are in the descriptor queue::

    -91.5 ps  u_core_reset_sync.rst_out_n$_DFF_PN0_/QN -> u_command_issue.cmd_valid[0]$_SDFF_PN0_/D
    -91.1 ps  u_core_reset_sync.rst_out_n$_DFF_PN0_/QN -> u_result_queue.word_ready$_SDFF_PN0_/D
    -90.3 ps  u_core_reset_sync.rst_out_n$_DFF_PN0_/QN -> u_combiner.g_pin[1].u_fifo.ready_q$_DFF_P_/D

The reset's far loads need copies of the synchronized reset near them, as the result
register and the ingest lanes have, which is an RTL change and was not made in this
round, whose RTL changes are only the two mends.

Global route
------------

``top-groute-20`` had no overflow after its first route (10.3% of the resources used),
and repair buffered 530 nets for slew (669 buffers, 287 cells resized). Legalization then
moved cells by up to 167.9 um. Setup at the end of the stage read -112.0 ps (TNS -4.00 ns)
and hold -48.8 ps. The overflow after repair and the paths at this stage were not read
out in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - eighth round on pass 6 (top-place-24, top-cts-22, top-groute-19)
     - ninth round on pass 7, stand-in LEF (top-place-27, top-cts-23, top-groute-20)
   * - placed setup, WNS and TNS
     - -7.2 ps, -0.01 ns
     - -197.8 ps, -0.46 ns
   * - setup after the tree, WNS and TNS
     - -129.6 ps, -5.57 ns
     - -91.5 ps, -8.01 ns
   * - hold after the tree
     - -14.7 ps
     - -36.4 ps
   * - port paths after the tree
     - -129.6 ps, TNS -5.10 ns
     - -8.7 ps, TNS -0.07 ns
   * - overflow, first route
     - 0
     - 0
   * - setup at global route, WNS and TNS
     - -156.9 ps, -16.87 ns
     - -112.0 ps, -4.00 ns
   * - hold at global route
     - -65.4 ps
     - -48.8 ps

The detailed route was not started, since setup and hold at global route are far from
met. The picture of ``top-place-27`` is ``runs/pictures/pucch_top_placed.png``.

What was not run
----------------

The top on the routed slice's LEF, its detailed route, ECO, final stage and sign-off, the
IR drop on the new grid, DRC and LVS, and the acceptance checks on final netlists (flat
timing, clamp check, power cycle, command loop, scan flush) have not run on the ninth
round.
