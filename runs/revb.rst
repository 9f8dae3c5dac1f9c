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

Both revisions' worst setup path runs from ``part_index[1]`` to ``u_ctrl.delta[1]``, with the same cell and wire delays in both routed reports. The 3.6 ps lies in the register that the port budgets count from: the flow takes the register nearest the mean clock arrival, which is ``u_window.stream_max[2][17]`` (329.1 ps) in revision A and ``u_compact.g_slot[105].couple[12]`` (332.7 ps) in revision B. Sign-off's own figure shows no change.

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

The top's comparison includes the four partitions, whose cells hold the partition's change. The same figures came from the GDS written before and after the GDS script's change of commit 2516871. ``make handoff`` collects the reports with both revisions' views; the release run (``runs/release.rst``, commit a77a61c) ran it as one make call on a clean clone, with the same comparison figures, and it collected 64 files, the plain constraints of both modes among them.

Own limits
----------

The specification limits each change to 30 gates, all taken from spare cells placed in revision A, with no cell added, moved, resized or swapped, and spare flops put to use on existing clock leaves and in existing scan chains. Sign-off's frozen check covers placement and the clock tree. The rest is measured by ``make check-revb-limits``, which writes ``build/revb/limits_kmb_join.txt`` and ``build/revb/limits_kmb_top.txt``. A short script dumps every instance (master, box, orientation, placement status) and every connected pin of each level's routed database in both revisions, and ``scripts/revb_limits.py`` judges the two dumps against the level's change list (``revb_changes.txt``) and revision B's chain list. It fails with one ``breach:`` line for each breach, and it also fails when a dump, a database, a list, or a line that the level's change list must hold is missing or cannot be parsed.

The check takes the spare cells to be the instances of revision A named as the spare scripts name them (``spare_<cluster>_<n>``). Their clusters must agree with revision A's own record, which is ``spares.txt`` and ``strip_spares.txt`` at the top and the count in ``place_summary.txt`` in the partition. A spare is used where its pins differ between A and B. Every used cell must be in the change list with its master and place in A, and every cell in the list must be used. A used cell must have been free in A (no output wired, every input but the clock on its cluster's tie net), and it must keep its place, orientation and master in B. A used flop's clock net must be a leaf of A's tree, found from the clock port through buffers, inverters and clock gates. It must be reached through the same cells in B as in A and lie behind no clock gate (doc/plan.rst, section Revision B). Its scan input must trace back to ``scan_in[k]`` and its output forward to ``scan_out[k]``, through buffers, inverters, scan flops and partitions, with its scan enable on ``scan_en``. It must also sit in chain k of the chain list, between the flops that the trace finds on either side. Every existing cell that B rewires must be named in the list's ``rewired`` or ``released`` line.

Both levels pass (``make check-revb-limits`` at commit 15fd485, about 12 s). The databases are those written together with the DEFs that the revision B sign-off runs 3 judged, as the hashes in their reports show.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``kmb_join``
     - ``kmb_top``
   * - Spare cells used by the change (flops)
     - at most 30
     - 1 (0)
     - 21 (7)
   * - Cells added, removed
     - none
     - 0, 0
     - 0, 0
   * - Cells moved, resized, swapped
     - none
     - 0, 0, 0
     - 0, 0, 0
   * - Used cells that were free spares of A, in the same place and master in B, as listed
     - all
     - 1 of 1
     - 21 of 21
   * - Used flops on an ungated leaf of A's tree with the same driver in B
     - all
     - no flop used
     - 7 of 7
   * - Used flops in a listed chain from ``scan_in`` to ``scan_out``, scan enable on ``scan_en``
     - all
     - no flop used
     - 7 of 7
   * - Existing cells rewired, each named in the change list
     - all named
     - 1 (the released tie-low cell)
     - 4 (a port buffer, the ``irq`` flop and two chain links)
   * - Spare cells in revision A (clusters)
     - no limit
     - 2,030 (35)
     - 2,842 (43)

The top's flops, from its report::

    used flop    clock net                 clock       leaf in A  leaf driver in A            same in B  gated  SI from scan_in  QN to scan_out  chain list  SE from
    spare_8_1    clknet_leaf_49_core_clk   core_clk    yes        clkbuf_leaf_49_core_clk/Y   yes        no     0                0               0           scan_en
    spare_37_21  clknet_leaf_2_fabric_clk  fabric_clk  yes        clkbuf_leaf_2_fabric_clk/Y  yes        no     15               15              15          scan_en
    revb_limits kmb_top: PASS

``make test-revb-limits`` (54 cases, about 25 s) shows the check failing where it should. Small hand-written dumps in ``tests/cases/revb_limits/`` make a base case that passes, and edits of it each break one limit. They cover a change of 31 cells (30 pass), a listed cell that is not a spare, a moved, reoriented, resized, swapped, added or removed cell, a flop on a new, trunk, gated or tied clock net or on a leaf whose driver changed, a flop outside the chains or fed from logic, a scan enable off ``scan_en``, a chain list that disagrees, a listed place, master or pin list that disagrees, a spare wired but not listed, a spare already in use in A, and unnamed rewiring. Missing or unparsable dumps, databases, change lists, chain and spare lists, and a change list without a required line, fail too. The runner then dumps both levels and checks that they pass, and that each fails once its change list is spoiled (the top's with a non-spare cell, the partition's with its spare shifted by one site).

The check has these limits:

- The gate count takes every spare cell used, flops and tie cells included, against the limit of 30.
- Resized and swapped are told apart by the kit's cell names (same function and threshold voltage, another drive). A pin swap within a cell is a metal change and is not counted.
- A change of placement status alone is not counted as a move.
- The clock tree is followed through buffers, inverters and clock gates, named as the kit names them. A clock that passes any other cell ends there.
- Only the flops on either side of a used flop are held to the chain list. The whole chains are traced and shifted by ``make check-scan-revb``.
- The logic that the spare cells make is not judged here. Sign-off's equivalence check proves it.
