Top placement 3 and 4
=====================

The top's floorplan, grid and placement stages on the first rework of its RTL (commit
6cf6847: statistics FIFOs beside the slice pins, a three-stage sum, the offset-row
lookup over two cycles, registered ``desc_ready`` and result port, a clamp-enable
register for each north slice), with scan flops and 24 chains of its own, and the
slices by the views of slice placement 2 (20 chains a slice). The global-placement
and placement stages were started by hand with the Makefile's command lines, because
make would also have placed the slice again. Timing at SS with 5% OCV and 25 ps of
uncertainty, ideal clocks, placement parasitics, ``func``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Placement 2
     - Placement 3
   * - top cells at synthesis
     - 39,286
     - 44,101 (3,583 buffers)
   * - flip-flops
     - 6,202
     - 7,311, of which 7,299 scan flops
   * - die (um)
     - 915.5 x 442.5
     - 931.2 x 450.1
   * - WNS / TNS, scan ports timed at the core period
     - -664.6 ps / -523 ns
     - -1,358.2 ps / -300.6 ns
   * - WNS / TNS, scan ports' setup left out of ``func``
     -
     - -490.3 ps / -192.2 ns

The first result was led by 182 scan outputs and the paths from ``scan_in``: a chain's
first and last links run from the scan pins on the west edge to flops anywhere on the
die (``u_axi_regs.power_lost -> scan_out[179]``, -1,358 ps). Those ports carry data
only in the shift mode, so ``func`` and ``muted`` now leave out their setup with the
reason in the SDC (design review R3-6), and the database was timed again with that
SDC. The slice-boundary path of placement 2 (-665 ps at ``stat_ready``) is gone.

Remaining classes, worst first (``top_classes``, timed again with the new SDC)::

    ports              g_ingest[4]                         88    -490.3
    ports              u_result_queue                     129    -406.8
    ports              res_valid                            1    -384.4
    internal           u_power_control                      5    -354.9
    internal           u_combiner                         156    -308.2
    internal           g_ingest[4]                          1    -299.7
    pucch_slice        (top level)                         96    -264.4
    internal           u_descriptor_queue                 417    -214.9

    -490.3 ps  re_valid[4] -> g_ingest[4].u_ingest_stage.slice_re_data[9]$_DFFE_PP_/D
    -354.9 ps  u_axi_regs.mute_toggle$_SDFFE_PN0P_/QN -> u_power_control.clamp_q[0]$_SDFFE_PP1P_/D
    -308.2 ps  u_combiner.pair_energy[2][10]$_DFFE_PP_/QN -> u_combiner.row_energy[0][56]$_DFFE_PP_/D
    -264.4 ps  u_descriptor_queue.job_valid[6]$_SDFF_PN0_/QN -> u_slice_4/job_valid

The north ingest ports carry their beats from the south pins to the north row in one
cycle after logic; the result and handshake outputs leave from registers that the
placer pulls away from the pins; the mute command crosses from the AXI register file
to the clamp registers by the north row in one cycle; the row sums of the combiner are
35-bit adds over distance; and dispatch and commands reach the north row's pins from
the spine in one cycle. Each needs a register nearer its far end, which is the next
RTL change at the top.

``scripts/check_floorplan.tcl`` passed every item on this database, the chains
included (184 chains from ``scan_in`` to ``scan_out`` of one index, 7,299 of 7,299
scan flops on them, the longest 329).

Checked: the stage's unconstrained-endpoint check stopped the first attempt on
``u_power_control.u_good_sync.meta``, because the check matched only the plural form
of OpenSTA's warning; the endpoint is bounded by the SDC's ``set_max_delay`` from
``pwr_ag_good``, and the check now reads both forms. Not checked: hold, clock trees,
routing and flat timing.

Placement 4
-----------

``make place-top`` on commit 027ebba's RTL: the same top RTL with 296 scan ports, and
the slices by the views of slice placement 4 (34 chains, 188 x 188 um), so the die
shrank with the slices. Timing as above, scan ports' setup left out of ``func``.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Figure
     - Placement 4
   * - top cells at synthesis
     - 43,817 (3,654 buffers)
   * - WNS / TNS
     - -523.1 ps / -123.3 ns
   * - die (um)
     - 859.3 x 414.5
   * - failing endpoints
     - 1,037

::

    ports              g_ingest[4]                         87    -523.1
    ports              g_ingest[0]                         85    -277.9
    internal           g_ingest[4]                          1    -243.8
    ports              res_valid                            1    -232.0
    internal           u_combiner                         135    -227.4
    ports              u_descriptor_queue                  15    -223.1
    ports              re_ready                             2    -222.1
    pucch_slice        g_ingest[5]                         33    -211.5

The classes are those of placement 3, with the same causes. ``scripts/check_floorplan.tcl``
passed every item, among them 296 chains from ``scan_in`` to ``scan_out`` of one
index, 7,299 of 7,299 scan flops on the top's own chains and the longest 329.
