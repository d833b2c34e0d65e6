Slice rework for size and timing
================================

The first placed slice (``slice_place_1.rst``) held 149,711 synthesized cells against
the size check's 84,000 (1.5 times the planned 56,000 of the locked limits, buffers
aside) and missed the period by 801 ps. Its four arithmetic units were rebuilt, each
kept bit-exact with the model, and every slice and top bench run passed after each one.

Causes and fixes
----------------

The regenerator formed G = round_11(H W) in every lane for every RE, although G
depends only on user, antenna and symbol, and computed the phase index with a
multiply and two modulos in each lane. G now comes once per user, antenna and symbol
from one shared multiplier into rotating rings, the phase index is stepped by small
adders, and the user sum starts at the residual word so that only a saturate follows.

The despreader selected 13-bit cover constants and multiplied by them in the same
cycle, from control registers of high fanout. The constants are now looked up a stage
ahead and held as Booth digits, the products are left in sum and carry rows, and the
sums take a stage of their own. The statistics form E, M_I and M_Q from six squares
per antenna instead of four squares and four products (exact, since every division
by 2 or 4 in the identities is of an even sum), and send from an output and a skid
register that ``stat_ready`` only enables.

The correlator now turns each word by (1 + j) into a register as it arrives, adds it
into 19-bit accumulators a cycle later, and dumps in two stages with a registered
SRAM write. Inversion counts are formed once a job, and the SRAM addresses are
counters, so no address is multiplied by 12 before its register. The next symbol's
words are read during a dump, which shortened pass 1 from 394 to 371 cycles.

The slice registers its reset, job and command ports; the reset drives the units from
one register, which placement buffers.

Figures
-------

Unit counts are from a mapping of each unit alone to the SS cells with the flow's
ABC script at 888.8 ps, and slack from OpenSTA on that netlist, unplaced, with 25 ps of
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells before
     - Cells after
     - Reg-to-reg slack before (ps)
     - after (ps)
   * - correlator
     - 37,245
     - 29,612
     - -268
     - +15
   * - despreader
     - 52,207
     - 37,810
     - -480
     - +25
   * - slice_statistics
     - 29,202
     - 19,943
     - -113
     - +108
   * - regenerator (2 lanes)
     - 32,771
     - 16,474
     - -206
     - +75

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slice, ORFS synthesis (``make synth-slice``)
     - First netlist
     - Reworked
   * - cells
     - 149,711
     - 108,702
   * - cells without buffers (size check)
     - 140,099
     - 101,153 (placement 4: 99,576)
   * - flip-flops
     - 6,181
     - 10,486
   * - SLVT share
     - 24.0%
     - 14.6%
   * - top bench FIGURE job_cycles
     - 4346
     - 4352

The slice is still 1.2 times the size check's bound, so the size item stays pending.
The units that remain large are fixed by the schedule: the despreader forms 24
products a cycle to keep the pass within the cycle budget, the correlator dumps one
128-bit word a cycle and keeps its 1,792-bit store, and each regenerator lane forms a
complex product a cycle. The flip-flops grew with the pipelining, so the slice now has
34 scan chains (design review R3-3).

The regenerator now takes 8 cycles a word at 2 lanes whatever the user count, so
passes with fewer than four users are slower than before; only the four-user load is
bound by the throughput limit. At 3 and 4 lanes it gives job_cycles 3986 and 3002,
measured with the bench on scratch copies whose default was changed, and its unit
check gives 21,507 and 25,074 cells.

Not checked: a four-state simulation of the reworked units, and placed timing of the
units alone (the placed slice is in ``slice_place_3.rst``).
