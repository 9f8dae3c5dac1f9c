Release run
===========

One ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit a77a61c, with an empty build folder, on a new machine of 15 cores and 47 GB with a 24 GB swap file, and nothing else running. The one make call built every level of revision A and revision B from its sources to GDS and ran, in this order: the partition's flow and its whole sign-off run, the top's, revision B's partition and top, the project's own checks (``make checks``), the scan check of revision B (``make check-scan-revb``), the targets (``make targets``) and the hand-off (``make handoff``). Each whole run used ``--release``, which allows no open item; ``signoff/pending`` is empty. It started at 15:39 and ended at 19:17 (UTC, 2026-12-23), 3 h 38 min (3:38:02 by ``/usr/bin/time``) in all. The log and build folder are those of the clone (``release_signoff.log``, ``build/signoff/*/report.json``); the excerpts below are copied from them.

Verdicts
--------

::

    SIGNOFF PASS kmb_join: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kmb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS kmb_join_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS kmb_top_revb: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff: failed: none

``lock`` is not applicable in a clone, which has no locked limits beside it to compare; in the working checkout ``signoff lock`` passes (0 of 2 locked files missing or changed). ``frozen`` applies to revision B alone, and ``levels`` to the top alone. No ``[[fault]]`` is listed, so ``faults`` does not run; the project's own bad-input tests stand for it (``runs/scan-faults.rst``, ``runs/check-faults.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Started
     - Took
   * - Partition flow, synthesis to GDS, views and routed reports
     - 15:39
     - 3 min
   * - Partition whole run
     - 15:42
     - 1,556 s (the mutants end last)
   * - Top flow, synthesis to GDS, views and routed reports
     - 16:08
     - 8 min
   * - Top whole run
     - 16:16
     - 3,894 s (the DRC check ends last)
   * - Revision B, partition: metal change, GDS, views
     - 17:21
     - 1 min
   * - Revision B, partition whole run
     - 17:22
     - 1,587 s
   * - Revision B, top: metal change, GDS, views
     - 17:49
     - 3 min
   * - Revision B, top whole run
     - 17:52
     - 4,596 s
   * - Own checks, revision B's scan check, targets, hand-off
     - 19:09
     - 8 min

Memory was sampled every 20 s (``free -m``). Memory in use and swap in use together peaked at 70.9 GB (48.3 GB of memory and 22.6 GB of swap, at 18:13, in revision B's top run); revision A's top run peaked at 58.5 GB (47.8 and 10.7), and the partition's runs at 26 GB with no swap. The largest single process held 31.9 GB (``/usr/bin/time``, maximum resident set). Each top run therefore needs more than this machine's 47 GB, and the 24 GB swap file is what lets it end; the top's whole run can't be made on this kind of machine without one.

Figures
-------

Every figure that the four runs record equals the one in ``runs/signoff.csv``, which was written by the earlier ``--record`` runs (partition run 4 on b5601fb, top run 4 on 3915f2a, revision B's runs 3 on 96a66ff and 2954ac2), so no ``--record`` run was needed. The rebuilt layouts are the ones that those runs judged, as far as the figures can tell: the committed records hold no checksum of the DEFs, so the checksums are given below for later runs to compare.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kmb_join``
     - ``kmb_top``
     - ``kmb_join_revb``
     - ``kmb_top_revb``
   * - Setup slack at SS (ps)
     - +14.57
     - +3.85
     - +14.57
     - +3.85
   * - Hold slack (ps, worst corner)
     - +5.62
     - +8.37
     - +5.62
     - +8.37
   * - Die area (um2), goal
     - 26,320.5, at most 26,321
     - 208,903.6, at most 208,904
     - 26,320.5, at most 26,321
     - 208,903.6, at most 208,904
   * - Cell area (um2)
     - 10,459
     - 12,871
     - 10,459
     - 12,871
   * - Synthesized cells
     - 53,162
     - 60,584
     - 53,051
     - 60,724
   * - Power at TT (mW)
     - 84.65
     - 416.07
     - 84.26
     - 414.54
   * - Static IR drop, VDD / VSS
     - 0.24% / 0.24%
     - 0.51% / 0.39%
     - 0.24% / 0.24%
     - 0.51% / 0.39%
   * - Lines and branches covered
     - 400 of 400, 125 of 125
     - 1,098 of 1,098, 384 of 384
     - 400 of 400, 125 of 125
     - 1,098 of 1,098, 384 of 384
   * - Mutants caught, main draw / control draw
     - 29 of 30 (1 more proved) / 16 of 20
     - 29 of 30 (2 more proved) / 18 of 20 (1 set aside)
     - 28 of 30 (1 more proved) / 16 of 20
     - 29 of 30 (2 more proved) / 18 of 20 (1 set aside)
   * - Chunk cycles at ten neighbours (at most 4,096)
     - 3,842
     - 3,842
     - 3,842
     - 3,842
   * - DRC windows drawn
     - 56 of 280
     - 429 of 2,145
     - 56 of 280
     - 429 of 2,145

The top's clock check: port registers of ``core_clk`` within 33.6 ps of the mean at SS (45.45 allowed), clock pin slew 45.8 ps at TT (60 allowed). The partition's: within 23.6 ps, 34.2 ps.

The survivors of the mutant draws are those of the earlier runs (partition 30, 90, 92, 94, 100; top 5, 97, 106; revision B's partition adds 3), which ``make test-mutants`` settles but for 92 and 106 (``runs/mutants.rst``).

Checksums (SHA-256, first 16 digits) of what the runs judged:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/kmb_join/final.def``, ``final.gds``, ``synth.v``
     - de46574a7f259529, 806ddc037c919710, f401f2178830f2a8
   * - ``build/kmb_top/final.def``, ``final.gds``, ``synth.v``
     - f432dba588476d83, a5dd7b6173dd6bd5, 97e9398b1bd206ac
   * - ``build/kmb_join_revb/final.def``, ``final.gds``, ``synth.v``
     - b59dd226e352de28, 2c7ea6f757d94d84, cc9e469c62e4e817
   * - ``build/kmb_top_revb/final.def``, ``final.gds``, ``synth.v``
     - fd07b9db64cf75b3, 848c320ce603901d, 91de86bc33748fcf

A GDS holds the date it was written, so its checksum changes with every build; the DEFs and netlists don't.

Own checks, targets and hand-off
--------------------------------

All passed, in the same make call after the four whole runs:

- ``make checks``: scan trace (10 of 10 causes absent) and shift (16 of 16 chains) at both levels; four-state reset (partition 2 of 2, top 6 of 6, on the RTL and the synthesized netlists); floorplan and scan targets (partition utilization at start 57.92%, SLVT 6.38%, spares 2.31% and 19.9 um; top outline 2.0000 times as tall as wide, widest channel 8.004 um, SLVT 6.41%, spares 2.43% and 38.9 um); equivalence of each routed netlist with its RTL (``kmb_join`` in 19 s, ``kmb_top`` in 15 s).
- ``make check-scan-revb``: 16 of 16 chains shift at both levels of revision B.
- ``make targets``: flat timing across the hierarchy, setup +2.9 ps at SS and hold +6.7 ps at FF in ``func``; the port registers of the top's ``core_clk`` within 31.4 ps of the mean at SS and 14.2 ps at FF, the partition's within 22.3 and 12.6 ps (45.5 allowed); the IR-drop split, top 0.42% / 0.46%, partition 0.55% / 0.38%, summed 0.97% / 0.84% (VDD / VSS; 1% a level and 2% in all allowed).
- ``make handoff``: 64 files in ``build/handoff`` (the list in doc/integration.rst, section Hand-off views); each of the eight plain constraints files read back within 5 ps of the routed reports (``kmb_top`` A and B within 0.81 ps, ``kmb_join`` A and B within 4.60 ps, the same figures as ``runs/handoff.rst``); the layer-by-layer comparison finds changes on metal and via layers only (top M2 to M7 and V1 to V6, partition M2 to M5 and V1 to V4).

The bad-input tests, the mutant tests, ``make check-revb-limits`` and ``make size-breakdown`` are not part of ``make signoff``; CI runs them.

How the clean clone went
------------------------

An earlier ``make signoff`` on a clean clone of commit 5bd04b8, on the machine before this one, passed revision A at both levels, the own checks, the targets and the hand-off, but both revision B runs stopped at once: sign-off's configuration of revision B names the patched RTL, which nothing had built in a clean clone. Commit 5163672 makes each revision B run depend on ``make revb-rtl``. That machine was then replaced, so this run started again from nothing.

Release 1.0 against the targets
-------------------------------

The table below is Release 1.0's (commit a77a61c), as the README gave it until the mended design was signed off. Its figures are not main's; main's are in the README, section Targets and results.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Sustained rate at ten neighbours per voxel
     - at most 4,096 cycles a chunk
     - 3,842 cycles (``bench_chunk_cycles``) at both levels and revisions
     - bench in each whole run, release run
   * - Core clock, partition, setup at SS with 5% OCV
     - WNS >= 0 at 909 ps
     - +14.6 ps
     - partition whole run, release run
   * - Core clock, partition, hold at FF
     - WNS >= 0
     - +5.6 ps
     - as above
   * - Partition clock edges and port registers
     - sign-off's clock check
     - passed: port registers within 23.6 ps of the mean (45.45 allowed), clock pin slew 34.2 ps at TT (60 allowed)
     - as above
   * - Core clock, top, setup at SS
     - WNS >= 0 at 909 ps
     - +3.8 ps in sign-off; flow's routed report +2.6 ps; flat timing across the hierarchy +2.9 ps
     - top whole run, flow and ``make targets``, release run; closure in ``runs/top-closure.rst``
   * - Core clock, top, hold at SS and FF
     - WNS >= 0
     - +8.4 ps (FF) and +23.5 ps (SS) in sign-off; flow +21.9 ps SS, +6.0 ps FF; flat +6.7 ps FF
     - as above
   * - Top clock edges and port registers
     - sign-off's clock check
     - passed: port registers within 33.6 ps of the mean at SS (45.45 allowed), clock pin slew 45.8 ps at TT (60 allowed)
     - top whole run, release run
   * - Top router markers
     - none
     - 0
     - top flow and sign-off ``routing``, release run
   * - Top DRC
     - no class beyond a stock block's
     - none, on the 429 windows that the deck draws of 2,145
     - top whole run, release run
   * - ``egress_tready`` to the output registers
     - 291 ps after the 591 ps budget
     - met (part of the setup figures above)
     - as above
   * - Partition starting utilization
     - 58%
     - 57.92%
     - floorplan check, release run
   * - Outline
     - 2:1, twice as tall as wide; die area at most 208,904 um2 at the top and 26,321 um2 in the partition (goals of the locked limits)
     - top 323.19 x 646.38 um (208,903.6 um2), partition 195.75 x 134.46 um (26,320.5 um2)
     - sign-off ``goals`` and floorplan check, release run
   * - Channels between partitions
     - at most 10 um
     - 8.004 um
     - floorplan check, release run
   * - Pin sides, layers
     - ingest and AHB-Lite west, egress east; partition M1-M6, top M1-M7
     - as specified (0 of 705 and 0 of 563 pins misplaced)
     - floorplan check, both levels, release run
   * - SLVT share
     - at most 25% of instances
     - partition 6.38%, top 6.41% of routed instances
     - floorplan check, release run
   * - Static IR drop
     - 1% per rail at each level, 2% in all
     - sign-off: partition 0.24% / 0.24%, top 0.51% (VDD) / 0.39% (VSS) at the partitions' centre; own split check on the flow's analysis: top 0.42% / 0.46%, partition 0.55% / 0.38%, summed 0.97% / 0.84%
     - whole runs and ``make targets``, release run
   * - Spare cells
     - 2 to 3% of cell area, none farther than 50 um
     - partition 2.31%, 19.9 um routed; top 2.43%, 38.9 um routed
     - floorplan check on the routed levels, release run
   * - Coverage
     - 90% lines and branches
     - partition 100% / 100% with one written exclusion; top 100% / 100% with the same exclusion; the same in revision B
     - whole runs, release run
   * - Mutants
     - sign-off's bars
     - partition 29 of 30 with 1 more proved (control 16 of 20); top 29 of 30 with 2 more proved equivalent (control 18 of 20, 1 set aside); revision B's partition 28 of 30 with 1 more proved; of the 9 survivors of all draws, 5 killed by unit benches and 2 proved equivalent, 2 open (92, 106)
     - whole runs, release run; ``make test-mutants``, a084ecc (``runs/mutants.rst``)
   * - Revision B, partition
     - metal only, signed off with the same limits
     - **SIGNOFF PASS**, 29 checks with ``--release``; setup +14.6 ps, hold +5.6 ps; no change of placement, clock tree, base layers or pins
     - revision B partition whole run, release run (``runs/revb.rst`` for the change)
   * - Revision B, top
     - metal only, signed off with the same limits
     - **SIGNOFF PASS**, 30 checks with ``--release``; setup +3.8 ps, hold +8.4 ps, drop 0.51% / 0.39%, no change of placement, clock tree, base layers or pins, 44 nets routed again
     - revision B top whole run, release run (``runs/revb.rst`` for the change)
   * - Revision B, own limits
     - at most 30 gates a change, from spare cells placed in revision A; no cell added, moved, resized or swapped; spare flops on existing clock leaves and in existing scan chains
     - partition 1 spare cell (a tie-high); top 21 (7 flops, 14 gates) in two clusters; no cell added, removed, moved, resized or swapped at either level; 7 of 7 flops on ungated leaves of revision A's tree with the same driver, traced from ``scan_in`` to ``scan_out`` in chains 0 and 15
     - ``make check-revb-limits``, 15fd485 (``runs/revb.rst``, section Own limits); CI
   * - Revision A against B, layer by layer
     - changes on metal and via layers only
     - partition M2 to M5 and V1 to V4; top M2 to M7 and V1 to V6; no other layer differs
     - ``flow/common/xor.py`` in ``make handoff``, release run
   * - Partition size (estimate)
     - about 55,000 instances
     - 53,162 synthesized cells at ``JOIN_LANES`` = 12
     - partition whole run, release run
   * - Top size (estimate)
     - about 35,000 instances, corrected to about 60,600
     - 60,584 synthesized standard cells (17,247 flops, 15,302 inverters on flop outputs); 88,805 routed with buffers and spares; 78 flops that hold a constant and 360 duplicated tag flops found (Open)
     - top whole run, release run; ``make size-breakdown`` on 3915f2a's netlists (``runs/top-size.rst``)
   * - Hand-off
     - both revisions' GDS, LEF, Liberty, netlist, parasitics and plain constraints of both levels, spare-cell maps, comparison
     - 64 files in ``build/handoff`` (listed in ``doc/integration.rst``, section Hand-off views)
     - ``make handoff``, release run
   * - Hand-off constraints
     - plain SDC that an integrator's timer reads
     - each level, mode and revision written by the timer with sign-off's mode resolved; read back on the hand-off netlist and parasitics, worst slack within 4.6 ps of the routed reports (5 ps allowed)
     - ``make handoff``, release run (``runs/handoff.rst``)
