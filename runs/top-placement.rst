Top placement: columns, reset distribution and the front end
============================================================

The top was placed with the four partitions as blocks, from views written from the partition's placed database, and timed at SS with 5% OCV (10% on the SRAMs), 27 ps setup uncertainty and estimated wires.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Setup WNS (ps)
     - Notes
   * - 19f3914 of the earlier history
     - first placement
     - -2,200
     - front-end cells spread over the whole die height, legalizer moves of 110 to 130 um
   * - 13ea9fe of the earlier history
     - narrow west strip, denser spreading, region for the output slice, setup repair
     - -254
     - \-
   * - 28e0410, b3adf11 of the earlier history
     - core reset copied once per region, each copy beside its loads
     - -228
     - ``egress_tvalid`` from -80 to met, reset into ``u_join0`` from -235 to met
   * - 589b430 of the earlier history
     - gates between each broadcast stage and its partition in the stage's region
     - -221
     - broadcast into the partitions from +18 to +439 ps

Cause of the remaining miss. The worst paths run from a merge leaf's FIFO read pointer to the root merger's take decision (``u_front.u_merge.u_root.take_y_q``, 1,072 ps arrival). The front end (about 42,500 cells) sits in a strip about 38 um wide and 540 um tall beside the run SRAMs, so the merge tree's parts land far apart, and the path carries three wire segments of about 150 ps each on top of deep compare logic.

Fix under way. The merge tree registers every signal between a leaf and the root, the merge node takes the clear out of the remainder loop, and the run sorter registers after every compare-exchange layer (commits 70705a0, 6d6953a, 8d16b68 of the earlier history). The figure after them is in the table of runs.
