Slice sign-off, runs 1 and 2
============================

``signoff run signoff/pucch_slice.toml`` on the routed slice of ``slice_route_2.rst``
(RTL of commit a4ea4e8), every check, both modes, SS, TT and FF with the extracted
parasitics. Run 1 took 42 minutes on 6 jobs::

    SIGNOFF FAIL pucch_slice (not signed off): 19 passed; failed: size, rtl, routing, ir,
    drc, lvs, slack, electrical, record

Passed in run 1: lock, design, bench, coverage, mutants, gatesim (the slice runs on the
synthesized and final netlists), equiv, structure, placement, grid (after the fix
below), crossings, macros, parasitics, corners, power (72.3 mW), exceptions,
constrained, clocks and sdc.

What failed, and why
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Figure
     - Cause
   * - grid (first attempt)
     - 504,440 supply pins on no net
     - fill, tree and repair cells added after the power grid were never joined to
       their supplies; ``global_connect`` now runs in the final stage
   * - lvs, routing, drc
     - 13 M2 wires missing from the GDS; 7,900 corner, end-of-line and spacing markers
       in the routing check; 24,154 V1 enclosure and 1,508 corner-spacing markers in
       the deck
     - the final stage wrote the database and DEF after ``extract_parasitics``, which
       drops the router's patches (sign-off's note: ``no wire has a patch``); they
       are now written ahead of it, and run 2 judges the result
   * - electrical
     - 11,899 pins over the slew limit, worst 272.6 ns on ``SE`` pins; 34 input
       ports without a buffer
     - ``scan_en`` drives 11,830 scan enables on one net: the placement SDC holds it
       by case analysis, so ``repair_design`` does not buffer it; the input ports
       were not buffered either
   * - slack
     - setup -22.4 ps (19 endpoints, correlator selects); hold -8.0 to -10.2 ps
       (``re_data`` and ``scan_in`` into their first registers, 36 endpoints at TT
       and FF)
     - the flow's hold repair works with both corners loaded at a 10 ps margin and
       left +1.2 ps at global route; the ports' hold needs the margin at every corner
   * - rtl
     - 4,495 of 11,425 registers, 9 SRAM inputs
     - 3,288 netlist registers have no named partner after synthesis, so the
       registers that they feed differ from matching start states; equiv and
       gatesim pass, so this is register matching, not a known functional change
   * - ir
     - 0.65% on VDD, 0.60% on VSS (limit 0.3%), at an estimate SRAM's pins
     - the slice grid has no straps over the SRAMs' supply pins
   * - size
     - 103,620 cells without buffers and ties (limit 84,000)
     - the datapath at full size (``slice_rework.rst``)
   * - record
     - no row in ``runs/signoff.csv``
     - run 2 is made with ``--record``

Mutants: the slice's bench caught the bars' numbers; the survivors that the run lists
(regenerator ``all_done``, residual store ``pick_despread``, despreader
``ref_in_flight``, ``draining``, ``s3_antenna`` and the regenerator's ``done``) are
open for better bench runs.

Run 2
-----

Run 2 was made on the same routed database after the final stage was rerun with the
supplies joined and the database and DEF written ahead of extraction, with ``--record``
(``runs/signoff.csv``)::

    SIGNOFF FAIL pucch_slice (not signed off): 22 passed; failed: size, rtl, ir, slack,
    electrical

Routing (no marker), DRC and LVS pass. The other misses are those of run 1, with the
same figures, and each stands in ``signoff/pending``: size, slack, electrical (the
unbuffered ``scan_en`` and input ports), rtl (register matching) and IR drop. Run 2
started before ``signoff/pending`` was written, so its verdict is FAIL rather than OPEN.
Power at the workload is 72.3 mW.
