First synthesis and the sizing parameter
========================================

Both levels were synthesized at full size with ``JOIN_LANES`` at its planned value of 12, on the slow-corner libraries with scan-ready flops, the clock gates and the revision B tie kept.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Synthesized cells
     - Registers
     - Estimate
   * - ``kmb_join``
     - 76efebd of the earlier history
     - 46,997
     - 10,226
     - 55,000
   * - ``kmb_join``, after the advance-loop changes
     - f20f806 of the earlier history
     - 53,170
     - 10,852
     - 55,000
   * - ``kmb_top`` (partitions as boxes)
     - 31a1421 of the earlier history
     - 48,907
     - 13,095
     - 35,000

The partition's count at 12 lanes lies below the estimate, and the count grows with the lane count (the windows, the decode replicas and the match array scale with W, and the match array with W squared). The plan keeps W within 10 to 12, because above 12 the 12-entry list row caps the join and below 10 the broadcast and join approach the 4,096-cycle budget. Within that range, 12 comes nearest to 55,000, so ``JOIN_LANES`` stays at 12.

The top level is 40% over its estimate. The front end alone is about 42,500 cells, mostly the sorting network's pipeline (about 3,200 flops), the merge FIFOs (about 4,100) and the broadcast register stages (about 2,000), and every flop of ASAP7 comes with an inverter, since the scan flop has only an inverted output. The function is kept and the planned size is corrected in the plan. The top's locked ceiling of 70,000 cells is not at risk.

Not run: a synthesis at 10 or 11 lanes for comparison.
