Main in one make signoff from a clean clone
===========================================

One ``make signoff`` on a clean clone of commit d9a3a96 (main), with an empty build folder, an empty HOME and only PATH in the environment, on a new machine of 15 cores and 47 GB with a 24 GB swap file, and nothing else running. The one make call built every level of revision A and revision B from its sources to GDS and ran, in this order: the partition's flow and its whole sign-off run, the top's, revision B's partition and top, the project's own checks (``make checks``), the scan check of revision B (``make check-scan-revb``), the targets (``make targets``) and the hand-off (``make handoff``). It ran without ``--release``, since ``signoff/pending`` lists the partition's utilization, and without ``--record``. It started at 06:16 and ended at 10:26 (UTC, 2026-12-25), 4 h 10 min (4:09:34 by ``/usr/bin/time``), and make exited 0. The figures below are read from the clone's log and ``build/signoff/*/report.json``.

Verdicts
--------

::

    SIGNOFF PASS kmb_join: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kmb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS kmb_join_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS kmb_top_revb: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff: failed: none

``lock`` is not applicable in a clone, which has no locked limits beside it to compare; runs 6s, 8s, 9s and 10s, made in the working checkout, passed it. ``frozen`` applies to revision B alone, and ``levels`` to the top alone. No ``[[fault]]`` is listed, so ``faults`` does not run.

``signoff: failed: none`` counts the parts that failed and were not held to ``signoff/pending``. The floorplan check (``make checks``) and the targets' layout check (``make targets``) both failed on the partition's utilization at start, 58.25% against the specification's 58%, and both misses are listed in ``signoff/pending``, so those parts ended as open:

::

    floorplan: utilization at start         58.25% (8130.0 um2 on 13958.0 um2), placed 73.98%: FAIL
    layout: utilization at start           58.25% (8130.0 um2 on 13958.0 um2), placed 73.98%, limit 58% of the core less the SRAMs, up to a point below: FAIL
    open: layout_targets_kmb_join_utilization_at_start is listed: the same miss as floorplan_kmb_join_utilization_at_start, measured by the targets' layout check: 58.25% against the specification's 58%

.. list-table::
   :header-rows: 1

   * - Stage
     - Started
     - Took
   * - Partition flow, synthesis to GDS, views and routed reports
     - 06:16
     - 8 min
   * - Partition whole run
     - 06:24
     - 34 min
   * - Top flow, synthesis to GDS, views and routed reports
     - 06:58
     - 13 min
   * - Top whole run
     - 07:11
     - 77 min (the DRC check ends last)
   * - Revision B, partition: metal change, GDS, views
     - 08:28
     - 2 min
   * - Revision B, partition whole run
     - 08:30
     - 28 min
   * - Revision B, top: metal change, GDS, views
     - 08:58
     - 4 min
   * - Revision B, top whole run
     - 09:02
     - 76 min
   * - Own checks, revision B's scan check, targets, hand-off
     - 10:18
     - 8 min

Memory was sampled every 60 s (``free -m``). Memory in use and swap in use together peaked at 61.3 GB (48.1 GB of memory and 13.3 GB of swap, at 07:34, in revision A's top run); revision B's top run peaked at 60.3 GB (48.2 and 12.1), and the partition's runs at 26.4 GB with no swap. The largest single process held 31.6 GB (``/usr/bin/time``, maximum resident set).

Figures
-------

Each figure equals the one that runs 6s, 8s, 9s and 10s gave on the layouts of runs 6, 8e, 9 and 10b (README, section Targets and results), so the clean clone rebuilt the layouts that those runs judged. The partition's DEF checksum equals that of run 6's DEF in the earlier machine's build folder, compared there by hand; no committed record holds the checksums of runs 6, 8e, 9 and 10b, so for the other levels the figures are the comparison, and the checksums below are given for later runs to compare.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kmb_join``
     - ``kmb_top``
     - ``kmb_join_revb``
     - ``kmb_top_revb``
   * - Setup slack at SS (ps)
     - +12.19
     - +8.04
     - +12.20
     - +8.04
   * - Hold slack (ps, worst corner)
     - +5.49
     - +6.15
     - +5.49
     - +6.09
   * - Die area (um2)
     - 26,320.5
     - 208,903.6
     - 26,320.5
     - 208,903.6
   * - Cell area (um2)
     - 10,325.9
     - 13,433.8
     - 10,325.9
     - 13,433.8
   * - Synthesized cells; placed cells
     - 53,750; 67,322
     - 62,643; 93,390
     - 52,960; 67,322
     - 62,571; 93,390
   * - Power at TT (mW)
     - 84.76
     - 417.70
     - 84.38
     - 416.17
   * - Static IR drop, worst rail
     - 0.28%
     - 0.51%
     - 0.28%
     - 0.51%
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, main draw / control draw
     - 29 of 30 / 16 of 20
     - 30 of 30 / 18 of 20
     - 28 of 30 / 16 of 20
     - 30 of 30 / 18 of 20
   * - Chunk cycles at ten neighbours (at most 4,096)
     - 3,842
     - 3,842
     - 3,842
     - 3,842
   * - Router markers, DRC markers outside the stock classes
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The flow's routed reports of the top: setup +3.2 ps (an egress output register to ``egress_tdata[24]``), hold +2.7 ps (``egress_tready`` into an output register), shift-mode hold +4.0 ps; the partition's setup +7.9 ps.

Checksums (SHA-256, first 16 digits) of what the runs judged:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/kmb_join/final.def``, ``synth.v``
     - ecb6bb4fb194e42b, e90540dc652be74d
   * - ``build/kmb_top/final.def``, ``synth.v``
     - eeef519b172ac6d9, 54a4817ae94b1862
   * - ``build/kmb_join_revb/final.def``
     - 32e8032281328286
   * - ``build/kmb_top_revb/final.def``
     - 3928b5d4bc28c94f

A GDS holds the date it was written, so its checksum changes with every build and is not given.

Own checks, targets and hand-off
--------------------------------

In the same make call after the four whole runs:

- ``make checks``: scan trace (10 of 10 causes absent) and shift (16 of 16 chains) at both levels; the four-state reset check passed at both levels (partition: no unknown on ``pair_valid`` or the status outputs; top: no faulty sample on the six control outputs in the functional or the test-mode reset); equivalence of each routed netlist with its RTL passed at both levels; the floorplan check failed on the partition's utilization only, held open as above (top: outline 2.0000 times as tall as wide, widest channel 8.004 um, SLVT 10.94%, spares 2.33% and 38.2 um; partition: SLVT 6.28%, spares 2.34% and 19.9 um).
- ``make check-scan-revb``: 16 of 16 chains shift at both levels of revision B.
- ``make targets``: flat timing across the hierarchy in ``func``, setup +3.1 ps at SS (an egress output register to ``egress_tdata[24]``) and hold +2.7 ps at FF (``egress_tready`` into an output register); the top's ``core_clk`` port registers within 26.0 ps of the mean at SS and 20.9 ps at FF (45.5 allowed); the IR-drop split, top 0.36% / 0.42%, summed with the partition 0.73% / 0.88% (VDD / VSS); the partition's utilization failed and is held open as above.
- ``make handoff``: 96 files in ``build/handoff``; each plain constraints file read back within 0.05 ps of the routed reports (5 ps allowed); the layer-by-layer comparison finds changes on metal and via layers only (top 12 layers, M2 to M7 and V1 to V6; partition 10, M2 to M6 and V1 to V5) and no base layer changed.

The bad-input tests, the mutant tests, ``make check-revb-limits`` and ``make size-breakdown`` are not part of ``make signoff``; CI runs them.
