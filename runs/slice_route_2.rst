Slice clock tree and routing, second pass
=========================================

``make final-slice`` on 8 threads from a clean build of the slice RTL of commit a4ea4e8
(slice placement 7, which repeated placement 6 to the cell: 111,434 cells after
synthesis, WNS -48.7 ps and TNS -0.93 ns placed). Timing is at SS with 5% OCV and 25 ps
of uncertainty, both corners loaded, propagated clocks and the flow SDC.

Clock tree
----------

The tree has 1,750 buffers for 11,830 flops, with clock wires on M5. Repair after the
tree took every internal path to positive slack and left only port paths::

     543.87 source latency u_estimate.u_low.write_data_q[24]$_DFF_P_/CLK ^
    -456.39 target latency u_estimate.u_low.u_sram/clk ^
     112.48 setup skew
    wns max -62.9
    worst slack min 5.6

    class              endpoints   failing     tns_ps    wns_ps
    ports                    526        30     -922.8     -62.9
    internal               23248         0        0.0       9.0

The port misses are ``cmd_valid`` into the 48 enables of the command register (-54.6 ps),
the statistics skid register and ``scan_out``, whose setup only the flow SDC times.

Global route
------------

No overflow on M2 to M6 (33% of the resources, M2 at 57%), 964,015 um of wire. Setup
repair on the worst fifth of the 743 failing endpoints, then hold repair::

       0* |  -98.117 |    -2642.5 |    -7759.3 |    743 | u_control.command_q\[20
    final |   -6.113 |       -6.1 |      -10.5 |      4 | u_statistics.skid_data\
    tns max -33.8
    wns max -6.1
    worst slack min 1.2

Detailed route
--------------

The first attempt was ended by the kernel's out-of-memory killer 36 minutes in, at
35.4 GB, while two gate-level jobs of about 9 GB each ran beside it::

    Out of memory: Killed process 23465 (openroad.bin) total-vm:36135064kB, anon-rss:35427620kB

It was started again once the machine had 38 GB free, and ran with one simulation of
up to 9.4 GB beside it. Its peak was 35.4 GB.
Violations by iteration: 26,095, 2,951, 1,642, 71, 3, 3, 13, 0, in 65 minutes on 8
threads; 1,178,592 vias.

The stage then stood for over 25 minutes in ``check_antennas``, one thread busy in
``ant::AntennaChecker::Impl::buildLayerMaps`` (read with gdb), with no report. The
kit's LEFs carry no antenna rules, so the check was taken out of the routing script,
the stage was stopped, and the fill and ``7_route.odb`` were made from
``7_route_unfilled.odb`` by the same commands (242,774 fillers and decaps, placement
check clean). The routing stamp was rewritten for the new script; the detailed route
itself is the same.

Extraction and GDS
------------------

``flow/slice/final.tcl`` extracted the routed wires with the kit's rules and timed
``func`` at SS::

    tns max -162.6
    wns max -22.4
    worst slack min 3.7
    Design area 19441 um^2 53% utilization.

KLayout streamed ``8_final.gds`` (142 MB) with the kit's cell layouts; the SRAMs stay
empty cells, as the kit gives no layout for them.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
   * - placement
     - -48.7
     - -0.93
     -
     -
     -
   * - clock tree
     - -62.9
     - -0.92
     - +5.6
     -
     -
   * - global route
     - -6.1
     - -0.03
     - +1.2
     - 0
     -
   * - extracted, ``func``
     - -22.4
     - -0.16
     - +3.7
     -
     - 0 (router)

Not run in this record: timing at FF and in ``shift``, which the sign-off run gives.
