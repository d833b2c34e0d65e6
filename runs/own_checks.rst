Own checks
==========

The project's scripts for the targets that sign-off does not measure, each run on good
inputs and once on a bad one.

Command loop
------------

``make command-loop`` builds the top bench with ``tb/command_loop_probe.sv`` and runs
workload, many_users, mute and power_loss. The count starts when the last slice of a
pass hands over its last statistic and ends when ``cmd_valid`` is high at the last
slice's pin, plus the slice's input register. On the first round's top::

    COMMAND LOOP PASS: 107 passes in 4 runs, worst 10 cycles to the slice's command register (9 to its cmd_valid pin), limit 14

On the second round's top it passes at 14 cycles (13 at the pin), the limit, with no
margin. Counted from the first slice to finish, many_users reaches 18. On a copy of the
RTL with five extra registers in ``command_issue``::

    COMMAND LOOP FAIL: ... worst 15 cycles ... (14 to its cmd_valid pin)

Four-state reset
----------------

``scripts/reset_check.py`` runs Icarus from an unknown (or random) start, holds the
resets for their specified lengths and fails if any control output is unknown after
them. Icarus does not read the RTL's arrays, so the RTL is first elaborated by Yosys.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run
     - Result
   * - slice RTL; slice placement 4 netlist; slice synthesis netlist; placement 4 from a random start
     - pass
   * - top RTL (20 control bits)
     - pass
   * - top placement 4 with slice placement 4, random start
     - pass (10 minutes, 11.5 GB)
   * - top placement 4 with slice placement 4, unknown start
     - fail: ``re_ready[5]`` unknown for 61 cycles
   * - slice RTL without the ``stat_valid`` reset; top RTL without the ``request`` reset
     - fail, as they should

The failure comes from ``g_ingest[5].owed[2]``, whose reset synthesis folded into logic
that reads the flop's own output (D = q and not q under reset). That is 0 in silicon
and unknown in a four-state simulation, so it will also fail the acceptance's
power-cycle simulation on these netlists until the reset is kept apart in synthesis.

Clamps
------

``make clamp-check`` reads the top netlist and the slice's LEF, lists every output net
of slices 4 to 7 with its loads, and fails on a load that is not a clamp or a clamp
enabled by anything but the clamp registers and ``test_mode``. It passed on the top's
synthesized netlist and on placement 6, and failed on placement 5 (``top_place_5.rst``)
and on three bad netlists: an extra load on a slice net, an enable taken from
``u_power_control.request``, and an OR2 in place of a clamp.

Power cycle
-----------

``make power-cycle`` runs ``tb/power_cycle_tb.sv`` in Icarus on the RTL, or with
``POWER_STAGE`` on the top's netlist with the slice's netlist in all eight slices. The
bench resets the block, unmutes it and runs the two 32-antenna jobs of the power_cycle
case (format 0, one symbol, two users each). It then mutes through ``CONTROL``, and the
regulator model lowers ``pwr_ag_good`` 64 cycles after ``pwr_ag_req`` falls. From that
fall until ``pwr_ag_good`` rises again, every output of ``u_slice_4`` to ``u_slice_7`` is
forced unknown, while the slices' own state is left as it is. Two 16-antenna jobs run in
that time. The bench then unmutes, the regulator raises ``pwr_ag_good`` 64 cycles after
the request, the forces are released, and the last two 32-antenna jobs run.

A run fails on a result word that differs from the model's, on a timeout, and on an
unknown in a top flip-flop or at a top output, sampled half a cycle after every ``clk``
edge from the end of the first reset. The script finds the top's flip-flops by cell type
in a netlist, and as the registers of the flattened top in the RTL. A flip-flop without
reset is unknown from an unknown start until it is first loaded, so each flip-flop and
output is followed from the first edge that finds it known. From a random start every
one is known when the check begins. The slices' ``scan_out`` bits are the last flops of
their chains, which can be unknown in a four-state model in mission mode, so they count
only while the north row is off, when its clamps must hold them.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Run
     - Cycles
     - Wall time
     - Result
   * - RTL, random start
     - 3,160
     - 16 + 9 minutes
     - pass
   * - RTL, unknown start
     - 919
     - 9 + 1 minutes
     - fail: ``u_ranker.entry_index`` and ``u_ranker.shift`` unknown in the first job
   * - placed top (``top/5_place.v``) with the placed slice kept in ``slice_v3``, random start
     - 3,106
     - 13 + 13 minutes
     - pass
   * - placed top with the ``stat_valid`` clamp of slice 4 tied open, random start
     - 3,106
     - 11 + 12 minutes
     - pass
   * - placed top with the ``job_ready`` clamp of slice 4 tied open, random start
     - 1,523
     - 12 + 7 minutes
     - fail: ``u_descriptor_queue.job_ready_q[4]`` unknown one cycle after the north row went off
   * - placed top and slice, unknown start
     - 735
     - 12 + 2 minutes
     - fail: ``g_ingest[7].u_ingest_stage.ready_port`` and ``ready_q`` unknown when the clamps of the first unmute open
   * - RTL of commit 84d22d7 (fourth round), random start
     - 771
     - 9 + 1 minutes
     - fail: ``u_descriptor_queue.head_error`` and ``head_row`` unknown after the first unmute
   * - the same, with register arrays also random
     - 3,162
     - 7 + 4 minutes
     - pass

On the fourth round's RTL the random start failed, because it gave a value to every
register but the arrays, which Yosys writes as memories. The queue's head copy, which
now loads on every edge, read an entry that no descriptor had written. On a netlist
every flop takes a random value, so the RTL run now gives the arrays random words too
(``scripts/reset_check.py``), leaving the read-only tables that synthesis initializes
and the SRAM models as they are.

The fourth round then passed on placed netlists too: top placement 12 with the placed
slice of pass 3, random start, 3,162 cycles (806 s of Icarus build and 580 s of
simulation on one core)::

    POWER CYCLE PASS: 6 jobs, 18 result words match, north row off for 794 cycles, no unknown in 8723 top flops and 416 top outputs (0 flops and 0 outputs never known)

The wall times are the Icarus build and the simulation, on one core. On the placed
netlists Icarus simulates about 4 cycles a second in 5.4 GB, and its build takes 9.4 GB.

The pass on the placed netlists, from a random start, is the line::

    POWER CYCLE PASS: 6 jobs, 18 result words match, north row off for 774 cycles, no unknown in 8121 top flops and 412 top outputs (0 flops and 0 outputs never known)

and the open ``job_ready`` clamp gives::

    POWER CYCLE FAIL: unknown reached 1 top flops: u_descriptor_queue.job_ready_q[4]$_SDFF_PN0_ .QN (cycle 1523)

An open ``stat_valid`` clamp is not seen, because the north statistics FIFOs are held
in the north reset while the row is off and take nothing. The simulation therefore does
not stand in for the clamp check. An open ``job_ready`` clamp reaches the dispatch
registers at once.

Both unknown starts fail before the north row is ever switched off. On the RTL the ranker
loads ``entry_index`` from its candidate list on every cycle, and list entries that no
job has written are still unknown from the start. On the placed netlists the registers
of port 7's ingest stage take an unknown in cycle 735, when the clamps open at the end
of the first unmute, most likely from an output of slice 7 that is still unknown after
its 16 reset cycles. That was not traced further. It may be another reset that synthesis folded into
a flop's own feedback, as in design review R3-12. From a random start both runs pass.

A first version of the bench checked every ``scan_out`` bit and failed on the placed
netlists in cycle 732, when the clamps of the first unmute opened onto 30 unknown
``scan_out`` bits of slice 5. The last flops of those chains were unknown after the north
reset of the unmute, while every top flop stayed known. Which slice flops they are was
not traced.

Scan flush
----------

See ``scan_insertion.rst``: slice placement 3 and top placement 4 pass. On top
placement 11 (commit 84d22d7, 300 scan ports)::

    SCAN FLUSH PASS: 300 chains, longest 348 flops, 604 cycles

On the final netlist of slice pass 3 (``runs/slice_route_4.rst``)::

    SCAN FLUSH PASS: 34 chains, longest 348 flops, 604 cycles

Floorplan and clamp checks on top placement 11
----------------------------------------------

``scripts/check_floorplan.tcl`` passes every item: the gap beside the keep-out keeps
the south row within 12 um of it (x 71.904), every pin on its edge, 300 chains holding
all 8,689 scan flops, the longest 329, and SLVT at 5.6% of 51,868 cells. The keep-out's
freedom from signal wires is skipped, since the database has no routes.

::

    CLAMP CHECK PASS: 564 outputs of u_slice_4, u_slice_5, u_slice_6, u_slice_7, 0 without a load,
    564 clamps (AND2x2_ASAP7_75t_R) enabled by 4 clamp registers and test_mode

Routed top
----------

On the routed top of the fourth round (``build/flow11``, with the slices of pass 3), the
clamp check and the floorplan check pass::

    CLAMP CHECK PASS: 564 outputs of u_slice_4, u_slice_5, u_slice_6, u_slice_7, 0 without a load,
    564 clamps (AND2x2_ASAP7_75t_R) enabled by 4 clamp registers and test_mode, clamping with
    the register output at 0
    pass  keep-out free of signal wires (0 of 58745 routed nets cross it: )
    pass  longest chain 329 flops (at most 350; planned 315)
    pass  SLVT 6.7% of 56873 cells (at most 28%)
    floorplan check: all passed

The top's scan flush on its final netlist, with the slices stood in by models of the
chains of pass 3, passes::

    SCAN FLUSH PASS: 300 chains, longest 348 flops, 604 cycles

Flat timing (``scripts/flat_timing.tcl``) ran on every mode at SS and FF and fails, with
setup -1,138.5 ps and hold -126.3 ps in ``func`` (``runs/top_route_4.rst``). It has not
yet been seen to pass, since no routed top meets timing. On the placed slice of pass 4
the floorplan check passes with its longest chain at 349 flops.

Not run
-------

The power-cycle simulation has not yet run on the routed netlists.
