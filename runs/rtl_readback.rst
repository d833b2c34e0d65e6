RTL as Yosys reads it
=====================

The first mutation run at the top (``signoff run signoff/pucch_top.toml --only
mutants``) stopped before drawing any mutant, because the bench failed on the RTL as
Yosys reads it:

::

    error run: with no mutant on, run test=workload of pucch_top_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL: 20 errors in test workload, after: ERROR:
    result mismatch in job 0 (tag 16) word 0: got 4412d00000067d9e, expected
    4412dc0003cbd9bc

Only ``+test=noise``, which detects nothing, passed. ORFS synthesis reads the RTL
through the same ``read_slang`` frontend, so the synthesized slice was affected as
well.

Diagnosis. Each slice unit was read alone with ``read_slang``, written back with
``write_verilog`` and simulated in the slice bench with the rest of the slice as RTL.
The correlator and the slice's ingest failed, and both write a variable-index part
select (``store[128 * position +: 128] <= ...``, ``packed_beats[32 * antenna +: 32]
<= ...``), where the correlator's highest index runs past the end of the vector. A
small stand-alone case of the same construct read correctly, so the exact trigger was
not isolated.

Fix. Both writes became loops over constant indices, each guarded by a compare of the
index. The slice bench then passed on the read-back slice in five cases, and the
top's mutation run passed its bench with no mutant on.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - slice bench on the read-back slice, workload
     - statistics wrong from the first word
     - pass
   * - top mutation run
     - stopped, bench fails with no mutant
     - 24 of 30 caught, then 26 of 30 after new tests
   * - slice flops after ORFS synthesis
     - 1,231, on an earlier RTL that also differed in other ways, so the drop is not
       attributed to this fault alone
     - 6,181

Not checked: which of ``read_slang`` and ``write_verilog`` departs from the
language, and whether other constructs of the RTL are read differently in paths that
the bench does not reach. The equivalence checks of a whole sign-off run will cover
the synthesized netlist.
