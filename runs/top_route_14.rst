Top of the ninth RTL round, fifth layout: the build rebuilt, M7 pairs every 3.6 um, slew repaired after legalization
===================================================================================================================

The build folder of the previous session was lost with every database in it, among them
``top-final-5`` and its sign-off runs, and the detailed route ``top-route-17`` of
``top-groute-27``, which had ended its first pass with 22,436 violations when the session
stopped. This record rebuilds both levels from the committed files and starts the top's
fifth layout with three changes of the flow: M7 straps every 3.6 um over the slices, the
north row's scan ports spread to match, and a repair of slew and capacitance on the global
route's wires after legalization.

Slice pass 7 again
------------------

``make BUILD=build/pass7 NUM_CORES=8 CPUS=0-7 final-slice`` at commit deb4bb6 gave every
figure of slice pass 7 (``runs/slice_route_9.rst``), whose flow it runs unchanged:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Run
     - Figures (pass 7's were the same)
   * - synthesis
     -
     - 116,785 cells, 12,859 flip-flops
   * - placed
     - slice-place-15
     - setup -64.8 ps, TNS -1.91 ns
   * - clock tree
     - slice-cts-14
     - setup -0.7 ps, hold +8.3 ps
   * - global route
     - slice-groute-14
     - setup +1.9 ps, hold -1.1 ps (40 min)
   * - detailed route
     - slice-route-15
     - 30,628, 4,763, ... 1, 0 violations in eight passes, 68 min on 8 threads
   * - ECO
     -
     - no net changed, the routed wires stand
   * - swap stage
     - slice-swap-5
     - 3 cells to RVT for hold, setup +10.2 ps
   * - final
     - slice-final-9
     - setup +10.2 ps, hold +17.1 ps

Sign-off of the rebuilt slice and the extraction that rewrote its wires
-----------------------------------------------------------------------

The sign-off command on this machine (``signoff`` 1.6d) judges more than the one that
passed slice pass 7 (``slice-signoff-8``): its routing check has 22 items, among them the
router's rules read on the GDS's wires, where it had 6, and LVS compares the database's
wires with the GDS's. Its run on the rebuilt slice (``slice-signoff-10``, with
``--record``, 7 threads, 37 min; the recorded figures equal those of ``runs/signoff.csv``)
gave SIGNOFF FAIL with 25 checks passed and three failed::

    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 50.736 28.665 um, ...
    FAIL  drc          2 of 8 items passed
            fail rule/M2.S.6: 238, rule/M3.S.6: 1612, rule/M4.S.2: 4, rule/V1.M2.EN.2: 25764, rule/V1.S.3: 20 (80 of 400 windows)
    FAIL  routing      5 of 22 items passed
            38,391 markers: minimum area on M2 26,409, M3 1,086, M4 618, M5 127; corner spacing on
            M3 7,455, M4 1,677, M2 925, M5 38, M6 2; end of line and spacing 54

The detailed route had ended with no violation, so the markers came later. The router's
own rule check (``drt::check_drc``) on one 15 um square of the slice (x 15 to 30 um, y 40
to 55 um) gave 2 markers on ``7_route.odb`` and 19,192 on ``7_eco_repair.odb``, and the
ECO repair had changed no net. Taken step by step on ``7_route.odb``, the wires kept their
5,786,147 entries and 13,021,145 units of length through the views, ``remove_fillers``,
the incremental global route and legalization, and fell to 1,059,794 entries and
5,917,384 units in ``extract_parasitics``: OpenRCX rewrites the wires that it extracts,
and the ECO repair and the swap stage wrote their databases after extracting in the same
session. Every final database of both levels that these stages made, slice pass 7's and
the top's layouts among them, carries the rewritten wires. The extraction now runs in a
session of its own that writes no database (``flow/common/extract.tcl``), and the stages
from the ECO repair on ran again (``make BUILD=build/pass7 NUM_CORES=8 CPUS=8-14
final-slice``): ``7_eco.odb`` now holds the routed wires, 5,786,147 entries.

The 7 wires missing from the GDS are the 7 places where KLayout's DEF reader joined
short-edged M2 paths while streaming (its 7 warnings in the GDS step's log, at the same
points); they are not yet mended.

Sign-off on the final slice with the router's wires (``slice-signoff-11``, with
``--record``, 7 threads, 41 min) passed every check that applies, with the figures of
``slice-signoff-8``, which ``runs/signoff.csv`` keeps unchanged::

    PASS  lvs          7 of 7 items passed, 732 s
    PASS  drc          3 of 3 items passed, 2015 s
    PASS  routing      6 of 6 items passed, 2263 s
    PASS  rtl          7 of 7 items passed, 2487 s
    SIGNOFF PASS pucch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +9.5 ps at SS, hold +6.6 ps at FF, IR drop 0.276% (1.93 mV), 26 of 30 and 16 of
20 mutants caught. The GDS step's log now has no joined path, and the router's own rule
check on the same 15 um square of the final database gives the 2 markers of the routed one.

The top's synthesis on the placed slice's views gave 48,189 cells (8,210 sequential, SLVT
11.4%), as in the ninth round.

M7 over the slices
------------------

``top-signoff-7`` read IR drops of 2.26% (``VDD``), 2.76% (``VDD_AG``) and 2.57% (``VSS``)
against 2.1%, and ``top-mesh-4`` put 1.64% of ``VDD_AG``'s drop between a slice's M6 pins
and the M7 straps of the top's slice grid (``runs/top_route_13.rst``). Sign-off feeds a
slice's current in at the middle of each M6 pin, 96.228 um from the slice's west edge.
pdngen puts the centre of a pair's first strap (``VSS``) at the grid's offset from the
slice's west edge and the second 1.088 um east of it, so the pairs of 0.544 um straps
every 10.8 um stood 3.8 um (``VDD`` and ``VDD_AG``) and 2.7 um (``VSS``) from that point,
and up to 5.13 um from any point of a pin. Every 3.6 um, a strap of each rail stands
within 1.53 um of any point, and within 0.4 um of the middle.

The north row's scan ports cross their slices on M7 between the pairs. A rehearsal of
the floorplan, grid and placement on the placed slice's views (``top-place-31``; its
timing, without the slices' clock latency, means nothing, and its tree stopped on the core
reset's arrival check) served for first global routes of the same placement with the
flow's layers and adjustments and ten rounds (``top-gr-probe-1`` to ``5``, 7 threads,
about 2 minutes each)::

    M7 pairs every   north scan ports spread over   overflow M6   M7
    (none)           the scan pins +-20 um           161           6
    3.6 um           the scan pins +-20 um           535           0
    3.6 um           centred in the gaps, +-20 um    2,492         3
    3.6 um           the scan pins +-60 um           0             0
    3.6 um           the scan pins +-90 um           1             0

With 20 um on each side the 82 ports of a north slice stood on about 60 um, five nets to a
3.6 um gap, and the router turned them aside on M6 over the slice's top edge, where M6 has
no capacity. Over 60 um more on each side, two nets share a gap and the first route has no
overflow; the ports then reach 12 um past the slice's east edge, into the channel. M7 over
the slices keeps 3.91 million of its 5.02 million resources and the first route used
6.6% of them. The grid's check of the north ports against the M7 straps passed, and the
bump sources written from the new grid equal the committed ones.

Slew after legalization
-----------------------

The global-route stage now repairs slew and capacitance again on its own wires once the
incremental route has ended, legalizes the new buffers and routes their nets again, in up
to two rounds (``flow/top/groute.tcl``). On the kit's small design ``gcd``, routed
globally by the same procedures with the limit at 45 ps to make work for it, the first
repair inserted 34 buffers, the round after legalization 3 on 2 nets, and the second
round none.

The fifth layout
----------------

``make BUILD=build/pass7 NUM_CORES=8 CPUS=0-7 TOP_VIEWS=final`` on the rebuilt slice's
final views (their LEF and three timing views are byte for byte the same when written
again from the final database with the router's wires). The floorplan's and grid's checks
passed, with 25,931 V7 vias onto the slice straps (8,812 before), and the bump sources
written from the new grid equal the committed ones.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Stage
     - Run
     - Figures
   * - placed
     - top-place-32
     - setup -74.0 ps, TNS -0.31 ns (lane 6's relay loop from ``out_valid`` to itself, three
       wires of 150 to 210 ps); -55.4 ps and -0.21 ns on ``top-place-29``
   * - clock tree
     - top-cts-30
     - setup -62.5 ps, TNS -4.14 ns, hold -35.6 ps; internal 16 failing at -62.5 ps (the
       relay loop, the descriptor queue's ``head_first`` into ``job_word``), ports 304
       failing at -28.0 ps (TNS -3.68 ns; ``re_data`` into the ingest stages); on
       ``top-cts-28`` -27.3 ps, TNS -1.81 ns, hold -45.5 ps, ports 202 failing at -19.9 ps

The first global route of ``top-cts-30`` (8 threads) left 316 of overflow after its ten
rounds (M6 263, M4 27, M2 26), 130 of it in the channel between the rows at x = 250 to
262 um, where the gap between slices 0 and 1 meets it; ``top-groute-27``'s first route
left 153, at the same place. Repair inserted 723 buffers for slew on 545 nets and 105 for
hold (8,938 endpoints under the 40 ps margin, RSZ-0064), legalization moved cells by up
to 193.6 um, and the port step padded 248 pins in eight rounds (104, 79, 28, 23, 5, 3, 3,
3), leaving 693 under its margin. After the port pads' legalization the stage stopped with
``[ERROR EST-0104] inconsistent parasitics state``, 50 minutes in, before any slew round
had printed; the database was not written. Run again with the legalized placement written
just before the incremental route's end (``7_groute_legal.odb``), it stopped at the same
point with the same figures, in the call that ends the incremental route: the error is
the incremental route's, not the slew rounds'. Neither the kit's small design nor
``top-groute-27`` (3 threads, the same stage without the slew rounds) met it, and its
cause is not traced. The stage now starts no incremental route: after the legalization of
the repair buffers and the port pads it routes the top again from the start (about 11
minutes), and each slew round legalizes its buffers and routes the top again. That run
(``top-groute-28``, 14 threads, started at 20:56) wrote the legalized placement at 21:53
and routed the top again from the start with 532 of overflow (M6 403, M2 64, M4 61), but
from the third of its ten rounds the estimator warned of routes missing to pins (1,001
EST-0026 warnings, ``hold26901/A`` in ``_00000_`` the first), and the estimate on the
route's wires that opens the first slew round stopped at EST-0104 again. So the state
that the estimator is left in by the repairs and the port step on the placement estimate
is what the next global route and estimate cannot take, whether the route is incremental
or not; ``top-groute-27`` ran the same repairs and port step without it. The next attempt
is to route and estimate in a session of its own that reads ``7_groute_legal.odb``.

What this leaves open
---------------------

The top's global route, detailed route, ECO, swap, final database and GDS of the fifth
layout, and its whole sign-off with ``--record``; the IR drop with the M7 pairs every
3.6 um, which only a routed layout's sign-off measures; the slew rounds' effect on a
routed top; the cause of EST-0104; setup after the tree (-62.5 ps, lane 6's relay loop,
the descriptor queue's ``head_first``, ``re_data`` into the ingest stages) and the
overflow where the gap between slices 0 and 1 meets the channel. ``.ci/run`` passed on
commit e7d6b3d from a clean clone with an empty HOME (7 cores, beside the top's global
route).
