Leedsa-PUCCH
============

Leedsa-PUCCH is the NR PUCCH format 0 and format 1 multi-user detector of a 32-antenna base-station baseband. A job is one PRB of one slot. The block correlates the received REs against the job's base sequence, detects up to four users in each of three passes of successive cancellation, and returns their HARQ-ACK and SR bits. It is built in ASAP7 at 1.125 GHz as eight hardened four-antenna slices (``pucch_slice``) under a top (``pucch_top``), and slices 4 to 7 run on a supply that is switched off while the cell uses 16 antennas.

.. toctree::
   :maxdepth: 2

   plan
   interface
   processing
   integration
   design_review
