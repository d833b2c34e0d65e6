Runs
====

Each row is one run of the flow in ``build/flow``, at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 25 ps of setup uncertainty, ideal clocks and placement
parasitics. Area is that of the cells, taps and macros, the slices' outlines included at the top.
Hold, overflow and DRC come with the clock tree and routing, which no run has reached. A record of each run that
decided something stands beside this file.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 10 12 8 10 8 12 10

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lanes-2
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 20,789
     - slice_lanes.rst
   * - lanes-3
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 22,747
     - slice_lanes.rst
   * - lanes-4
     - slice
     - synthesis
     -
     -
     -
     -
     -
     -
     - slice_lanes.rst
   * - ci-faults
     - slice
     - global placement
     -
     -
     -
     -
     -
     -
     - ci_checks.rst
   * - slice-place-1
     - slice
     - placement
     - -801.3
     - -2,240.0
     -
     -
     -
     - 24,437
     - slice_place_1.rst
   * - top-synth-1
     - top
     - synthesis
     -
     -
     -
     -
     -
     -
     - top_synthesis.rst
   * - top-place-1
     - top
     - placement
     - -636.9
     - -403.5
     -
     -
     -
     -
     - top_place_1.rst
   * - top-place-2
     - top
     - placement
     - -664.6
     - -523.3
     -
     -
     -
     - 333,063
     - top_place_1.rst
