Top of the ninth RTL round, fourth layout: shorts at slice 7, the M8 and M9 mesh, slew
======================================================================================

``top-route-15`` and ``top-route-16`` left the same two M6 shorts against slice 7, sign-off
measured the top's IR drop over its share on every rail (``top-signoff-5``), and slew
failed on 222 pins (``top-signoff-6``). This record traces the shorts and the slew, adds a
stage that reroutes nets shorted against a slice, rebuilds the M8 and M9 mesh with the
north row's shares, and routes ``top-groute-27`` (``runs/top_route_12.rst``) as the fourth
layout.

The two shorts at slice 7
-------------------------

The routed wires of ``top-route-16`` (read from its ``7_route.odb``)::

    net19921      M6 from x = 805.008 to 805.116 um at y = 253.520, VIA67 at x = 805.008
    scan_in[295]  M6 from x = 774.032 to 805.116 um at y = 344.848

Slice 7's outline ends at x = 805.560 um, but its abstract's M4 to M6 obstructions and its
M6 supply pins stop at x = 805.020 um. ``net19921`` came down on M7 at x = 805.008 um, so
its VIA67 landing overlaps the end of a supply pin (``VDD``, on ``VDD_AG`` at the top).
``scan_in[295]`` is a north port above slice 7 whose load is a buffer in the east block;
its global route already ran 31 um of M6 inside the slice's obstruction
(``773.49 344.85 805.41 345.42 M6`` in ``route.guide``), the only guide of the top that
does so, and the detailed router had no legal path near that guide. Both recur on
different routes of the same floorplan.

``flow/top/reroute.tcl``, sourced by the top's ECO stage, reads the detailed route's
violation report, takes every signal net that is shorted against a slice, and routes it
again with every other net held: their routed shapes become special wires for the
session, and the wires are given back afterwards. Routing obstructions on M4 to M6 cover
each slice's obstruction band across the whole outline, east and west strips included,
while the two nets are routed. On ``top-route-16``'s routed database (trial
``top-reroute-1``, 2 threads, 9 min)::

    REROUTE nets shorted against a slice: 2 net19921 {scan_in[295]}
    REROUTE held 66289 nets as 1248395 fixed shapes
    [INFO DRT-0199]   Number of violations = 2.      (first pass)
    [INFO DRT-0199]   Number of violations = 0.      (second pass)

A DEF of the database before and after differs in these two nets only. ``scan_in[295]``
now leaves its port on M6 along the die's north edge above the slice (y = 422.992 um) to
x = 805.740 um and comes down on M5 in the east block; ``net19921`` runs about 70 um on
M2 and M3 in the spine's rows to x = 805.653 um, outside the outline. Two earlier trials
failed. With obstructions over the whole outline, the port could only leave on the M6
track along the die's edge, which another port's held wire takes, and one short stayed at
the port. Rerouting also the eight ports whose wires lie within 0.5 um of it gave the
global router nets that it routed across held wires, which it does not count, and the
detailed route stood at 98 violations after three passes.

The mend does not remove the cause, which lies in the floorplan: a north scan port above a
slice whose load is in the east block, and the half-micron strip between a slice's
obstructions and its outline.

Slew on the third layout
------------------------

The 222 pins over the limit at SS on ``top-signoff-6`` sit on 172 nets. From
``top-final-5``'s routed wires, 168 of them are longer than 150 um, and 64 run mostly on M2
and M3. The worst, into ``wire16183/A`` (687.9 ps), is one net from ``wire20059``
(``BUFx24``) at the south edge up the channel beside slice 1 on M3 (195 um) and west along
the spine on M2 (141 um): 10.4 kOhm and 42.7 fF in the final extraction. Both ends are
repair buffers of the global route, placed on the straight line between their pins and
legalized out of the slices. The next worst are ``slice_cmd_data`` nets of 280 to 360 um,
mostly on M6. The global route's repair sees these nets before legalization moves its
buffers, and no stage repairs them after it; the cause is therefore in the global-route
stage, and a mend there needs a new global and detailed route.

The M8 and M9 mesh
------------------

The mesh repeated ``VDD``, ``VSS``, ``VDD_AG``, ``VSS`` in 2.0 um straps every 3.1 um on
both layers over the whole block, so each supply had a sixth of each layer over its own
slices and a sixth over the other row's, where it serves nothing. ``flow/top/mesh.tcl`` rebuilds the M8 and M9 layers after pdngen:

- M8 keeps its straps and their nets over the spine, the channels and the east block, where
  the stacked vias from the M5 straps land. Over a slice, the power straps take the slice's
  own supply (``VDD_AG`` and ``VSS`` alternate over the north row, ``VDD`` and ``VSS``
  over the south row), with 1.2 um gaps at the slice edges.
- M9 has sixteen 2.0 um straps a bump column (3.1 um pitch), alternating between ``VSS``
  and the row's supply, split at the spine, with ``VDD`` on the strap over each north
  channel.
- Under each bump the five M9 straps, and in each bump row the five M8 straps over the
  slices, take the bump's net, so that a pad lands on five straps of its own rail.

Shapes on M1 to M7 and vias from V1 to V6 are exactly those of the present grid (195,789
shapes compared by layer, box and net), so the mesh can be rebuilt on a routed database.
``scripts/bump_sources.tcl`` now keeps a feed point only where sign-off's square at that
point lies wholly under the pad. The variants were judged with sign-off's own PSM scripts
of ``top-signoff-5`` on remeshed copies of ``top-final-5`` (runs ``top-mesh-1`` to
``top-mesh-4``; the first reproduced sign-off's figures exactly)::

    mesh                                             VDD_AG           VDD              VSS
    present grid (top-mesh-1)                        4.63% slice 5    3.19% slice 2    2.46% slice 4
    rails by region, no landings (top-mesh-2)        2.91% slice 6
    with M9 landings (top-mesh-3)                    2.85% slice 6                     2.46% slice 4
    with M8 and M9 landings (top-mesh-4, adopted)    2.76% slice 7    2.26% slice 3    2.57% slice 4

With M8, M9, V7 and V8 set to nearly no resistance, ``top-mesh-4`` still drops 1.64% on
``VDD_AG`` and 1.51% on ``VSS``: sign-off feeds each slice's current in at the middle of
its M6 supply pins, from where it runs up to 4.06 um on M6 to the nearest M7 strap of the
top's slice grid. With M8 alone at nearly no resistance ``VDD_AG`` reads 1.76%. Within the
2.1% share the mesh above M7 therefore has about 0.5%, and half of M8 a rail costs about
1%. Closing the share needs denser M7 straps over the slices, a new route, since M7 also
carries the top's signals over the slices.

Sign-off on ``top-mesh-4``'s database, with its GDS written again and the bump sources of
the new mesh (``signoff run ... --only grid``, then ``--only ir,lvs``, ``top-signoff-7``)::

    PASS  grid         9 of 9 items passed, 697 s
    OPEN  lvs          6 of 7 items passed, 2714 s
            fail shorts: 2 shorts: VDD_AG to net19921, VSS to scan_in[295]
    OPEN  ir           0 of 3 items passed, 3227 s
            fail drop/VDD: 2.2594 % (at most 2.1), 15.8 mV at u_slice_3 (781.236, 121.937)
            fail drop/VDD_AG: 2.756 % (at most 2.1), 19.3 mV at u_slice_7 (709.332, 326.347)
            fail drop/VSS: 2.5709 % (at most 2.1), 18 mV at u_slice_4 (96.228, 325.963)

The mesh adds no LVS fault, and the two shorts are those of the route. The first run of
this check from a worktree without the slice's own sign-off run read 0.00% on ``VDD_AG``,
since the slices' power comes from their own run; it was stopped and run again from the
checkout. DRC of the new mesh has not been run.
