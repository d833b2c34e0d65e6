Slice pass 3, through global route
==================================

The flow changes that slice sign-off run 2 called for, run from the floorplan of slice
placement 7 (same netlist) to global route on 4 threads, in a build folder of its own.
Detailed routing was not run: it needs about 35 GB alone, and the top's detailed route
had the machine in this session. The slice's hand-off views therefore still come from
slice route 2.

Changes
-------

- ``place.tcl`` repairs with the flow SDC, which leaves ``scan_en`` free, after a
  buffer on every input (sign-off: 11,830 ``SE`` pins at 272 ns of slew, 34 inputs
  without a buffer).
- ``pdn.tcl`` puts M5 straps at 1.08 um over each SRAM, joined to its M4 bars and to
  the M6 straps (sign-off: 0.65% of drop at the estimate SRAM's pins against 0.3%).
  pdngen placed no via at 274 crossings where a strap meets a bar at the edge of an
  east SRAM (``PDN-0110``); the grid check found every shape of both nets connected.
- ``groute.tcl`` runs ``repair_design`` on the routed lengths before timing repair
  (added after the first global route of this pass, which was then run again).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - Stage
     - slice route 2
     - this pass
   * - placement, WNS / TNS
     - -48.7 ps / -0.93 ns
     - -48.7 ps / -0.95 ns
   * - input buffers, ``scan_en`` tree
     - none
     - 190 buffers; 324 buffers in 26 nets
   * - clock tree, setup / hold
     - -62.9 ps / +5.6 ps
     - +3.9 ps / -5.0 ps
   * - global route, setup / hold
     - -6.1 ps / +1.2 ps
     - +3.5 ps / -3.4 ps
   * - overflow
     - 0
     - 0

The inputs' buffers took the ports out of the clock-tree stage's worst paths: the
setup miss there had been 62.9 ps on port paths only. Hold got worse at the ports:
repair stopped with ``RSZ-0064`` at -3.4 ps on ``u_control.command_q[22]``, which it
could not pad without breaking setup.

Before ``repair_design`` was added to global route, a timing check of the routed
estimate in ``func`` found 90 pins over the 320 ps slew limit. The worst, at 797 ps,
were 43 buffers that placement's repair had hung on one ``TIELOx1`` cell, which
synthesis shares among many loads; the rest were between 328 and 342 ps. The rerun's
repair at global route found 2 slew violations and buffered them. ``place.tcl`` now
gives each load its own tie cell (``repair_tie_fanout``) ahead of repair, which this
pass did not yet have. The sign-off checks that this pass answers (electrical, IR drop, hold)
have not been run on it, since it has no routed database.
