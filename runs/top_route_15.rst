Top of the ninth RTL round, sixth layout: the cause of EST-0104, the build rebuilt again
=========================================================================================

The build folder of the previous session was lost again, with slice pass 7's rebuilt
databases and the fifth layout's tree database (``top-cts-30``) and legalized placement.
This record finds the cause of the EST-0104 stops of ``top-groute-28``
(``runs/top_route_14.rst``), rebuilds the slice from the committed files and lays out the
top's sixth layout with the mended global-route stage.

EST-0104
--------

The estimator keeps a list of nets whose parasitics a change of the netlist made invalid.
Connecting or disconnecting a pin, creating a cell or swapping a master adds a net to it;
moving a cell does not, in the installed OpenROAD. A placement estimate empties the list,
and so does the end of a repair, which estimates the listed nets again; a global route's
estimate (``estimate_parasitics -global_routing``) does not. A repair, and the end of an
incremental global route, start by checking that the list is empty, and stop at
``[ERROR EST-0104] inconsistent parasitics state`` where it is not.

The port step (``pad_port_holds`` in ``flow/top/port_hold.tcl``) estimates at the start of
each of its eight rounds and then connects that round's pads through the database. On
``top-cts-30`` its eighth round padded 3 pins, and the step ended there, on its round
count, with those nets listed. The stage's next calls that check the list were the end of
the incremental route (the first two runs of ``top-groute-28``) and, with the full route
in its place, the first slew round's repair after the route's estimate (the third run).
``top-groute-27`` ran the same step on the previous machine without the stop; whether that
machine's OpenROAD build made the same check was not looked at.

Reproduced on the kit's small design ``gcd`` (ORFS's own flow to placement, then one
OpenROAD session): a placement estimate, one buffer connected through the database as the
port step does, detailed placement, a global route, its estimate and ``repair_design``:

    without a placement estimate after the pad:  [ERROR EST-0104] inconsistent parasitics state
                                                  (at repair_design)
    with one:                                     repair_design ends

The port step now ends with a placement estimate (``flow/top/port_hold.tcl``). It is
shared with the top's ECO repair stage, whose incremental route's end would have met the
same list.
