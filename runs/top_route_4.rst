Top route 12 to GDS, top sign-off run 1 and flat timing
=======================================================

The top of the fourth RTL round (placement, tree and global route 12 of
``runs/top_route_3.rst``, in ``build/flow11``) was routed, finished, streamed and signed
off with every check but DRC, LVS and mutants. It is the first routed top. The RTL has
changed since (``runs/top_place_13.rst``), so sign-off ran from a checkout of commit
e44fb81, whose RTL and configuration are those of this layout. The slices are those of
pass 3 (``build/flow-s3/slice``, ``runs/slice_route_4.rst``).

Detailed route
--------------

Twenty passes on 10 threads took 3 h 07 min, at a peak of 16.0 GB. Violations after each
pass::

    40311 8031 4469 1655 1343 1133 1039 992 900 797 681 567 555 487 300 269 234 321 279 187

Of the 187 left, 133 are shorts, 29 metal spacing, 16 end-of-line keep-out and 9 cut
spacing; 112 are on M6 and 49 on M5. Most lie in the spine between x = 400 and 600 um,
and along the north row's lower edge (y = 230 um), where the signals that the global
route could only take through the channels (``runs/top_route_3.rst``) meet the straps.

Final stage
-----------

The first final stage stopped the sign-off's netlist reader: the trunk buffers of the
clock tree had nets of their own names (``axi_delay_0`` and others), and Yosys refused
the second definition. The tree now names these nets ``<buffer>_y``, and the final stage
renames any net that shares its name with an instance. The final stage before the rename
read -693.9 ps of setup and -321.3 ps of hold at SS, and after it -494.9 ps and
-118.4 ps. The rename is the only change between the two, so the SPEF's names for those
nets are the likely cause of the difference; that was not looked into further.

The GDS merges the top's routing with the pass 3 slice's GDS; the layout picture is
``runs/pictures/pucch_top_routed.png``.

Sign-off run 1
--------------

``signoff run signoff/pucch_top.toml -D slice=... -D top=... --only`` every check but
``drc``, ``lvs`` and ``mutants``, 5 cores, about 31 minutes::

    SIGNOFF FAIL pucch_top (not signed off): 17 passed; failed: structure, crossings,
    macros, routing, ir, slack, clocks, electrical, levels, record; not applicable:
    frozen, antenna, rebuilt, faults; not run: mutants, drc, lvs

Passed: lock, size (44,654 cells against 54,000), design, placement, equiv, bench, grid,
coverage, parasitics, corners, power (25.6 mW at TT on the workload), rtl (7 of 7),
gatesim (24 of 24), constrained, exceptions, sdc and goals.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -494.9 ps at SS (1,935 endpoints), -287.4 ps at TT, -188.6 ps at FF, on
       ``south_word`` into the slices' ``job_data``; hold -118.4 ps at SS to -143.9 ps at
       FF, worst on scan inputs in the combiner (430 to 1,390 endpoints)
     - detours through the channels; the global route repaired nothing on its estimate
   * - electrical
     - slew over 320 ps on 537 pins at SS (worst 667 ps), capacitance on 41 pins (239 fF
       against 184 fF), ``scan_out[275]`` without a port buffer
     - the same detours, on nets that repair sized for global route's lengths
   * - clocks
     - port skew 77.3 ps for ``core_clk`` (44.4 allowed) and 104.7 ps for ``axi_clk``
       (88.9), clock slew 128.5 ps on one pin at TT
     - likely the tree's balance against slice route 2's views and its routed detours;
       not looked into further
   * - ir
     - 4.30% on VDD and 4.46% on VSS against 2.1%, at clock buffers near (538, 25) um
     - the spine's south end, far from the bumps' straps; not looked into further
   * - routing
     - 18 of 22 rule items, 49 shorts
     - the detailed route's 187 violations
   * - macros
     - 12 differences between the slice's LEF and the layout's copy of it, on the implant
       layers' obstructions and others
     - the top's database keeps the placed slice's abstract, read at the floorplan
   * - structure
     - 5 constant outputs and 25 unread inputs not listed
     - reserved descriptor bits, AXI protection and byte-address bits, OKAY responses,
       result bit 35; now listed under ``[[allow]]``
   * - crossings
     - 1,730 crossings in ``func`` and 1,594 in ``muted`` without an entry
     - ``related_clocks`` stood under ``[vars]`` in the configuration, where sign-off did
       not read it, the scan inputs into the slices had no entry, and the result port's
       valid flag clears with ``rst_n`` by design; all three now in the configuration
   * - levels
     - OPEN, since the slice's own run is OPEN
     -
   * - record
     - no row for ``pucch_top`` in ``runs/signoff.csv``
     - a whole run with ``--record`` is still to come

With the configuration fixed, ``--only crossings,structure`` on the same database passes
both (8 of 8 and 7 of 7 items); the rest was not run again.

DRC and LVS ran apart (``--only drc,lvs``, 4 cores). LVS fails after 26 minutes on four
shorts, all at the detailed route's violations::

    FAIL  lvs          6 of 7 items passed, 1540 s
            fail shorts: 4 shorts: VDD to VDD_AG to VSS to _07934_, net17903 to net26626 to the
            inside of u_slice_0, net19227 to net21240, _40076_ to _40080_

DRC fails after 3 h 11 min, on 766 of the die's 3,827 windows (sign-off's sample)::

    FAIL  drc          3 of 15 items passed, 11440 s
      rule/V6.S.1-2-3: 20740 of 'Min. spacing between V6 : 45nm' at (682.59, 224.00) and
        20737 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect
        a wider -cut_pitch)
      rule/M6.W.2: 321 of 'Max. vertical width of M6 : 640nm' at (682.59, 223.64) and 318 more
      rule/M5.AUX.3: 30 of 'M5 may not bend'; rule/M6.AUX.3: 10; rule/M4.AUX.3: 6
      spacing rules on M3 to M6, V2 and V5: 2 to 8 each

The V6 and M6 width markers lie in the channels and the spine, where the core grid's
``add_pdn_connect -layers {M5 M8}`` stacks vias from the M5 straps to the M8 straps with
the default cut arrays; the slices' grid already connects M6 to M7 with a cut pitch of
0.078 um. The other markers sit at the detailed route's violations, mostly along the north
row's lower edge (y = 230 um). The stacked via's cut pitch and landing shapes are the next
change to the top's grid; it was not tried here.

Flat timing
-----------

``scripts/flat_timing.tcl`` in ``sta``: the top's final netlist with every slice copy
linked from pass 3's final netlist, the top's SPEF and each copy's SPEF by ``-path``, one
mode and corner a session, 4 threads, about 12 minutes and 8.5 GB each. It reports the
paths that cross a slice's boundary. The script had never run before; OpenSTA's ``sta``
has no ``suppress_message``, which stopped the first try.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 14 14 14

   * - Mode
     - Corner
     - Setup (ps)
     - Failing setup endpoints
     - Hold (ps)
     - Failing hold endpoints
   * - func
     - SS
     - -1138.5
     - 844 of 4564
     - -119.7
     - 518 of 5108
   * - func
     - FF
     - -608.7
     - 42 of 4564
     - -126.3
     - 1159 of 5108
   * - muted
     - SS
     - -1069.1
     - 332 of 2288
     - -83.4
     - 155 of 2560
   * - muted
     - FF
     - -572.5
     - 32 of 2288
     - -70.1
     - 415 of 2560
   * - shift
     - SS
     - 5444.4
     - 0 of 2560
     - -83.4
     - 155 of 2560
   * - shift
     - FF
     - 6430.7
     - 0 of 2560
     - -70.1
     - 415 of 2560

In ``shift`` the hold figures and endpoint counts equal those of ``muted``, on functional
``D`` pins of the combiner's statistics FIFOs, although ``scan_en`` is held high there;
why the case analysis leaves those paths in was not looked into.

The worst setup path in ``func`` at SS runs from ``north_word`` through a 1.6 ns stage into
slice 7: the top's wire reaches the slice's pin at a slew that the slice's first cell, a
hold buffer (HB4), turns into 1,547 ps. The top's own sign-off times the slices by their
views and reads its worst setup at -494.9 ps, on another path. Why the views and the flat
netlist differ by that much on such paths was not looked into further.
