Top placements 13 to 16, fifth round of top RTL
===============================================

Top placement 12 (``runs/top_route_3.rst``) failed placed timing by 155 ps on the north
row sum of the combiner and by 139 ps on the descriptor queue's record masks. The fifth
round answers both, and the paths that each following placement showed, in four top
placements on the placed slice's views (``build/flow/slice/placed``). All at SS, ideal
clocks, 5% OCV, 25 ps uncertainty, in ``func``, on 3 or 4 threads beside the top's
detailed route.

The two paths of placement 12, as OpenSTA reported them on its database:

* ``u_combiner.pair_energy[2][0]`` to ``row_energy[0][66]``: 150 ps of wire and buffers
  from the north pair register, 508 ps of 34-bit carry chain ending in eight ``MAJx2``,
  and 160 ps of wire (a BUFx10 into 37 fF at 302 ps of slew) to the row register.
* ``_86070_`` to ``u_descriptor_queue.rec_mask[0][24]``: ``_86070_`` is a second copy of
  ``record_pointer[1]`` that synthesis made, 60 to 110 um from the 168 ``rec_mask``
  flops. Its net ran through a BUFx24 into 152 fF and a tree ending in a BUFx8 of 65
  loads, so the select reached the mask multiplexers at 643 ps.

Changes, each from the path named:

* The combiner's pair and row sums became carry selects of two halves (low 17 bits, high
  half with and without a carry in), and then the low halves' sum in the north row's
  crossing cycle, as nine and eight bits.
* The descriptor queue selects the record's entry through three pointer copies (low half
  of the mask, high half, other fields), each under ``keep``.
* The result port's valid flag takes its next state from an expression of its own,
  ``rst_n && (held ? !res_ready : push)``, equal to ``held_next && rst_n``, so that its gate
  can stand at the pins. Through ``held_next``, ``res_ready`` had crossed 200 um to the
  queue and back.
* Placement repairs setup (``repair_timing -setup -setup_margin 10``) in ``func`` after
  ``repair_design``. In the flow SDC the scan ports are timed, and their paths through the
  slices missed by 1.3 ns at this stage. The first try, on the flow SDC, spent the repair
  on ``scan_out[286]`` and was stopped.
* From placement 16 on, synthesis maps written arrays to flops ahead of Yosys's memory
  passes (``flow/common/map_memories.tcl``), for sign-off's register matching.

.. list-table::
   :header-rows: 1
   :widths: 14 40 11 11 40

   * - Placement
     - Change
     - WNS (ps)
     - TNS (ns)
     - Worst of each class
   * - top-place-12
     - fourth round
     - -155.3
     - -10.5
     - combiner -155.3; descriptor queue -139.0; ports +40.0; slice +6.6
   * - top-place-13
     - row sums split, record pointer copies
     - -51.4
     - -0.33
     - ports ``res_ready`` -51.4; combiner carry stage -33.2; slice +37.9
   * - top-place-14
     - and the result flag's own next state
     - -97.7
     - -0.85
     - combiner pair sum of slices 4 and 5 -97.7; ports -43.0; slice -12.8
   * - top-place-15
     - and pair sums split, setup repair in placement
     - -79.6
     - -0.35
     - combiner carry stage -79.6; ports +13.9; slice +32.7
   * - top-place-16
     - and the crossing cycle's low sums split, arrays mapped in synthesis
     - +17.3
     - 0.0
     - combiner pair sum of slices 4 and 5 +17.3; ports +50.1; slice +24.0

Placement 13 showed the descriptor queue and the row sum gone from the failing list. A
netlist that differs by one gate (placement 14) then moved single combiner paths by
about 60 ps, as placements 11 and 12 had shown before. Setup repair in placement 15 took
the worst path from -107.1 to +11.6 ps on the repair's own estimate, with 45 cells
resized, but after legalization the carry stage read -79.6 ps: 260 ps of wire from the
north row register to the spine and an 18-bit carry chain of 480 ps.

Placement 16 meets placed timing in every class::

    class              endpoints   failing     tns_ps    wns_ps
    internal               13771         0        0.0      17.3
    pucch_slice             2786         0        0.0      24.0
    ports                   862         0        0.0      50.1

    17.3 ps  u_combiner.g_pin[4].u_fifo.head_data[42] -> u_combiner.pair_metric_i[2][18]
    20.1 ps  u_axi_regs.b_valid_q -> u_descriptor_queue.sample[0]

Mapping the arrays early also dropped 680 flops. The old synthesis gave the hopping
offset tables (``offset_low``, ``offset_high``) 1,024 and 768 flops, and their RTL holds
640 and 480 bits (20 slots).
The top's synthesis now has 47,701 cells and 8,055 flops (49,548 and 8,735 in placement
15).

Placement 16 went on through the clock tree (top-cts-16, 2 threads), on the views of
slice pass 3 (``build/flow-s3/slice``). After the tree and its repair, setup is -33.1 ps
and hold -62.0 ps, against -118.6 ps and -105.5 ps after the tree of placement 12::

    class              endpoints   failing     tns_ps    wns_ps
    ports                   1184       326    -5219.3     -33.1
    internal               14209        28     -426.8     -27.7
    pucch_slice             2026         0        0.0       1.2

    balance, after: core_clk at slow: 6740 registers, min / 5% / median / 95% / max 980.8 1040.0 1052.4 1063.6 1074.7 ps
    balance, after: core_clk at fast: 6740 registers, min / 5% / median / 95% / max 556.4 587.4 604.3 622.3 646.6 ps

The ports' misses are the input budgets against about 1.05 ns of latency with 5% OCV,
as after the tree of placement 12. The database stops there for now: its global and
detailed routes, about four hours on the machine's free cores, are left for the next
session.

The bench passes on every step of the round (16 of 16, ``job_cycles`` 4122), and the
command loop stays at 14 cycles on the round's first step. Coverage and mutants were run
on the first step: coverage passes, and mutants pass the bar, but mutant 17 (the row
sum's carry into the high half dropped in ``row_metric_i``) survived. No case had a
decided metric below 2^17 whose pair sums differ in sign. A job of two users on one
candidate, heard by opposite slice pairs with opposite data phases, was added to the
``faded_slices`` case, and the bench fails on that mutant for ``metric_i`` and for
``metric_q``.
