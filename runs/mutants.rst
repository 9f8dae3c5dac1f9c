Mutant survivors settled
========================

The signed-off whole runs left nine survivors of sign-off's mutant draws that no test or proof had settled: the partition's 30 (main draw) and 90, 92, 94 and 100 (control draw) in run 4 (commit b5601fb), the top's 5 (main draw) and 97 and 106 (control draw) in run 4 (commit 3915f2a), and revision B's partition mutant 3 in its run 3 (commit 96a66ff). Revision B's other survivors are the same mutants as revision A's. Sign-off's own proof had decided none of them, because it was killed for memory at the top and still open at its time limit at the partition level. ``doc/verification.rst`` argued each one to be equivalent.

Each mutant was read from ``mutants.csv`` of its run and traced to its net in the run's ``mutated.v``. Two of them are narrower than their text suggests: 94 changes the enable of slot 28 alone, not every slot of column 4, and 97 inverts the equal bit of key bit 26 in the first block choice alone.

Cause and fix
-------------

``make test-mutants`` (commit a084ecc, with the tools of commit 773166b) applies each change to a copy of the RTL and settles it by a unit bench or by a proof on that one unit. The arguments held for 30 and 3, which are now proved. Five mutants that the top bench cannot see are killed at their unit. The compaction bench reaches them by keeping hits coming for the whole allowance after ``cp_hold``, which the partition never uses. The others are killed by checks of when a beat or block goes, or of a chunk offered while the control is busy. Two arguments were wrong. The proofs of 92 and 106 found that a core reset copies a stale register into the output through the clock gates that the reset opens, so both mutants change data while valid is low. Trial simulations of both copies side by side showed the same. The interface leaves that data free, so these two stay open.

The first proof of 106 on the bare unit found a difference that the design cannot show. The checker let ``rst_n`` be low in the clock gates' latch phase and high at the next edge. Both proofs now drive the unit through registers on every input, as the partition does.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
     - Seconds
   * - ``kmb_join`` 30
     - survived, argued
     - proved equivalent
     - 6.2
   * - ``kmb_join`` 90
     - survived, argued
     - killed by ``join_fifo_tb``
     - 0.1
   * - ``kmb_join`` 92
     - survived, argued
     - open: differs while ``beat_valid`` is low
     - 19.4
   * - ``kmb_join`` 94
     - survived, argued
     - killed by ``join_compact_tb``
     - 0.5
   * - ``kmb_join`` 100
     - survived, argued
     - killed by ``join_compact_tb``
     - 0.4
   * - ``kmb_top`` 5
     - survived, argued
     - killed by ``join_ctrl_tb``
     - 0.0
   * - ``kmb_top`` 97
     - survived, argued
     - killed by ``merge_node_tb``
     - 0.1
   * - ``kmb_top`` 106
     - survived, argued
     - open: differs while ``pair_valid`` is low, no valid beat changes (proved, 67.0 s)
     - 2.4
   * - ``kmb_join_revb`` 3
     - survived, argued
     - proved equivalent with ``equal_enable`` = 1
     - 1.9

The target's summary on commit a084ecc::

    mutants: 5 killed, 2 proved equivalent, 2 open; 11 of 11 as expected

It took 100 s in all on 4 threads at a load average of about 12.

Seen to fail
------------

- Each bench fails on its mutated copy and passes on the RTL, as the table shows.
- The merged-order check of ``merge_node_tb`` failed in all 200 merges on a copy whose first remainder rank is stuck at 0. The written-slot check of ``join_compact_tb`` failed on a copy that shows every slot of an end beat.
- The proof of mutant 3 without the tie's constant finds the copies different (case ``join_revb-3-untied``).
- The runner fails on a case whose text to change is missing and on a change that the bench cannot see (two cases written for this, not kept).

Unchecked
---------

- The masked proof of 92 (case ``join-92-valid``) ended undecided after 540 s, so the claim that 92 changes no valid beat rests on simulation only. The case runs only when named.
- The kills of 90, 94, 100, 5 and 97 are at the unit. None of them is caught by the top bench, and sign-off's mutant check was not run again, so its counts stay as in the table of ``doc/verification.rst``.
- ``join_compact_tb`` makes no core reset during traffic, so its written-slot check covers only the slots after the first reset.
