Runs
====

Each row is a run of the flow or the bench that decided something. Slack is at the slow corner (SS, 5% OCV, 27 ps setup uncertainty) unless the stage says otherwise; hold is at the corner named. Placed and clock-tree figures use estimated wires, routed ones extracted wires. Records of the runs are the ``.rst`` files beside this one, and the pictures are the ``.png`` files. A commit marked "of the earlier history" belongs to the history before this repository's first commit (0c7629d) and can't be checked out here, so the figures of its rows can't be rebuilt from this repository. The signed-off figures all come from commits that are here.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2, std cells)
     - Record
   * - kmb_join
     - ecdeb3f of the earlier history
     - placement
     - -45.1
     - -432
     - -6.7 (SS, ideal clock)
     - \-
     - \-
     - 8,847
     - join-placement.rst
   * - kmb_join
     - f20f806 of the earlier history
     - placement
     - +17.6
     - 0
     - -6.7 (SS, ideal clock)
     - \-
     - \-
     - 9,568
     - join-placement.rst
   * - kmb_join
     - 66f4076 of the earlier history
     - detailed route at 58%
     - \-
     - \-
     - \-
     - 12% of the die over capacity
     - 157 to 230, not converging
     - \-
     - join-routing.rst
   * - kmb_join
     - 48f54bb of the earlier history
     - GDS and views at 55%
     - +8.9 (sign-off +15.6)
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 10,145
     - join-routing.rst
   * - kmb_join
     - b5627c3 of the earlier history
     - GDS and views at 58%
     - +6.5 (sign-off +10.2)
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - \-
     - join-routing.rst
   * - kmb_top
     - 31a1421 of the earlier history
     - placement
     - -221
     - -57,700
     - +33.4 (SS, ideal clock)
     - \-
     - \-
     - 9,366
     - top-placement.rst
   * - kmb_top
     - 82dbd43 of the earlier history
     - clock tree
     - -44.4
     - -218
     - +19.6 (SS)
     - \-
     - \-
     - \-
     - top-routing.rst
   * - kmb_top
     - 82dbd43 of the earlier history
     - detailed route, not converged
     - -98 (global route)
     - -339 (global route)
     - +3.4 (FF, global route)
     - 1 crowded edge
     - 53,536
     - 12,581
     - top-routing.rst
   * - kmb_top
     - f2c2c24 of the earlier history
     - global route (clean checkout, committed RTL)
     - -447.9
     - -54,313
     - +2.3 (FF)
     - 1 crowded edge
     - \-
     - 13,535
     - top-routing.rst
   * - kmb_top
     - a2815e1 of the earlier history
     - placement, front-end cells held in their column
     - -211.6
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-routing.rst
   * - kmb_top
     - 6ee7704 of the earlier history
     - global route (clean checkout)
     - -126.1 (clock tree -254.3)
     - \-
     - 0 (SS and FF)
     - 1 crowded edge
     - \-
     - \-
     - top-routing.rst
   * - kmb_join
     - 4c85ff7 of the earlier history
     - GDS, views, whole sign-off run 2
     - +9.8 (sign-off +14.1)
     - 0
     - +7.2 (FF, sign-off +6.8)
     - 0
     - 0
     - 10,438
     - join-signoff.rst
   * - kmb_join
     - f9e162c of the earlier history
     - GDS and views, tree with a 50 ps sink-slew bound
     - +6.8 (sign-off +11.1)
     - 0
     - +6.2 (FF, sign-off +5.6)
     - 0
     - 0
     - 10,508
     - join-signoff.rst
   * - kmb_top
     - 8e84537 of the earlier history
     - clock tree, trial 1 of the new floorplan
     - -39.2 (placed +2.6)
     - \-
     - met (SS and FF)
     - 12,269 crowded edges
     - \-
     - \-
     - top-floorplan.rst
   * - kmb_top
     - c6c4abd of the earlier history
     - global route, regions freed before the tree
     - -12.0 (clock tree -2.7)
     - \-
     - met (SS and FF)
     - 0
     - \-
     - \-
     - top-floorplan.rst
   * - kmb_top
     - 66b88ab of the earlier history
     - GDS, routed and repaired, 40 um strips
     - -6.9
     - -6.9
     - +10.9 (SS), +4.4 (FF)
     - 0
     - 4
     - 13,416
     - top-floorplan.rst
   * - kmb_top
     - 66b88ab of the earlier history
     - whole sign-off run 1
     - -27.5 (sign-off)
     - -453.6 (sign-off)
     - +8.3 (sign-off)
     - 0
     - 4
     - 13,415
     - top-signoff.rst
   * - kmb_join
     - b5601fb
     - GDS and views, slew mended in the ECO
     - +10.8 (sign-off +14.6)
     - 0
     - +6.7 (FF; sign-off +5.6)
     - 0
     - 0
     - 10,459
     - join-signoff.rst
   * - kmb_join
     - b5601fb
     - whole sign-off runs 3 and 4
     - +14.6 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0
     - 10,459
     - join-signoff.rst
   * - kmb_top
     - 917c1be
     - GDS, bypass cells in their regions, SRAMs parted, skew bound 45 ps (run H)
     - +2.1 (sign-off -1.2)
     - 0
     - +23.2 (SS), +7.5 (FF)
     - 0
     - 0
     - 13,157
     - top-closure.rst
   * - kmb_top
     - cdfdcae
     - GDS, ECO margin 10 ps and the hold-buffer stage
     - +10.8
     - 0
     - +23.6 (SS), +7.3 (FF)
     - 0
     - 0
     - 13,157
     - top-closure.rst
   * - kmb_top
     - cdfdcae
     - whole sign-off run 2
     - +11.8 (sign-off)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0 router markers; 16 DRC markers (M6.AUX.3)
     - 13,158
     - top-signoff.rst
   * - kmb_top
     - de8c200
     - GDS: new constraints and M7 grid, trim over the port's whole fanout, strip spares, port clocks
     - +2.8
     - 0
     - +22.1 (SS), +6.0 (FF)
     - 0
     - 0
     - 12,871
     - top-closure.rst
   * - kmb_top
     - de8c200
     - whole sign-off run 3
     - +3.8 (sign-off)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0 router markers, no DRC marker; ir 1.07% on VSS
     - 12,871
     - top-signoff.rst
   * - kmb_top
     - 3915f2a
     - GDS, VSS strap beside the partitions' centre line
     - +2.6
     - 0
     - +21.9 (SS), +6.0 (FF)
     - 0
     - 0
     - 12,871
     - top-closure.rst
   * - kmb_top
     - 3915f2a
     - whole sign-off run 4: SIGNOFF PASS
     - +3.8 (sign-off)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0 router markers, no DRC marker
     - 12,871
     - top-signoff.rst
   * - kmb_join
     - 63e1f73
     - revision B metal change on the routed partition, GDS
     - +7.2
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 10,459 (sign-off)
     - revb.rst
   * - kmb_join
     - 3574376
     - revision B whole sign-off run 2: SIGNOFF PASS
     - +14.6 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0 router markers, no DRC marker
     - 10,459
     - revb.rst
   * - kmb_top
     - uncommitted script before a5aacbd
     - revision B metal change, first trial with unbuffered crossing wires
     - +2.6
     - 0
     - +21.9 (SS), +6.0 (FF)
     - 0
     - 0; 7 slew misses, worst 376.8 ps against 320
     - 12,871
     - revb.rst
   * - kmb_top
     - a5aacbd
     - revision B metal change with the crossing wires buffered, GDS
     - +2.6
     - 0
     - +21.9 (SS), +6.0 (FF)
     - 0
     - 0
     - 12,871
     - revb.rst
   * - kmb_top
     - 7461145
     - revision B whole sign-off run 2: 29 of 30 checks, levels failed (partition GDS written again)
     - +3.8 (sign-off)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0 router markers, no DRC marker
     - 12,871
     - revb.rst
   * - kmb_join
     - 96a66ff
     - revision B whole sign-off run 3, on the GDS as it stands: SIGNOFF PASS
     - +14.6 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0 router markers, no DRC marker
     - 10,459
     - revb.rst
   * - kmb_top
     - 2954ac2
     - revision B whole sign-off run 3: SIGNOFF PASS
     - +3.8 (sign-off)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0 router markers, no DRC marker
     - 12,871
     - revb.rst
   * - kmb_join, kmb_top
     - fa8044f to c38e547, not kept (RTL of 5b64020, flow of 87a88ad)
     - Mended design, runs 1 to 5: partition routed (+7.9 / +6.0 ps), top routed (-31.2 ps setup, shift hold -22.6 ps), then flow fixes; the top stopped at the port-clock stage
     - see record
     - see record
     - see record
     - 0
     - 0
     - \-
     - ``mended-layout.rst``
   * - kmb_join
     - 80e9d64
     - Mended design, runs 6 and 6s: routed, then whole sign-off: SIGNOFF PASS, 29 checks
     - +12.2 (sign-off)
     - 0
     - +5.5 (sign-off, FF)
     - 0
     - 0 router markers, no DRC marker
     - 10,326 (sign-off's cell area)
     - ``mended-layout.rst``
   * - kmb_top
     - a7d641e to b1f7610
     - Mended design, runs 7 to 8e: routed, port registers brought to the mean, last repairs; whole sign-off run 8s: SIGNOFF PASS, 29 checks
     - +8.0 (sign-off)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0 router markers, no DRC marker
     - 13,434
     - ``mended-layout.rst``
   * - kmb_join, kmb_top revision B
     - b1f7610, fd8f8bd
     - Mended design, runs 9, 10 and 10b: metal change made again; the top's scan link buffered after sign-off's slack check found a 0.13 ps hold miss on run 10; whole sign-off runs 9s (partition) and 10s (top): SIGNOFF PASS, 30 checks each
     - +7.9, +3.2 (flow)
     - 0
     - +6.0, +2.7 (flow, FF)
     - 0
     - 0 router markers
     - \-
     - ``mended-layout.rst``

Release and check records
-------------------------

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - What it holds
   * - clean-run.rst
     - d9a3a96
     - ``make signoff`` of main on a clean clone, without ``--release``: SIGNOFF PASS for the partition (28 checks) and the top (29) of revision A and the partition (29) and the top (30) of revision B, the same figures as runs 6s, 8s, 9s and 10s, the own checks, targets and hand-off (96 files), the partition's utilization held open, in 4 h 10 min; memory and swap peaked at 61.3 GB
   * - release.rst
     - a77a61c
     - ``make signoff`` on a clean clone with ``--release``: SIGNOFF PASS for the partition (28 checks) and the top (29) of revision A and the partition (29) and the top (30) of revision B, the own checks, the targets and the hand-off (64 files), in 3 h 38 min; memory and swap peaked at 70.9 GB. Section Release 1.0 against the targets holds that release's table of targets
   * - ci.rst
     - 3178abe to 8b1b5b9
     - ``.ci/run`` on clean clones: the runs that failed and why, Release 1.0's (2,029 s) and main's (3,539 s at 18b7bcb, 2,197 s at 8b1b5b9)
   * - handoff.rst
     - 97c4fcf; collected again in the release run; section One file a corner on main's layouts
     - Plain hand-off constraints of each level, mode and revision, read back within 4.6 ps of the routed reports; on main's layouts one file a corner as well (24), read back within 0.05 ps
   * - revb.rst, section Own limits
     - 15fd485
     - Revision B's own limits (partition 1 spare cell, top 21 with 7 flops; nothing added, moved, resized or swapped), 54 bad-input cases
   * - mutants.rst
     - a084ecc
     - The nine survivors of sign-off's draws: five killed, two proved equivalent, 92 and 106 open
   * - scan-faults.rst
     - cd29887 and 0e1b201
     - The scan check against the seven causes of a broken chain planted in revision B's routed top netlist
   * - check-faults.rst
     - 77942cd
     - The reset, equivalence and flow-gate checks seen to fail on bad inputs
   * - top-size.rst
     - 6d5005c, on the netlists of 3915f2a
     - The top's synthesized and routed cells by unit and kind, and the growth since the first synthesis
