Top placements 7 to 9
=====================

``make place-top`` on the views of slice placement 7, at SS with 5% OCV, 25 ps of
uncertainty, ideal clocks and placement parasitics, in ``func``. Each run repeated to
the picosecond when it was made again from a clean build at 4 threads (run 9 in a
second checkout and in the project's build).

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 28

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ns)
     - Worst class
   * - top-place-7
     - f5d5125 (second round)
     - -143.4
     - -2.6
     - ranker, ``shift`` to ``word_data``
   * - top-place-8
     - 451908a (third round, head copies in the descriptor queue, owner table)
     - -212.9
     - -6.0
     - ranker, ``word_valid`` to ``word_data``
   * - top-place-9
     - 9b5cf22 (word register enable)
     - -96.7
     - -10.5
     - descriptor queue, ``pass`` to ``rec_mask``

Run 7 on the second round::

    internal           u_ranker                             5    -143.4
    internal           u_combiner                          21    -105.3
    internal           u_descriptor_queue                  11    -104.2
    ports              g_ingest[7]                          6     -98.5

The third round (ports from their own registers, the combiner's carry select, three
copies of the queue's head pointer) cleared every port path in run 8, which reads
+4.6 ps on the ports. The format 0 owner became a registered table of the 12 shifts,
which shortened the ranker's data path, but the load enable of the 64-bit word
register then failed across the spine::

     177.4  ^ u_ranker.word_valid$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
     ...     ten buffers and six gates
    1033.6  ^ u_ranker.word_data[37]$_SDFFE_PN0P_/D
    -212.9   slack (VIOLATED)

The word register now follows the word that the state would load while it is empty,
so its enable is ``word_valid`` and the state alone. Run 9 takes the ranker to
-18.5 ps. Its worst paths move to the record FIFO of the descriptor queue, whose
84-bit masks shift on the ranker's pop::

    -96.7 ps  u_ranker.pass[1]$_SDFFE_PN0P_/QN -> u_descriptor_queue.rec_mask[0][28]$_DFFE_PP_/D
    -72.7 ps  desc_data[99] -> u_descriptor_queue.staged_slot[1]$_DFFE_PP_/D
    -69.8 ps  g_ingest[4] (35 endpoints)

Run 8 also showed the core reset's synchronous spread (``u_core_reset_sync`` to
``u_descriptor_queue.credit_valid[5]``, -86.2 ps). The next round of top RTL is the
record FIFO's pop (a registered pop or a pointer in place of the shift), the
descriptor slot input, the north ingest lane 4 and a registered copy of the core reset
for the spine's far end. Run 9 is the placement carried into the clock tree.

Top flops after scan insertion in run 9 stand at 8,247 in 24 chains, the longest 349,
one under the limit, so the next change that adds top flops needs more top chains.
