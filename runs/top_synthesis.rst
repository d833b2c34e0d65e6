Top synthesis 1
===============

``make synth-top`` on the RTL whose files' digest begins 6ba3d214ed9e
(``build/flow/top``), with the settings of the slice (CORNER WC, empty
ADDER_MAP_FILE, ``SYNTH_ARGS = -noabc``, ASAP7_USE_VT RVT LVT SLVT, DFFHQx4 barred,
flat). The eight slices are read as their placed timing view
(``pucch_slice_slow.lib``), so Yosys keeps them as cells without a parameter.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Plan
   * - cells of the top's own
     - 39,286
     - 18,000
   * - flops
     - 6,202
     - 4,500 (review: 5,100 to 6,800)
   * - buffers
     - 3,278
     -
   * - RVT, LVT, SLVT
     - 86.6%, 1.7%, 11.7%
     - SLVT at most 28%
   * - slice instances
     - 8
     - 8

The top is 2.2 times its plan, with flops at the review's upper estimate, so most of
the excess is logic beside the flops. Nothing was padded or cut. The locked
configuration allows 36,000 cells, and its size check holds ``files.synth`` to 1.5
times that, buffers and ties aside, so this count passes there but is over the
planned figure.

A first attempt with ``rtl/slice`` among the top's sources and ``SYNTH_BLACKBOXES =
pucch_slice`` wrote each slice instance with ``#(.REGEN_LANES(...))``, which
OpenSTA's reader rejects (``STA-0171 ... syntax error``); the timing view as the
slice's only definition avoids it.

Checked: cell counts by ``scripts/cell_mix.py``. Not checked: the top's synthesis
against the slice's final view; the top resynthesizes only when its RTL or the slice's
port list changes.
