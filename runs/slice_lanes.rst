Slice size against REGEN_LANES
==============================

The plan sets ``REGEN_LANES`` at the first synthesis, within 2 to 4, to bring the
slice nearest its planned 28,000 cells. The slice was synthesized at each setting
with ``make synth-slice-sweep`` (ORFS ``make synth`` with ``flow/slice/config.mk``,
``VERILOG_TOP_PARAMS = REGEN_LANES n``), from one copy of the RTL whose files'
digest begins 6ba3d214ed9e. Settings: CORNER WC, empty ADDER_MAP_FILE,
``SYNTH_ARGS = -noabc``, ASAP7_USE_VT RVT LVT SLVT, DFFHQx4 barred, flat
synthesis, ABC at 888.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 10 10 12 12 20

   * - Lanes
     - Cells
     - vs. plan
     - Flops
     - Buffers
     - SLVT
     - LVT
     - Cell and SRAM area (um2)
   * - 2
     - 149,711
     - 5.3 x
     - 6,181
     - 9,612
     - 24.0%
     - 2.8%
     - 20,789
   * - 3
     - 166,763
     - 6.0 x
     - 6,424
     - 10,891
     - 24.0%
     - 2.8%
     - 22,747
   * - 4
     - 175,020
     - 6.3 x
     - 6,594
     - 11,165
     - 23.2%
     - 2.9%
     - not kept

``REGEN_LANES`` stays at 2, the RTL's default and the setting nearest the plan. The
slice is far from its planned size at every setting, and nothing was padded or cut to
reach it. Each lane adds about 8,000 to 17,000 cells, so the lanes are not what makes
the slice large. The flop count (6,181) is near the plan's estimate of 6,000, and the
excess is combinational: the generic synthesis of the same RTL shows 111
multiply-accumulate operators, 351 adders and subtractors, 4 dividers and 23 modulo
operators, most of them in the correlator, despreader and regenerator, with the
dividers and modulos in the slice control. Those operators, not the lanes, are the
RTL's to revisit. The ``SYNTH_ARGS = -noabc`` and empty adder map that timing needs
add some 20% on their own, so the plan's figure is not reachable by settings alone.

ORFS stopped the first attempt with ``Synthesized memory size 4096 exceeds
SYNTH_MEMORY_MAX_BITS``. The arrays in question are the despreader's cover-code case
tables, which Yosys turns into read-only arrays of 64 x 79 bits and maps to logic, so
``flow/slice/config.mk`` raises the bound to 8,192.

The top's own logic at its first synthesis, with the slices as their timing view,
is in ``top_synthesis.rst``.

Checked: cell counts and Vt shares by ``scripts/cell_mix.py`` on each netlist, Yosys's
area report for 2 and 3 lanes. Not checked: timing of the 3 and 4 lane netlists,
which were not placed.
