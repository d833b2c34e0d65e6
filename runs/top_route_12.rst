Top of the ninth RTL round, third layout: the clock tree as routed
================================================================

``top-route-15`` (``runs/top_route_11.rst``) read hold -173.1 ps, port skew 187.3 ps and a
worst slew of 658 ps at sign-off, where its tree (``top-cts-28``) had read hold -45.5 ps.
This record traces those figures to the routed clock tree and to the swap stage, measures
the bump model that the Design review asks for, and lays the top out again from the same
tree (``top-cts-28``) with the mends. The flow changes are in the commit that adds this
record.

Clock arrivals, estimate against routed wires
---------------------------------------------

The clock arrival at every register and slice clock pin (SS, ``func``) was read on the
tree's database with the tree's wire figures (``flow/top/wires.tcl``), on the routed
database before the swap stage with its extraction, and on the final database with the
sign-off extraction. Over the 6,896 core registers the routed tree came later than its
estimate by 11.3 ps (5th percentile), 47.9 ps (median) and 189.9 ps (95th percentile),
and 609 registers came more than 150 ps late, up to 243.1 ps::

    pin                                              tree    routed   final
    u_combiner.row_metric_q[0][9]/CLK               1,197    1,440    1,440 ps
    u_combiner.g_pin[6].u_fifo.head_data[87]/CLK     1,154    1,235    1,236
    u_slice_6/clk                                      673      682      462
    u_slice_7/clk                                      672      671      525

Two causes stand out.

*Long clock nets without the tree's rule.* The tree builder gives its double-spacing rule
(``CTS_NDR_0``) to its first levels only. The repeaters that ``repair_clock_nets`` puts on
the wires to the far clusters run about 200 um between the spine and the channel, since
the register tree's root stands in the channel, and those nets took min-spacing tracks
beside signal wires. Of the 43 such nets of 180 to 400 um, most read close to or below
their estimate, but four read 3 to 4 times it. The worst, ``net16787`` from ``wire16818``
in the channel to ``wire16732`` in the spine (195 um apart, routed 211 um on M5 and 57 um
on M6), carried 64 fF, 50 fF of it coupling, and took 217.5 ps where the estimate gave
49.6 ps; a ruled net of the same length (``net16656``) carried 22 fF and took 82 ps
against 75 ps. That one net clocks the combiner's branch 243 ps late, and the slew into
``wire16732`` (658 ps) was sign-off's worst. Hold from the slices into the combiner's
FIFO, the descriptor queue's port skew and the FF hold on ``desc_data`` all sit on such
branches.

*The swap stage's setup swaps on the slices' clock trunk.* Setup repair counted the
slices' trunk as the launch of the paths out of the slices and swapped ten of its
``BUFx12`` buffers (``slice_clock_root``, ``slice_clock_column_1``, ``slice_clock_north_*``
and ``slice_clock_north_east_*``) and one north clock gate to SLVT. Slices 6 and 7 were
then clocked 210 and 147 ps earlier than the routed tree, and slice 6's outputs missed
hold by 173.1 ps at the combiner's FIFO.

Mends (this commit):

- ``flow/top/route.tcl`` gives ``CTS_NDR_0`` to every clock net of 50 um and more with at
  most four loads (84 nets on ``top-cts-28``) ahead of the detailed route. Leaves keep the
  default rule.
- ``flow/top/swap.tcl`` marks every buffer, inverter and clock gate reached from the clock
  ports through such cells do-not-touch (1,740 cells) before the swaps.

The swap stage run again on ``top-route-15``'s routed database with the clock tree kept
(``top-swap-5``) moved 388 cells to RVT for hold and others for setup, and read::

    before            -276.8 ps   TNS -108.58 ns   hold -169.9 ps
    top-final-4       -398.5 ps   TNS  -19.60 ns   hold -173.1 ps   (trunk swapped)
    top-swap-5        -202.6 ps   TNS   -5.37 ns   hold -158.4 ps   (tree kept)

The hold left there is the late combiner branch of the unruled net, which only a new
route can mend.

Global route with the rule (stopped)
------------------------------------

``top-groute-24`` gave the 84 nets the rule ahead of the global route. The router's first
route again met the overflow in the channel beside slice 5, and each time its ten rounds
ended with overflow it dropped the rule from one congested ruled net and began ten rounds
again: after 55 minutes it had run 73 rounds and dropped the rule from 7 nets, with no
final report yet, and it was stopped. The rule is therefore set for the detailed route
only, where the global route's guides hold the nets.

Global route with the port pads placed last
-------------------------------------------

``top-groute-25`` (6 threads, 76 min) is the global route of ``top-cts-28`` with the port
pads judged and placed after the hold buffers were legal, and only the pads moved in their
own legalization. The first route matched ``top-groute-23`` (overflow 153, 147 of it on
M6); repair added 643 buffers on 525 nets for slew and resized 320 cells; hold repair
added 94 buffers (RSZ-0064); the first legalization already moved cells up to 193.6 um, so
the pads were not the cause of that; the port step added 1,076 pads in six rounds (820
pins still under its 40 ps margin), and their own legalization moved them at most 2.6 um::

    top-groute-23   -160.5 ps   TNS -75.73 ns   hold -57.4 ps
    top-groute-25   -182.0 ps   TNS -78.89 ns   hold -56.9 ps

On the placement estimate the classes of ``top-groute-23`` came back almost unchanged
(ports 507 failing endpoints, -110.2 ps; internal 50, -108.1 ps; after the tree: ports 202,
-19.9 ps). The ports' loss is in the pads themselves: ``desc_valid`` reaches
``u_descriptor_queue.valid_q`` through six ``BUFx2`` pads in series (25 to 128 ps each),
and ``re_data[113]`` through a hold buffer and five pads. The pads keep 40 ps of setup on
the paths through their pin at the moment each is added, yet the chain reads -110.2 ps
once repaired and legalized; why the step's own check let the chain grow past that was
not found in this session. The port window is narrow in itself: with about 1.1 ns of
insertion at SS and the 5% derates, ``valid_q`` is captured 140 ps before the input delay's
reference register, so both the setup and the hold side lose about that much.

Bump pads of 16 um
------------------

The Design review's fix for ``VDD_AG``'s share (DR-7) models each bump as the strap points
under a 16 um pad; the bump sources had 12 um pads. ``scripts/bump_sources.tcl`` now
writes 16 um pads (305 points for ``VDD``, 180 for ``VDD_AG`` and 1,040 for ``VSS``,
against 196, 116 and 640). Sign-off's IR check alone on ``top-final-4``, whose grid is the
same (``signoff run ... --only ir -j 4``, ``top-signoff-5``)::

    rail      12 um pads (top-signoff-4)    16 um pads (top-signoff-5)
    VDD       4.04% at slice 0              3.19% at slice 2
    VDD_AG    4.77% at slice 5              4.63% at slice 5
    VSS       2.63% at slice 4              2.46% at slice 4

``VDD_AG`` hardly moved, so its drop is in the straps, not at the pads: M8 and M9 repeat
``VDD``, ``VSS``, ``VDD_AG``, ``VSS`` over the whole block, which gives ``VDD_AG`` a sixth of
each layer over the north row and leaves its sixth over the south row unused. The shares
that DR-7 asks for (``VDD_AG`` and ``VSS`` most of M8 and M9 over the north row, ``VDD``
narrow there, and ``VDD`` the rest elsewhere) need a new grid and a layout from it; they
are not built in this round.

Why the port pads cost setup
----------------------------

The port step adds pads by direct edits of the database. A net whose pins change loses its
parasitic estimate, and its wire then reads as no delay until the next estimate. On
``top-cts-28``'s database, padding ``u_descriptor_queue.valid_q``'s input three times in a
scratch session read, at SS on the path through that pin::

    before any pad                          setup  48.5 ps   hold   3.2 ps
    1 pad, no new estimate                  setup 142.6 ps   hold -61.4 ps
    2 pads, no new estimate                 setup 118.4 ps   hold -43.6 ps
    3 pads, no new estimate                 setup  94.2 ps   hold -32.5 ps
    3 pads, estimated again                 setup -34.4 ps   hold  54.4 ps

Without its wire, the path from ``desc_valid`` read short: hold looked failing, so the step
padded it again in each round, and setup looked ample, so its 40 ps check never stopped
it. ``flow/top/port_hold.tcl`` now estimates the parasitics at the start of each round and
pads a net at one pin a round. With the estimate, this port has a window of about 52 ps on
the tree's database (setup 48.5 ps, hold 3.2 ps), so one pad is all the step can give it
while it keeps 40 ps of setup.

Global route with the mended port step
--------------------------------------

``top-groute-27`` (3 threads, 107 min) is ``top-groute-25`` with the port step of
``flow/top/port_hold.tcl`` as mended: a new estimate each round and one pad a net a round.
The step added 348 pads in eight rounds (131 in the first, against 373), 774 pins stayed
under its 40 ps hold margin, and the pads moved at most 2.2 um::

    top-groute-25   -182.0 ps   TNS -78.89 ns   hold -56.9 ps   (1,076 pads)
    top-groute-27   -128.9 ps   TNS -57.64 ns   hold -63.4 ps   (348 pads)

On the placement estimate the ports now have 210 failing endpoints at -56.6 ps (TNS
-2.16 ns, ``s_axi_wvalid`` into the write channel's registers), against 507 at -110.2 ps
(TNS -15.44 ns); the internal paths are unchanged at 50 endpoints and -108.1 ps. The worst
internal path, lane 6's north relay from its ``out_valid`` register back to itself, was
placed across the gap between slices 1 and 2 (x = 473 to 491 um) three times, between the
channel (y = 218 to 226 um) and the spine (y = 23 to 25 um), so it carries three wires of
about 195 um; the global route's repair put a buffer at one end of each
(``wire20413``, ``wire20218``, ``wire20038``), and each crossing reads 141 to 161 ps. The
loop has to be placed on one side of the gap, which is a change at global placement.

``top-groute-26`` tried the slew repair at half the limits (``slew_margin`` 50) on
``top-groute-25``'s flow: its repair had not finished after two hours, against 25 minutes
at the usual 20% margin, and it was stopped.

North relays in the channel (trial, not adopted)
-------------------------------------------------

The Design specification (Floorplan) puts each north lane's second ingest relay in the
channel beside the slice pins. Global placement moves into the channel only the registers
that drive a north slice pin, and on ``top-cts-28`` lane 6's second relay had its
``out_valid`` register in the channel and its 128 entry registers, indices and count in
the spine (x = 482 to 492 um, y = 20 to 24 um); its entry mux therefore fed the slice pins
across the south row, which is ``top-route-15``'s worst path at sign-off (``read_index``
into ``u_slice_6/re_data[27]``).

A trial fixed the four north relays' registers (284) in the channel during global
placement, each entry bit under its slice's ``re_data`` pin and the rest under ``re_valid``,
and released them after it (``top-place-30``, 3 threads: global placement 17.5 min,
placement 5.5 min). The relay's loop left the worst paths, but the placed timing (ideal
clocks) got worse elsewhere, and the tree's setup repair began from -352.9 ps (557
endpoints) where ``top-cts-28``'s began from -218.7 ps (412)::

    top-place-29   internal 10 failing, -55.4 ps (lane 6's relay out_valid loop)
    top-place-30   internal 28 failing, -143.5 ps (the descriptor queue's south_word
                   into north_word[1], the job word's crossing to the channel)

Its tree (``top-cts-29``, 3 threads, 52 min) then read -42.5 ps (TNS -5.51 ns) and hold
-34.7 ps, against ``top-cts-28``'s -27.3 ps (TNS -1.81 ns) and -45.5 ps. By class::

                 internal                       ports
    top-cts-28   15 failing, -27.3 ps, -0.16 ns   202 failing, -19.9 ps, -1.65 ns
    top-cts-29    2 failing, -40.5 ps, -0.07 ns   411 failing, -42.5 ps, -5.44 ns

The internal paths are better (the worst is a north clock gate's enable, -40.5 ps), and no
relay path is among the worst; the ports are worse, led by ``re_data`` into the south and
north ingest stages. The trial is not in the flow (its patch is kept outside the
repository): whether the shorter internal wires outweigh the ports' 22.6 ps is for global
route to show.

Detailed route of top-groute-25 with the ruled clock nets
---------------------------------------------------------

``top-route-16`` routed ``top-groute-25``'s database with the tree's rule on 84 long clock
nets (12 threads, 4 h 20 min, peak about 15 GB), by the flow of commit 60a00b0; the port
step's mend (aafb8fb) came after its global route. It stopped with 4 violations::

    pass 0   22,277 violations   1 h 40 min
    pass 1    2,654              1 h 40 min
    pass 2    1,681
    pass 3       90
    passes 4 to 8   9, then 4 in each

The 4 are the two M6 shorts of ``top-route-15`` at the same places, against slice 7's
shapes at its east edge: ``net19921`` at (805.0, 253.5 um), touching ``VDD_AG``, and
``scan_in[295]`` from x = 774.0 to 805.0 um at y = 344.8 um, touching ``VSS``. Both come
back from the same nets on a different route, so they are a fixed property of the
floorplan or of the slice's abstract there; they are not traced yet.

The routed clock tree now follows its estimate. Against the tree's figures, the 6,896
core registers came 19.2 ps later at the median (47.9 ps on ``top-route-15``), 79.0 ps at
the 95th percentile (189.9 ps) and 96.5 ps at most (243.1 ps); none came 100 ps late
(609 more than 150 ps late before). The combiner register that came 243 ps late now comes
96 ps late, and the slices' clock pins stand within 40 ps of their estimate.

The ECO stage passed the database on, and the swap stage (clock tree kept) read the routed
extraction at SS with the flow SDC::

                                 setup       TNS          hold
    top-route-15, before swaps   -276.8 ps   -108.58 ns   -169.9 ps
    top-route-15, top-final-4    -398.5 ps    -19.60 ns   -173.1 ps
    top-route-16, before swaps   -173.3 ps    -51.89 ns    -59.5 ps
    top-route-16, top-final-5     -97.2 ps     -0.76 ns    -52.6 ps

It moved 261 cells to RVT on 830 hold paths under its 10 ps margin and 1,077 cells in all,
left out 375 swaps that would change pins, and kept every wire. ``top-final-5`` is the
final database and GDS of this layout; its partial sign-off was started at the end of the
session.

Sign-off of top-final-5 (partial)
---------------------------------

``signoff run signoff/pucch_top.toml -D slice=build/pass7/slice -D top=build/pass7/top
--only slack,clocks,electrical,macros,grid,parasitics,corners,levels,placement,structure,crossings
-j 14 --out build/signoff/pucch_top_12`` (``top-signoff-6``, without ``--record``; routing,
LVS, IR, DRC, the benches, coverage, mutants, equivalence and power left out for time; IR
on this grid is ``top-signoff-5``'s figure). Its verdict:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Result
   * - placement, structure, crossings, grid, macros, parasitics, corners
     - pass
   * - slack
     - setup -97.2 ps at SS in ``func`` (416 of 17,592 endpoints, TNS -8.57 ns; worst lane 6's second relay, ``read_index`` into ``u_slice_6/re_data[27]``, the path the relay trial above moves), -88.1 ps in ``muted``; output setup -37.1 ps at ``res_data[5]``; hold -52.2 ps at SS, -63.9 ps at TT and -71.8 ps at FF (``desc_data[97]`` into ``u_descriptor_queue.staged_sequence[4]``, 712 endpoints at FF); top-signoff-4 read -398.5 ps and hold -173.1 ps
   * - electrical
     - slew on 222 pins at SS, 111 at TT and 120 at FF (worst 687.9 ps at ``wire16183/A``, a signal repeater, against 320 ps); the clock net that led top-signoff-4 (``wire16732/A``) is no longer among them
   * - clocks
     - port skew 85.7 ps at SS against 44.4 ps (95 of 1,056 port registers; the descriptor queue's staged registers at 1,215 ps against a mean of 1,129 ps), 77.6 ps at TT, 74.8 ps at FF; top-signoff-4 read 187.3 ps
   * - levels
     - fails: no run of the slice's own has judged the slice GDS in this run's build folder, a copy of the one that ``slice-signoff-8`` judged; the run's verdict was SIGNOFF FAIL on this alone, with slack, clocks and electrical open

On the final netlist the clamp check passed (592 north outputs, 592 clamps) and so did the
top scan flush (356 chains, longest 314 flops, 570 cycles).
