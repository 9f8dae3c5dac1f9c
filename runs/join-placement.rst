Partition placement: the advance loop
=====================================

The partition was placed at full size with scan flops, spares and the power grid, and timed at SS with 5% OCV, 27 ps setup uncertainty and estimated wires. A second pass times the same design with case analysis 1 on the revision B tie's output, so that revision A covers the equal path of every last-lane compare.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Setup WNS / TNS (ps)
     - Revision B pass WNS / TNS (ps)
     - Placed cells
   * - 6d428db of the earlier history
     - first placement, medium synthesis effort
     - -78
     - -209
     - \-
   * - ecdeb3f of the earlier history
     - high synthesis effort
     - -45.1 / -432
     - -135 / -27,659
     - 55,311
   * - b2bcf5c of the earlier history
     - revision B tie and its net kept dont_touch
     - -33.9 / -147
     - -128.2 / -25,362
     - 55,314
   * - 54229ac of the earlier history
     - private copies of both maxima per decode replica, last-lane compare timed in full
     - +6.2 / 0
     - +6.2 / 0
     - 59,400
   * - f20f806 of the earlier history
     - offset copy and parallel-prefix adder in the stream reader
     - +17.6 / 0
     - +17.6 / 0
     - 60,992

Cause. The worst revision B path ran from the last stream lane's key register through a 32-load buffer, a separate 22-bit equality (XOR, OR5, AND5) and the select fan-out into the list replica's copy of the stream maximum. With the tie low, synthesis had built the equality apart from the tree compare, so revision A never timed it. Layout repair had also moved five of the seven stream replicas' enable readers onto new tie cells, which would have left revision B's metal change unable to reach them.

Fix. The tie and its net are dont_touch in layout, and the placed report fails if the tie loses a reader. Each decode replica compares local register copies of both maxima, and the stream side's last-lane compare is built as the complement of ``other <= own`` with the inverted enable as the carry into the lowest bit, which is still ``less | (equal & enable)`` and makes revision A time the whole equal path. The head pointer of each prefetch is kept as one-hot picks.

Cost: about 600 more registers and 8% more placed area. Not checked at this stage: hold with a real clock tree, and routed timing.
