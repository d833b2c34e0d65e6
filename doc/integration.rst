Integration notes
=================

Leedsa-PUCCH is delivered as a hard block of 889.326 x 423.090 um with its own power grid up to M9, two supplies of 0.70 V (``VDD`` and the switched ``VDD_AG``) and a common ``VSS``. It holds eight hardened slices (``u_slice_0`` to ``u_slice_7``) in two rows and leaves a 60 x 60 um keep-out at its south-west corner for the die's PLL. From the die it needs a core clock, an AXI clock divided from the same PLL output, two resets, a board regulator for ``VDD_AG`` that answers a four-phase handshake, and bumps at 50 um pitch over the whole block. Port functions and registers are specified in Interface.

Outline and pins
----------------

The die and core areas coincide, from (0, 0) to (889.326, 423.090) um, and every coordinate below is taken from the block's south-west corner. The width is rounded up to the 0.054 um site and the height to the 0.27 um row (Design specification, Floorplan). Top signals use M2 to M7, over the slices M7 only, and M8 and M9 carry only the supplies, so the block occupies every layer up to M9.

Ports stand only on the edges listed below. ``flow/top/floorplan.tcl`` places them, and ``scripts/check_floorplan.tcl`` holds every port to its edge and region. Pins on the south edge are on M5, those on the east and west edges on M4 and M6, and the north row's scan ports on M7.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Ports
     - Edge
     - Position
   * - ``re_data[32k+31:32k]``, ``re_valid[k]``, ``re_ready[k]``
     - south
     - a 30 um band under slice k's column. West to east the bands serve ports 4, 0, 5, 1, 6, 2, 7 and 3, centred 103.666 um apart from x = 111.8 um (port 4) to x = 837.5 um (port 3)
   * - ``desc_data``, ``desc_valid``, ``desc_ready``, ``clk``, ``axi_aclk``, ``rst_n``, ``axi_aresetn``
     - south
     - x = 439.8 to 509.5 um, between the ingest bands of ports 1 and 6
   * - ``scan_in`` and ``scan_out`` of slices 0 to 3 (bits 0 to 163)
     - south
     - under the slice's own scan pins, within 5 um of them (about x = 131 to 149 um from the slice's west edge)
   * - ``scan_in`` and ``scan_out`` of slices 4 to 7 (bits 164 to 327)
     - north
     - on M7 over the slice, on tracks clear of the slice grid's M7 straps, in the order of the slice's own pins and spread over 20 um more on each side than those pins
   * - ``res_data``, ``res_valid``, ``res_ready``
     - east
     - y = 1.0 to 210.5 um, beside the spine and the south row
   * - ``s_axi_*``, ``pwr_ag_req``, ``pwr_ag_good``
     - east
     - y = 231.4 to 422.1 um, on the east block's edge
   * - ``scan_in[355:328]``, ``scan_out[355:328]``, ``scan_en``, ``test_mode``
     - west
     - y = 61.0 to 229.4 um, above the keep-out and below the north row

Every input is modelled as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 10 fF, about 60 um of wire and a few pins, so the die must keep each port's net within that. The flow puts a ``BUFx2_ASAP7_75t_R`` on every port except the clocks. Port budgets count from the mean arrival of the clock at the block's registers, so the block's clock insertion delay is inside the block. The minimum outside delay is 0 ps for hold everywhere. The budget inside is what remains of the period after the outside budget and 25 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 14 34

   * - Interface
     - Clock
     - Outside
     - Inside
     - Source or sink
   * - RE ingest, in and out
     - ``clk``
     - 355 ps
     - 508.8 ps
     - adjacent FFT
   * - descriptors, in and out
     - ``clk``
     - 445 ps
     - 418.8 ps
     - distant scheduler
   * - results, in and out
     - ``clk``
     - 400 ps
     - 463.8 ps
     - result consumer
   * - AXI4-Lite, in and out
     - ``axi_aclk``
     - 800 ps
     - 952.6 ps
     - register master
   * - ``pwr_ag_req``
     - ``clk``
     - 444.4 ps
     - 419.4 ps
     - board regulator
   * - ``pwr_ag_good``, ``rst_n``, ``axi_aresetn``
     - asynchronous
     -
     -
     - board regulator, reset controller
   * - scan, bits 0 to 349
     - ``clk``
     - 444.4 ps
     -
     - tester
   * - scan, bits 350 to 355
     - ``axi_aclk``
     - 444.4 ps
     -
     - tester

The scan budgets are checked for hold in every mode and for setup only in ``shift``, at 10 ns. Paths from ``pwr_ag_good`` and ``rst_n`` are bounded to 888.8 ps and those from ``axi_aresetn`` to 1,777.6 ps, with no hold check.

The RE ingest ports can take a beat every cycle. The descriptor and result ports take at most one transfer every two cycles, which is far more than one descriptor and at most 13 result words a job need.

Bumps and supplies
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Supply
     - Feeds
     - Estimated power at sustained 32-antenna load
   * - ``VDD``
     - the top (clamps, channel registers and east block included) and slices 0 to 3
     - 173 mW (4 x 37 + 25), 247 mA at 0.70 V
   * - ``VDD_AG``
     - slices 4 to 7, switched by the board regulator
     - 148 mW (4 x 37), 211 mA at 0.70 V
   * - ``VSS``
     - everything, joined in metal
     - 458 mA returned

The powers are the planning estimates of the Design specification (37 mW a slice, 17 mW of it in its SRAMs, and 25 mW in the top). They rest on typical-only SRAM models and have not been measured. Both supplies have the same voltage, so there are no level shifters.

The bumps stand on one array of sites at 50 um pitch in both directions, centred at x = 25 + 50i and y = 25 + 50j um (18 columns by 8 rows). The site at (25, 25) lies over the PLL keep-out and is left out. A site with i + j odd is ``VSS``. A site with i + j even is ``VDD_AG`` when its centre lies over the north row (the bounding box of slices 4 to 7, rows j = 5 to 7) and ``VDD`` elsewhere. That gives 47 ``VDD``, 72 ``VSS`` and 24 ``VDD_AG`` bumps, so ``VDD_AG`` has bumps over the north row only. At the estimated power each ``VDD`` bump carries about 5.3 mA, each ``VDD_AG`` bump 8.8 mA and each ``VSS`` bump 6.4 mA, and 1.25 times that at the load of the IR limit.

Each bump is taken as a 16 um pad on the M9 straps of its rail beneath it. For static IR analysis ``scripts/bump_sources.tcl`` writes each pad as points 3 um apart along those straps into ``signoff/pucch_top.bumps.toml``, keeping only points whose strap-wide square lies wholly under the pad, and stops if a site has no strap of its rail under it. ``make bumps`` writes the file again from the grid database after any change to the grid.

M8 (horizontal) and M9 (vertical) carry a mesh over the whole block, the keep-out included, in straps of 2.0 um every 3.1 um. Over the spine, the channels and the east block, M8 repeats ``VDD``, ``VSS``, ``VDD_AG``, ``VSS``, and its straps there carry the stacked vias from the M5 straps. Over each slice the M8 straps alternate between ``VSS`` and the slice's supply (``VDD_AG`` over the north row, ``VDD`` over the south row). M9 has sixteen straps under each column of bump sites, alternating between ``VSS`` and the supply of the row beneath, split at the spine, with a ``VDD`` strap over each channel of the north row. Under each bump the five M9 straps, and over the slices the five M8 straps of its row, take the bump's rail, so that each pad lands on five straps of its own rail. The ``VDD_AG`` straps of M8 in the north row's channels join the four north slices into one net. The die connects its pads to the M9 straps of the matching rail. The grid below M8 and the split of the IR limit between the levels are described in Design specification, Power grid. Sign-off measures 2.26% on ``VDD``, 2.76% on ``VDD_AG`` and 2.57% on ``VSS`` against the top's 2.1% (``top-signoff-7``, on the third layout with this mesh).

The UPF delivered with the netlists (``flow/pucch_top.upf``) describes:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Contents
   * - supply ports and nets
     - ``VDD`` and ``VDD_AG`` (0.70 V, ``VDD_AG`` also off) and ``VSS``
   * - ``PD_TOP``
     - the top, on ``VDD`` and ``VSS``
   * - ``PD_AG``
     - ``u_slice_4`` to ``u_slice_7``, on ``VDD_AG`` and ``VSS``
   * - isolation
     - every output of ``PD_AG``, in the parent, supplied by ``VDD``, clamp value 0, signal ``clamp_n`` active low, cells ``AND2x2_ASAP7_75t_R``
   * - level shifters
     - none (``-no_shift``)
   * - power states
     - ``full`` (both on) and ``muted`` (``VDD_AG`` off)

The clamps are not inserted by a tool. They are the ``iso_clamp`` instances of the RTL, 148 a north slice and 592 in all, each an AND2 of ordinary cells next to the slice pin, and the UPF's isolation strategy names them. The nets from the north slices' outputs to their clamps take no buffer. ``make clamp-check`` checks on a netlist that every net leaving slices 4 to 7 reaches a clamp first.

Power sequence
--------------

``pwr_ag_req`` asks for ``VDD_AG``, and ``pwr_ag_good`` reports it in range. They form a four-phase handshake. The regulator raises ``pwr_ag_good`` only while ``pwr_ag_req`` is high and once the rail is in range, and lowers it after ``pwr_ag_req`` falls, when the rail leaves its range. ``pwr_ag_good`` passes a two-stage synchronizer on ``clk``, so the sequencer of ``u_power_control`` sees it two edges after the pin. The steps below count ``clk`` edges.

To unmute, the sequencer raises ``pwr_ag_req`` only after the synchronized ``pwr_ag_good`` has been seen low since the last core reset, and then waits for ``pwr_ag_good`` without a time limit. For an unmute written on the ``axi_aclk`` edge that follows ``clk`` edge C, the command is pending from C+2, the sequencer leaves muted on the first later edge on which the other conditions of the muted state (Interface, Power sequence) hold (C+3 at the earliest), and ``pwr_ag_req`` rises an edge after that (C+4 at the earliest). From the edge G on which it sees ``pwr_ag_good`` high, it runs in this order:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - G
     - the north clocks are enabled, with the north resets still asserted
   * - G+2
     - first clock edge at slices 4 to 7, whose resets stay asserted at their pins for 16 edges (G+2 to G+17)
   * - G+17
     - north resets released at the slice pins and at the top's north logic
   * - G+32
     - unmuted, the north ingest ports open and 32-antenna jobs may be dispatched
   * - G+33
     - clamps off

To mute, the sequencer first lets every dispatched 32-antenna job end. On the first edge W after the last one has ended it decides the way down, and then:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - W+1
     - clamps on, the north clocks stop (this is their last edge) and the north resets are asserted
   * - W+2
     - ``pwr_ag_req`` falls
   * - W+4
     - the first sample of ``pwr_ag_good`` that can complete the mute enters the synchronizer
   * - W+6 or later
     - muted, on the first edge whose synchronized ``pwr_ag_good`` is low

The clamps, clocks and resets therefore switch one edge ahead of the request, so the clamps are on before the regulator can see the request fall. A ``pwr_ag_good`` that the regulator raised just before the request fell has passed the synchronizer by W+4, and the mute then waits for the fall that follows it.

A fall of the synchronized ``pwr_ag_good`` while the sequencer holds ``pwr_ag_req`` high and has seen the supply good (unmuting after G, unmuted, or muting) is a loss of ``VDD_AG``. While muting, a low that the sequencer sees on the edge on which it would decide the way down, or earlier, is a loss, and one seen after that edge is not a loss but the end of the mute. The synchronizer output sets the sequencer's clamp register, and the copies beside the slices follow an edge later, so the clamps are on within five ``clk`` cycles (4.4 ns) of the fall at the pin. The north clocks stop and the north resets assert with the clamps, ``pwr_ag_req`` falls one edge after them, and ``STATUS.power_lost`` is set.

The regulator must meet these rules:

* Every level of ``pwr_ag_good`` lasts at least two ``clk`` cycles (1.8 ns), so that the synchronizer sees it.
* ``pwr_ag_good`` falls at least five ``clk`` cycles (4.4 ns) before ``VDD_AG`` leaves its range. Otherwise unknown values from the north row can reach the top's registers before the clamps close.
* ``pwr_ag_good`` never rises while ``pwr_ag_req`` is low.

A low of ``pwr_ag_req`` can last a single ``clk`` cycle, when an unmute is pending at a loss, and a high can be as short when a mute follows an unmute closely. The regulator may miss such a pulse, because the block waits for ``pwr_ag_good`` in either case. After a core reset ``pwr_ag_req`` is low, and while ``test_mode`` is high it is held high.

Software mutes by writing ``CONTROL.mute`` and waits for ``STATUS`` to show the block muted. The result port must keep taking words meanwhile, because the mute waits for the last 32-antenna job's end-of-job word to be loaded behind the words ahead of it. It unmutes by writing ``CONTROL.unmute`` and waits for ``STATUS`` to show it unmuted. The scheduler should send 32-antenna descriptors only while the block is unmuted, because the descriptor queue is in order and a 32-antenna descriptor at its head holds every descriptor behind it until an unmute. After ``STATUS.power_lost`` is seen, the end-of-job words that carry ``power_lost`` show which jobs were affected. An unmute after a loss acts on ``pwr_ag_good`` as it stands, because the loss was the low that an unmute waits for. A regulator that raised ``pwr_ag_good`` again while ``pwr_ag_req`` was still high lowers it after ``pwr_ag_req`` falls, and an unmute written before that fall can start on the raised level. The fall is then a new loss, which sets ``STATUS.power_lost`` again and leaves the block muted. Software therefore writes the unmute after a loss only once a read of ``STATUS`` that follows the one showing ``power_lost`` returns bit 2 as 0.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 8 cycles of ``clk``
     - the core domain: every job, the queues, the slices 0 to 3 and the power sequencer, which returns the block to muted
   * - ``axi_aresetn``
     - 4 cycles of ``axi_aclk``
     - the register file and the AXI channels

Both resets assert without a clock and are released inside the block through reset synchronizers. Both clocks must run for the whole minimum length, since the core domain needs three ``clk`` edges to clear a south slice and the register file one ``axi_aclk`` edge, and the release takes two more edges. The resets may be asserted together or alone, in any order. On a core reset the clamps turn on, the north clocks stop and ``pwr_ag_req`` falls, all on the first ``clk`` edge in reset.

After a core reset every RE and descriptor source starts again at a job boundary, with the first job whose descriptor is accepted after the reset. ``CONTROL.enable`` and the registers survive it, and the block must be unmuted again. An AXI reset alone needs nothing from the sources, because accepted jobs survive it. Software then writes the registers again and sets ``CONTROL.enable``, which the reset clears.

Clocks
------

``clk`` (core clock, 888.8 ps) comes from the die's PLL. ``axi_aclk`` (1,777.6 ps) is the same PLL output divided by two outside the block. Its rising edges must fall on every other rising edge of ``clk``, 0 to 100 ps after it at the block's pins, at every corner. Either parity is allowed. The window holds the divider's clock-to-output delay and the difference in routing. An ``axi_aclk`` edge later than the window breaks the hold of paths from ``clk`` to ``axi_aclk``, and one earlier than ``clk`` breaks the hold of paths the other way. Every mode's constraints model the window as source latency on ``axi_clk``, early 0 ps and late 100 ps, with 25 ps of setup and 8 ps of hold uncertainty on both clocks.

Both clocks enter at the middle of the south edge. The block balances its own trees, so the die only has to meet the window at the pins. In ``shift`` the tester drives both clocks at 10 ns, in phase, with the same window.

Test
----

The block has 356 scan chains, each with its own ports. Slice k has 41 chains on bits 41k to 41k+40, and the top's own 28 chains are on bits 328 to 355, the last six (350 to 355) holding ``axi_aclk`` flip-flops and the others ``clk`` flip-flops. Each chain stays in one clock domain. The kit's scan flip-flop has only an inverted output, so every link inverts, and a chain of odd length returns its input inverted. The longest chain holds 314 flip-flops in a slice (``slice-place-11``) and 329 in the top (``top-place-11``, fourth RTL round). The synchronizers and reset synchronizers are not on the chains.

In mission mode ``scan_en`` and ``test_mode`` must be held low, and the ``scan_in`` ports should be tied low. In test:

* Shift runs at 100 MHz on both clocks, in phase, with ``scan_en`` and ``test_mode`` high.
* ``test_mode`` turns the clamps off, opens the four north clock gates and holds ``pwr_ag_req`` high. ``VDD_AG`` must therefore be in range, with ``pwr_ag_good`` high, before the first shift.
* Capture runs at speed with ``scan_en`` low and ``test_mode`` high.
* ``test_mode`` may fall only after ``rst_n`` has been low for its minimum length, and while it is still low. The sequencer's registers hold scan data until the core reset returns them to muted, and a falling ``test_mode`` would otherwise hand the clamps and ``pwr_ag_req`` to that data.

PLL keep-out
------------

The square from (0, 0) to (60, 60) um holds no rows, cells or signal routes. The flow puts a placement blockage and routing obstructions on M1 to M7 over it, and no bump site touches it. The M8 and M9 mesh runs across it. The die places its PLL there and routes the PLL's clock to the ``clk`` pin at the middle of the south edge. The south row of slices starts 11.9 um east of the keep-out, and the strip above it (x = 0 to 60 um, y = 60 to 218.5 um) holds the port buffers of the top's own scan chains.

Hand-off views
--------------

``make`` builds each view into ``build/flow``. The SRAMs of the kit have an abstract and no layout, so they stay empty cells in the GDS. No view of the sixth RTL round is final yet: slice pass 5 has not finished its ECO and final stages (``slice-route-11``), and the sixth round's top has not been routed or signed off.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - View
     - Source
     - Notes
   * - GDS
     - ``make final-top``, streamed by KLayout from the final DEF, with each slice's layout from the slice's own GDS
     - last built on slice pass 4 and the fifth round's top (``top-route-13``)
   * - LEF
     - the slice's abstract, written by ``flow/slice/abstract.tcl`` in its slow session with the occupied layers bloated
     - the Makefile has no target for the top's abstract yet
   * - Liberty at SS, TT and FF
     - ``flow/slice/abstract.tcl``, one corner a session, from the functional SDC read without its driving cell, on the extracted wires and the built tree of the routed slice
     - the Makefile has no target for the top's timing views yet
   * - Verilog netlist
     - ``8_final.v`` of each level, written by its final stage
     -
   * - SPEF
     - ``pucch_slice.spef`` and ``pucch_top.spef``, one extraction of each level with the kit's single extraction model
     - the same SPEF serves every timing corner, since the kit has no extraction corners
   * - SDC
     - ``constraints/pucch_top_func.sdc``, ``pucch_top_muted.sdc`` and ``pucch_top_shift.sdc``, each sourcing ``pucch_top_ports.sdc``
     - the port budgets call ``at_mean_arrival`` from sign-off's ``/opt/signoff/sdc.tcl``. The slice's final stage also writes ``8_final.sdc``, and the top's does not
   * - UPF
     - ``flow/pucch_top.upf``
     -
   * - IR drop maps
     - ``scripts/ir_map.py``, one picture a rail from sign-off's node voltages of ``VDD``, ``VDD_AG`` and ``VSS``
     - not yet made for the top's present grid, and not a Makefile target
   * - layout pictures
     - ``scripts/layout_picture.py`` for a placed database and ``scripts/gds_picture.py`` for a GDS, kept in ``runs/pictures``
     - of the routed slice (``slice-route-9``) and the routed top (``top-route-12``), with placed ones of earlier runs
