CI flow step: stops on a broken setup
=====================================

``make ci-slice`` runs the slice's synthesis, floorplan, grid and global placement
(``build/flow/slice/4_global_place.odb``). Four faults must stop it. Each was planted
in a copy of one stage's input in a scratch build and the stage was run on it; the
unchanged stage passed on the same database.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Fault
     - Planted
     - Stage and tool line
   * - name that matches nothing
     - ``stat_ready`` spelt ``stat_readie`` in ``pucch_slice_ports.sdc``
     - floorplan: ``Error: func.sdc, 12 port 'stat_readie' not found.``
   * - unconstrained endpoint
     - both ``set_output_delay`` lines of the slice outputs removed
     - global placement, before the placer: ``untimed: Warning: There are 104 output
       ports missing set_output_delay. job_ready`` and 207 more lines, then
       ``the SDC leaves 208 ports or endpoints untimed``
   * - illegal macro
     - ``u_est0.u_ram`` moved onto the rows at (60, 60) um
     - global placement, legality check: ``u_est0.u_ram (fakeram7_128x64) overlaps
       TAP_TAPCELL_ROW_299_2_1355``, ``[ERROR DPL-0033] detailed placement checks failed.``
   * - unconnected supply
     - the VSS global connection made to skip ``u_res0``
     - grid: ``supply pins joined 71639, left open 1``, ``supply pins with no net:
       u_res0.u_ram/VSS``

How each stage judges:

- ``read_constraints`` (``flow/common/kit.tcl``) turns OpenSTA's "not found" warnings
  into errors while the mode's SDC is read, in every stage.
- ``check_constrained`` (``flow/common/constrained.tcl``) takes check_setup's findings.
  Inputs that a ``set_max_delay`` bounds (the resets and ``pwr_ag_good``) and endpoints
  timed only by such a bound pass, and so do ``scan_out`` ports until the chains are
  stitched, since a tied output has no path.
- After global placement, ``detailed_placement`` and ``check_placement -verbose`` prove
  the SRAMs, taps and cells legal.
- ``check_supplies`` (``flow/common/supply.tcl``) counts supply pins without a net after
  ``global_connect`` and runs ``check_power_grid`` on every supply net.

Not checked here: the faults were planted in a build of an earlier netlist with the
slice's ports and SRAMs, not in the released RTL's build, and the top's CI step is not
part of this target.
