Slice pass 3, routed, and slice sign-off run 3
==============================================

Slice pass 3 (``slice_route_3.rst``) taken from placement to GDS and views by ``make``
in its own build folder, on 8 threads, with the flow scripts of this commit: the
placement splits each tie cell before the parasitics estimate, and hold repair at
global route keeps a 25 ps margin. Then ``signoff run signoff/pucch_slice.toml -D
slice=build/flow-s3/slice --record``, every check, on 6 jobs in 29 minutes (run
``slice-signoff-3``).

Hold margin
-----------

Sign-off run 2 found the ports' first registers 8 to 10 ps short of hold at TT and FF,
where the flow had left +1.2 ps at global route with a 10 ps margin and both corners
loaded. The margin is now 25 ps on the slice. Repair found 3,469 endpoints, added 27
buffers and stopped on ``RSZ-0064`` at -1.2 ps, where padding would break setup.

Routing
-------

Detailed routing took 45 minutes on 8 threads at a peak of 35.2 GB::

    Number of violations = 25004.   (first pass)
    Number of violations = 2673.
    Number of violations = 1710.
    Number of violations = 45.
    Number of violations = 4.
    Number of violations = 4.
    Number of violations = 0.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 30 30

   * - Check
     - run 2 (slice route 2)
     - run 3 (this pass)
   * - setup at SS
     - -22.4 ps, 19 endpoints
     - -20.5 ps, 24 endpoints
   * - hold, worst corner
     - -10.2 ps, 36 endpoints
     - -3.6 ps at FF, 7 endpoints
   * - slew
     - 11,899 pins, 272.6 ns
     - 64 to 78 pins, 398 ps
   * - ports without a buffer
     - 34 inputs
     - 23 outputs
   * - IR drop, VDD and VSS
     - 0.65%, 0.60%
     - 0.367%, 0.362%
   * - routing, DRC, LVS
     - pass
     - pass
   * - power at the workload
     - 72.3 mW
     - 72.7 mW

The verdict::

    SIGNOFF OPEN pucch_slice (not signed off): 22 passed; open: size, rtl, ir, slack,
    electrical

The ``scan_en`` tree and the input buffers cleared run 2's slew and input misses. The
slew misses left are on the loads of placement-repair buffers that drive 68 loads each
(``place11863``, a BUFx8 into 68 gates), whose routed wires came out longer than the
global route's estimate, on which repair had found them within the limit. The outputs
``scan_out`` are driven straight from logic, since placement buffers the inputs only.
The straps over the SRAMs took the worst drop away from their pins: it now stands at a
clock buffer near the west edge between the SRAMs, 0.07 points over the slice's share.
The setup miss is the correlator's column select (``column_select[0]`` to
``selected[0][17]``), and the hold misses are ``cmd_valid`` into the control's command
register.

Register matching (``rtl``) fails as in run 2, with the same 4,495 registers; size is
unchanged. Each miss stands in ``signoff/pending`` with these figures.

Next pass: a slew margin in the repair at global route, buffers on the outputs, a strap
nearer the west edge, and register names kept through synthesis for ``rtl``.

The routed slice's internal clock latency (``max_clock_tree_path`` of the slow view) is
441.3 ps, against 433 ps in slice route 2, whose views the top's clock tree of this
session was balanced to.
