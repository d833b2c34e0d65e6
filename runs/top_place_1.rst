Top placement 1 and 2
=====================

``make place-top`` on the RTL whose files' digest begins 6ba3d214ed9e
(``build/flow/top``): the top's netlist (``top_synthesis.rst``), the slice of
``slice_place_1.rst`` by its abstract and its placed SS view, then the project's
floorplan, grid, timing-driven global placement, ``repair_design`` and detailed
placement. Timing is at SS with 5% OCV and 25 ps of uncertainty, ideal clocks and
placement parasitics, in the ``func`` mode; paths inside the slices are those of the
slice's view.

Floorplan
---------

The slice is 201.96 x 202.23 um rather than the planned 125 x 125, so the top is
915.46 x 442.53 um rather than about 600 x 288. The arrangement is the plan's: the
south row on a 26 um spine east of the 60 x 60 um keep-out, the north row one channel
above it and flush west, the east block east of the north row, and a channel east of
the south row. The keep-out holds no rows, a placement blockage and obstructions on M1
to M7. VDD_AG reaches the VDD pins of ``u_slice_4`` to ``u_slice_7`` only, as
``flow/pucch_top.upf`` has it, and ``check_power_grid`` finds VDD, VDD_AG and VSS
connected. The 508 nets from north-row outputs to their clamps are kept from repair.

Run 1 failed ``scripts/check_floorplan.tcl`` twice:

- ``FAIL south row channels at most 12 um (12.02 11.98 12.02)``: ``place_macro`` snaps
  each slice to the grid, which widened two channels. The channel is now set at 11.9 um
  (11.88 to 11.93 um placed).
- ``FAIL pins on their edges (114 not: {pwr_ag_good (right 915.8,232.2)} ...)``: the
  AXI and power pins started at half the die's height, beside slice 3, not on the east
  block. Their region now starts one micrometre above the north row.

Run 2 passes every item of the check.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 12 12

   * - Class
     - Run 1 failing
     - Run 1 TNS (ns)
     - Run 1 WNS (ps)
     - Run 2 failing
     - Run 2 TNS (ns)
     - Run 2 WNS (ps)
   * - into the slices
     - 143
     - -23.5
     - -636.9
     - 114
     - -17.7
     - -664.6
   * - register to register
     - 1,952
     - -292.9
     - -350.4
     - 2,081
     - -397.4
     - -602.9
   * - ports
     - 458
     - -87.1
     - -341.4
     - 474
     - -108.2
     - -415.0
   * - whole top
     -
     - -403.5
     - -636.9
     -
     - -523.3
     - -664.6

Run 2 holds 45,097 cells of the top's own (RVT 73.7%, LVT 20.4%, SLVT 5.9%) after
global placement kept 3,199 of its resizer's buffers and ``repair_design`` added 180.
The change between the runs moved the pins of the east block and, with them, where the
placer put the register file and the descriptor queue, which is why the queue's path
grew. The target is -45 ps at both levels; these paths need RTL changes:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Slack (ps)
     - Path and the change it needs
   * - -664.6
     - ``u_combiner.head_valid`` through an OR5, an AOI21 and about 600 um of buffered
       wire into every slice's ``stat_ready``. The slice's view asks 545 ps of setup at
       that pin, because the slice uses ``stat_ready`` before any register (-256.7 ps in
       the slice). Register ``stat_ready`` at the slice port, and drive each slice's
       ready from a register of its own next to the slice.
   * - -602.9
     - a control flop that Yosys merged and left unnamed (``_70629_``) through a decode
       and about 500 um of wire into all four ``u_descriptor_queue.entry_row``: the accept
       decision selects the entry in the cycle that it crosses the die. Register the
       per-entry write enable, and register the offset-table row that the copy takes next
       to the queue.
   * - -415.0
     - ``u_power_control.clamp_q`` through ``clamp_n`` (508 clamps) into ``scan_out`` and
       into the north ingest stages (``g_ingest[4]``, -355.2): one register drives the
       clamps of the whole north row. Give each north slice its own copy of the clamp
       enable register beside its clamps.
   * - -365.1
     - ``desc_ready``: the ready port comes from logic after the queue's registers;
       drive it from a register.
   * - -283.1
     - ``u_combiner`` (1,204 endpoints): the eight-way sum across a 915 um die in two
       stages; a third stage, or a register at each row's partial sum.
   * - -261.7
     - an unnamed flop (``_70628_``) at a fanout of about 100 into
       ``u_noise_estimator.unnamed_sum``: the accumulation of unnamed candidates in one
       cycle after a wide select.
   * - -263.5
     - ``u_result_queue`` to ``res_data``: the result word leaves through logic after
       its register.

Checked: ``check_placement`` clean, ``check_power_grid`` on all three supplies,
``scripts/check_floorplan.tcl`` (all items in run 2), ``signoff run --early`` on the
run 2 database: lock, placement (taps), exceptions, constrained and sdc pass in func,
muted and shift. Not checked: the top against a routed slice (the view is the placed
slice's, with ideal clocks), hold, clock trees, routing, IR drop, and flat timing
across the levels.
