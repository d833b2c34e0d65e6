Slice placement 1
=================

``make place-slice`` on the RTL whose files' digest begins 6ba3d214ed9e, at
``REGEN_LANES = 2`` (``build/flow/slice``): ORFS synthesis, then the project's
floorplan, grid, timing-driven global placement, ``repair_design`` and detailed
placement. Timing is at SS with 5% OCV and 25 ps of uncertainty, ideal clocks and
placement parasitics, in the ``func`` mode.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - synthesized cells
     - 149,711 (RVT 73.2%, LVT 2.8%, SLVT 24.0%), 6,181 flops
   * - core, die
     - 200.88 x 201.15 um, 201.96 x 202.23 um (plan 125 x 125)
   * - cell area at synthesis, SRAM area
     - 17,349 um2, 3,531 um2
   * - utilization at the floorplan
     - 52.0% (cells, 1,616 taps and SRAMs over the core)
   * - SRAMs
     - residual SRAMs on the west (MY) and east (R0) core edges, flush south, each
       estimate SRAM 4 um above one; pins face the middle
   * - pins
     - 305, all on the south edge between the SRAM columns, M5
   * - routing, supply pins
     - M2 to M6 for signals, VDD and VSS straps on M6 as pins

Placement
---------

Timing-driven global placement kept its resizer's changes (``GPL-1013 Total
timing-driven delta area: 6145.61 (+25.84%)``), so the placed slice holds 191,919
cells (RVT 56.4%, LVT 29.0%, SLVT 14.6%), 24,437 um2 with the SRAMs, 60.5% of the
core. ``repair_design`` found one slew violation; ``check_placement`` is clean.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 14 14

   * - Class
     - Endpoints
     - Failing
     - TNS (ns)
     - WNS (ps)
   * - register to register
     - 5,704
     - 4,857
     - -2,193.0
     - -801.3
   * - ports
     - 582
     - 372
     - -47.0
     - -435.9
   * - residual SRAM inputs
     - 276
     - 0
     - 0
     - 553.4
   * - estimate SRAM inputs
     - 146
     - 0
     - 0
     - 575.4
   * - whole slice
     -
     -
     - -2,240.0
     - -801.3

The target is -45 ps. No setting of the flow closes a path that needs 1.64 ns of an
888.8 ps cycle, so the RTL paths below need another pipeline stage or a shorter
cone. Each line is the worst path from one unit into another
(``build/flow/slice/reports/5_place_classes.rpt`` lists the failing endpoints by unit).

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Slack (ps)
     - Levels
     - Path and the change it needs
   * - -801.3
     - 35
     - a control flop that Yosys merged and left unnamed (``_292624_``, fanning out to the
       despreader, correlator, regenerator and both SRAM address registers) into
       ``u_despreader.s1_b1_*``/``s1_b2_*``: the cover-code constant selection and the
       13-bit constant products of despreader stage 1 in one cycle; split the constant
       lookup from the products
   * - -785.6
     - 42
     - ``u_control.user_cover`` into ``u_despreader.s1_ta_*``: the same stage, from the
       command registers
   * - -765.9
     - 39
     - ``u_regenerator.stageg_phase`` into ``u_regenerator.stage2_xi_*``: phase lookup and
       complex product of the regenerator in one stage
   * - -750.0
     - 46
     - ``_292624_`` into ``u_correlator.store``, and ``u_correlator.dump_bin`` into
       ``u_correlator.stage_c`` (-715.4): the DFT stage's selection and sum
   * - -679.0
     - 42
     - ``_292624_`` into ``u_residual.g_ram[1].u_ram.address_q``, and into
       ``u_estimate.u_low.address_q`` (-637.5): SRAM addresses computed in the cycle
       before their register; register the address arithmetic a stage earlier
   * - -617.8
     - 41
     - ``u_correlator.stage_c`` into ``u_estimate`` and ``u_residual`` write data (-600.2):
       the correlator's last add feeds the SRAM write registers directly
   * - -594.0
     - 40
     - ``u_despreader.s2_out2_q`` into ``u_statistics.t1_mq_*``, and
       ``u_statistics.t1_first`` into ``u_statistics.accumulator`` (-560.3): the coherent
       metric's product and the 198-bit accumulation
   * - -435.9
     - 6
     - port ``rst_n`` into 6,000 synchronous resets (``u_statistics``, ``u_correlator``,
       ``u_ingest``, ``u_despreader``, ``u_control``): the slice uses its reset port
       unregistered; register it at the port and fan it out from copies of that register
   * - -256.7
     - 13
     - port ``stat_ready`` into ``u_statistics.stat_data``: the ready is used in the
       same cycle as the data's load enable; register it first, as the interface says
       every slice port is
   * - -140.2
     - 11
     - ports ``cmd_data`` and ``job_valid`` into ``u_control``: decoded before their
       first register

The SRAM interfaces pass with over 550 ps to spare, because the wrappers register
address, data and enables ahead of each SRAM.

Checked: ``check_placement`` clean; ``scripts/check_floorplan.tcl`` passes on this
database (utilization 52.0% at the floorplan and 60.5% placed, rectangle, SRAM sides
and orientation, halos, pins, layers). The same check failed, as it must, on a copy
in which the mirrored residual SRAM was turned to R0 in an OpenROAD session::

    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
            $inst setPlacementStatus PLACED
            $inst setOrient R0
            $inst setPlacementStatus FIRM
        }
    }
    write_db build/flow/slice/5_place_turned.odb

It printed ``FAIL u_residual.g_ram\[0\].u_ram.u_sram (R0) pins face the datapath
(west)``, three more failures (the turn also moved the SRAM off the west edge and
over rows), and exited with status 1. Not
checked: hold, clock tree, routing and IR drop, which come after placement; scan is not
inserted, so ``scan_out`` is still tied low.
