Revision B
==========

Revision B is the metal-only change of revision A: both windows advance on equal maxima in each partition, and a sticky overflow bit at the top. The RTL is revision A's with ``eco/revb.patch``, and each level's change is a script on revision A's routed database (``flow/kmb_join/revb.tcl``, ``flow/kmb_top/revb.tcl``; doc/plan.rst, section Revision B as built). Both scripts run in seconds, so every figure below comes from the routed database of revision A at commit 3915f2a (top) and b5601fb (partition), whose layouts the change leaves in place.

Partition
---------

The window decode's enable net, with 15 readers, moves from ``u_window.u_revb_tie.u_tie`` (tie-low, at 2.94, 113.81 um) to the spare tie-high cell ``spare_4_18``, 18.2 um away. One net is routed again, on M2 to M5. The flow's routed timing before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup at SS (flow)
     - +10.8 ps
     - +7.2 ps
   * - Hold at FF (flow)
     - +6.7 ps
     - +6.7 ps
   * - Router markers
     - 0
     - 0
   * - Setup and hold in sign-off
     - +14.6 ps, +5.6 ps (run 4)
     - +14.6 ps, +5.6 ps (run 2 below)

Both revisions' worst setup path runs from ``part_index[1]`` to ``u_ctrl.delta[1]``. It lost 3.6 ps in the flow's extraction after the enable net was routed again beside it, and sign-off's own extraction shows no change.

The first whole run of revision B (build/signoff/kmb_join_revb.full1) read the bench while its revision B checks were being written in the working tree, and failed ``bench`` and ``coverage`` on a check that the corrected interface text no longer makes (doc/verification.rst, section Revision B). It does not count. The second run, on commit 3574376 with the final bench (``signoff run signoff/kmb_join_revb.toml -j 6 --record``, build/signoff/kmb_join_revb.full2, 27 minutes), ended::

    PASS  frozen       7 of 7 items passed, 234 s
    PASS  slack        36 of 36 items passed, 512 s
    PASS  equiv        6 of 6 items passed, 524 s
    PASS  coverage     4 of 4 items passed, 722 s
    PASS  rtl          6 of 6 items passed, 996 s
    PASS  bench        14 of 14 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 1407 s
    PASS  ir           2 of 2 items passed, 1505 s
    PASS  mutants      2 of 2 items passed, 1625 s
    figures: bench_chunk_cycles=3842 synth_cells=53051 die_area_um2=26321 core_area_um2=25194 cell_area_um2=10459 wire_length_um=6.5024e+05 power_mw=84.264 period_ns=0.909 setup_slack_ns=0.01457 hold_slack_ns=0.005616 ...
    SIGNOFF PASS kmb_join_revb: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

The frozen check found no change of ports, clock tree, placement, base layers, pins, pin order or outline; it counts one cell added and one removed (the enable net's driver) and one net routed again. Coverage is 100% of lines and branches with the same exclusion as revision A. Mutants: 28 of 30 caught, 1 proved equivalent, and 16 of 20 of the control draw. The survivors are 30, 90, 92, 94 and 100 of revision A (doc/verification.rst) and one new one, 3: ``equal_enable`` stuck at 1 in stream decode replica 0. In revision B that input is the tie-high cell's output, a constant 1, so the mutant changes nothing; sign-off did not prove it.

Top level
---------

The overflow status takes 21 spare cells: 3 flops and 4 gates of the west column cluster 8, on the ungated leaf ``clknet_leaf_49_core_clk``, and 4 flops and 10 gates of cluster 37 beside ``kmb_regs``, on the ungated leaf ``clknet_leaf_2_fabric_clk``. The script routes 42 nets again. Its list of cells and pins is ``build/kmb_top_revb/revb_changes.txt``; the maps are ``revb_spare_map_kmb_top.png`` and ``revb_spare_map_kmb_join.png`` beside this file.

The first trial drove the two crossing wires, about 200 um each between the clusters, from the spare flops' own outputs. The routed report at SS then showed 7 slew misses, the worst 376.8 ps at the first request stage's D pin against 320 ps, on 20.8 fF of wire. The script now takes a spare BUFx4 on each crossing wire, in the driving flop's cluster, and the routed reports show no slew, capacitance or fanout miss.

.. list-table::
   :header-rows: 1

   * - Figure (flow, routed)
     - Revision A
     - Revision B
   * - Setup at SS, functional mode
     - +2.6 ps
     - +2.6 ps
   * - Hold at SS and FF, functional mode
     - +21.9 ps, +6.0 ps
     - +21.9 ps, +6.0 ps
   * - Hold at SS and FF, shift mode
     - +23.3 ps, +8.5 ps
     - +23.3 ps, +8.5 ps
   * - Slew misses at SS
     - 0
     - 0 (7 in the first trial)
   * - Router markers
     - 0
     - 0
   * - Scan shift through every chain
     - 16 of 16
     - 16 of 16; chain 0 holds 3 more flops, chain 15 four more

Before the whole run, ``signoff run signoff/kmb_top_revb.toml --only frozen,structure,crossings`` and ``--only equiv,rtl`` passed (build/signoff/kmb_top_revb.quick and .equiv): the crossing check takes the new request and acknowledge as synchronized in two stages, and the RTL check pairs the spare flops with the patch's registers, four of which the flops hold inverted.

The whole run (``signoff run signoff/kmb_top_revb.toml -j 6 --record``, build/signoff/kmb_top_revb.full2, 84 minutes) judged this layout at commit 7461145 on the partition's revision B views and GDS. A first attempt (kmb_top_revb.full1) was stopped by the machine's memory 13 minutes in, when a proof grew to 30 GB beside the 17 GB sign-off process; the second ran with a 24 GB swap file added to the machine. It ended::

    PASS  frozen       7 of 7 items passed, 359 s
    PASS  equiv        6 of 6 items passed, 508 s
    PASS  slack        42 of 42 items passed, 678 s
    PASS  crossings    8 of 8 items passed, 694 s
    PASS  bench        15 of 15 items passed, 864 s
    PASS  coverage     4 of 4 items passed, 943 s
    PASS  rtl          6 of 6 items passed, 1859 s
    PASS  ir           2 of 2 items passed, 1896 s
    PASS  clocks       16 of 16 items passed, 1923 s
    PASS  routing      6 of 6 items passed, 3063 s
    PASS  mutants      2 of 2 items passed, 4450 s
    PASS  drc          3 of 3 items passed, 5001 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail kmb_join: no run of its own has judged this GDS; see 'signoff help levels'
    figures: bench_chunk_cycles=3842 synth_cells=60724 ... cell_area_um2=12871 power_mw=77.482 period_ns=0.909 setup_slack_ns=0.003845 hold_slack_ns=0.008372 ...
    SIGNOFF FAIL kmb_top_revb (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Every check of the top itself passed: setup +3.8 ps at SS and hold +8.4 ps at FF as in revision A's run 4, port registers within 33.6 ps of the mean (45.45 allowed), clock pin slew 45.8 ps at TT, drop 0.27% (VDD) and 0.25% (VSS), no DRC marker on the 429 windows drawn, coverage 100% of lines and branches, mutants 29 of 30 with 2 proved equivalent and 18 of 20 of the control draw (survivors 5, 97 and 106, as in revision A), and the frozen check with no change of ports, clock tree, placement, base layers, pins, pin order or outline and 44 nets routed again.

``levels`` failed because the partition's GDS had been written again after its passing run 2. The partition's GDS script was changed at commit 2516871 to fail on a missing cell layout (it ended with status 0 before), and make wrote every GDS again with it between the partition's run and the top's. The shapes are the same, but the file's header dates differ, so no partition run had judged that file. The partition's third run (build/signoff/kmb_join_revb.full3, commit 96a66ff, 28 minutes) judged the GDS as it stands and ended ``SIGNOFF PASS kmb_join_revb: 28 passed``, with the same figures as run 2. ``signoff run signoff/kmb_top_revb.toml --only levels`` then passed its ``kmb_join`` item and asked for the open row to be removed, since nothing failed under it any more. A third whole top run followed (``signoff run signoff/kmb_top_revb.toml -j 8 --record``, build/signoff/kmb_top_revb.full3, 54 minutes, commit 2954ac2, the open row removed) and ended::

    PASS  frozen       7 of 7 items passed, 370 s
    PASS  slack        42 of 42 items passed, 626 s
    PASS  rtl          6 of 6 items passed, 709 s
    PASS  power        4 of 4 items passed, 845 s
    PASS  ir           2 of 2 items passed, 1304 s
    PASS  clocks       16 of 16 items passed, 1451 s
    PASS  mutants      2 of 2 items passed, 2996 s
    PASS  drc          3 of 3 items passed, 3201 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_chunk_cycles=3842 synth_cells=60724 ... cell_area_um2=12871 power_mw=414.54 period_ns=0.909 setup_slack_ns=0.003845 hold_slack_ns=0.008372 ...
    SIGNOFF PASS kmb_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

With ``levels`` passed, the power check counts each partition copy with its own run's power (414.5 mW in all, against 77.5 mW for the top's own cells in run 2), and the drop check applies it where the partitions sit: 0.51% (VDD) and 0.39% (VSS) at ``u_join0``'s centre, as in revision A's run 4. Every other figure equals run 2's.

Layer-by-layer comparison
-------------------------

``flow/common/xor.py`` compares each level's GDS of revision A with revision B's, layer by layer, in tiles of 25 um. Only metal and via layers differ:

.. list-table::
   :header-rows: 1

   * - Level
     - Layers that differ (shapes)
     - Other layers
   * - ``kmb_join``
     - M2 (8), V1 (4), V2 (13), M3 (16), V3 (19), M4 (9), V4 (5), M5 (2)
     - 26 layers, no difference
   * - ``kmb_top``
     - M2 (222), V1 (152), V2 (328), M3 (224), V3 (183), M4 (95), V4 (50), M5 (36), V5 (28), M6 (22), V6 (20), M7 (8)
     - 27 layers, no difference

The top's comparison includes the four partitions, whose cells hold the partition's change. The same figures came from the GDS written before and after the GDS script's change of commit 2516871. ``make handoff`` collects the reports with both revisions' views; its collection step and the scripts behind it were run one by one (52 files under build/handoff), not yet as one make call.
