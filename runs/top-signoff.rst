Top sign-off runs
=================

First whole run
---------------

One whole ``signoff run signoff/kmb_top.toml --record`` was made on the routed top of commit 66b88ab of the earlier history (build/signoff/kmb_top.full), on 6 cores, with the partitions as their views and GDS from commit f9e162c of the earlier history.

It took 135 minutes and ended::

    SIGNOFF FAIL kmb_top (not signed off): 22 passed; failed: structure, crossings, clocks, electrical, levels; open: routing, slack; not applicable: frozen, antenna, rebuilt, faults, record

The checks, in the order they ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 56 s
    FAIL  structure    6 of 7 items passed, 68 s
            fail drivers: 15 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 10 more
    PASS  placement    4 of 4 items passed, 113 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  grid         7 of 7 items passed, 196 s
    FAIL  crossings    6 of 7 items passed, 268 s
            fail reset/core_rst_n: core_rst_n reaches u_front.u_bcast.g_part[0].u_stage.u_row_gate.u_icg.ENA, which is no flip-flop, core_rst_n reaches u_front.u_bcast.g_part[1].u_stage.u_row_gate.u_icg.ENA, which is no f...
    PASS  equiv        6 of 6 items passed, 290 s
    PASS  parasitics   3 of 3 items passed, 975 s
    FAIL  electrical   13 of 14 items passed, 975 s
            fail pending/*: nothing fails under the pending row kmb_top:electrical: remove the row
    OPEN  slack        41 of 42 items passed, 987 s
            fail setup/func/SS: -0.027456 ns (at least 0), u_reset_sync.hold_stage2[3]$_DFF_P_/QN to u_join1/core_rst_n; 116 of 36981 endpoints miss, by 0.4536 ns in all [open: setup at SS missed by 211.6 ps placed (egres...
    PASS  corners      11 of 11 items passed, 996 s
    PASS  rtl          6 of 6 items passed, 1009 s
    PASS  bench        15 of 15 items passed, 1063 s
    PASS  lvs          7 of 7 items passed, 1373 s
    PASS  coverage     4 of 4 items passed, 1542 s
    PASS  macros       11 of 11 items passed, 1701 s
    PASS  power        4 of 4 items passed, 2249 s
    PASS  constrained  19 of 19 items passed, 2793 s
    PASS  exceptions   3 of 3 items passed, 2793 s
    FAIL  clocks       15 of 16 items passed, 2793 s
            fail port_skew/func/SS/core_clk: 0.054599 ns (at most 0.04545), u_egress.u_output.g_group[4].main_q[2]$_DFFE_PP_/CLK at 0.5575, mean 0.6121; 320 of 420 port registers over
    PASS  sdc          21 of 21 items passed, 2803 s
    PASS  ir           2 of 2 items passed, 3005 s
    PASS  gatesim      22 of 22 items passed, 3070 s
    OPEN  routing      5 of 6 items passed, 5607 s
            fail rules/Metal_Spacing/M4: 4 in /var/cache/frostline-kmb/build/signoff/kmb_top.full/routing/violations.txt: _018369_ and inst:u_front.u_bank_b.g_macro[1].u_sram.u_ram at 45.490 365.208 um, _018497_ and inst:...
    PASS  mutants      2 of 2 items passed, 6073 s
    PASS  drc          3 of 3 items passed, 8067 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail kmb_join: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        1 of 1 items passed, 0 s

Figures (``--record``, in runs/signoff.csv)::

    bench_chunk_cycles=3842 synth_cells=61177 die_area_um2=2.089e+05 core_area_um2=2.0612e+05 cell_area_um2=13415 wire_length_um=9.3776e+05 power_mw=77.939 period_ns=0.909 setup_slack_ns=-0.027456 hold_slack_ns=0.008266 timed_endpoints=74686 exceptions=19 excepted_endpoints=2914 max_delays_ns=10.909

Causes and what followed
------------------------

* ``structure``: 15 nets with drivers that can fight, ``scan_out[0]`` to ``[14]``. The nets between ``u_join3``'s scan outputs and the port buffers kept the ports' names, so the netlist written from the layout made them second drivers of the ports. The final step now renames such nets (commit bb4458b of the earlier history). On the layout written again with that step, ``signoff run --only structure`` passes 7 of 7 items (build/signoff/top_structure2); no whole run has followed.
* ``crossings``: ``core_rst_n`` reaches the clock gates' enables (820 pins) through the reset synchronizer's test-mode bypass. Synthesis builds the bypass multiplexer with a consensus term, ``~core_rst_n & hold``, which ``test_mode`` held at 0 does not block, so the structural check finds the port beyond the synchronizer although the function does not depend on it. The fix is to keep the multiplexer as a kit cell behind the synchronizer's wrapper, which changes the frozen RTL; not done.
* ``clocks``: the egress output registers are clocked 54.6 ps ahead of the mean arrival (320 of 420 port registers over 45.45 ps). The output block sits at the east edge, nearest the end of the tree; the tree builder's bound of 80 ps leaves it room.
* ``slack``: setup at SS -27.5 ps from the reset copy of ``u_join1`` into its ``core_rst_n``, and -10.6 ps from ``egress_tready`` to the output registers, 116 of 36,981 endpoints; hold met. The flow's own report on extracted wires gave -6.9 ps on the same reset path; the difference is the early output registers above and sign-off's own extraction.
* ``electrical``: only the stale open-item row for the spare ties (the check itself passed), removed.
* ``levels``: the partition's GDS of commit f9e162c of the earlier history, with the sharper clock tree, has had no whole run of its own; its last whole run (run 2) judged the GDS of commit 4c85ff7 of the earlier history.
* ``routing``: the 4 markers that the flow reports (open item).
* ``drc`` passed on 429 of the die's 2,145 windows.

Second whole run
----------------

The second whole run (build/signoff/kmb_top.full2, ``--record``, 8 cores, 65 minutes) judged the routed top of commit cdfdcae, built on the partition of commit b5601fb, whose own run 4 had passed. It ended::

    SIGNOFF FAIL kmb_top (not signed off): 26 passed; failed: ir, drc, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

The checks that failed the first run now pass: ``structure``, ``crossings`` (the kept bypass cells), ``clocks`` (port registers within 36.2 ps of the mean at SS, against 45.45), ``slack``, ``electrical``, ``routing`` (no marker) and ``levels``. Excerpts::

    PASS  slack        42 of 42 items passed     setup +11.8 ps at SS (egress_tready into u_egress.u_output.g_group[0].main_q[2]); hold +6.1 ps at FF
    PASS  clocks       16 of 16 items passed     clock pin slew 44.8 ps at TT (at most 60)
    PASS  coverage     4 of 4 items passed       lines 100 % (1098 of 1098), branches 100 % (384 of 384)
    PASS  mutants      2 of 2 items passed       28 of 30 caught, 2 proved equivalent; control 18 of 20
    FAIL  exceptions   2 of 3 items passed
            fail paths: 3 of 19 exceptions match no path in any mode: set_false_path at constraints/kmb_top_func.sdc:89, :90, :91
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.4969 % (at most 1), 10.5 mV at u_join0 (174.231, 536.316)
            fail drop/VSS: 1.1266 % (at most 1), 7.89 mV at u_join0 (174.231, 535.932)
    FAIL  drc          3 of 4 items passed
            fail rule/M6.AUX.3: 16 of 'M6 may not bend' at (20.00, 280.67) in kmb_top, (20.10, 280.67) in kmb_top, (22.16, 280.67) in kmb_top and 13 more
    PASS  levels       1 of 1 items passed       kmb_join: build/signoff/kmb_join.full4/report.json says PASS

Figures::

    bench_chunk_cycles=3842 synth_cells=60383 cell_area_um2=13158 wire_length_um=9.3285e+05 power_mw=416.72 setup_slack_ns=0.011813 hold_slack_ns=0.006129 timed_endpoints=74686 exceptions=19 excepted_endpoints=102

Causes:

* ``exceptions``: with the bypass kept as one cell, the three false paths to the clock-gate enables, the partitions' ``core_rst_n`` pins and the outputs, written for the consensus term, match nothing. Removing them (and keeping the one to register data pins, which takes the recovery of the synchronizer's clearing flops off the timer) changed the synthesized netlist from 60,383 to 60,594 cells. Removing all four gave 63,808 cells, with the spare cells at 3.24% of the area, over 3%.
* ``drc``: the SRAM grid's M5 straps end 0.2 um past each SRAM's edge, inside the core M6 strap that runs through the 0.96 um gap between two SRAMs of a column (280.380 to 280.668 um), and the M5-M6 vias there bend that strap. A grid reaching 0.6 um past the top and bottom edges, so that the straps of the two SRAMs meet across the gap, was tried together with the three-line constraint change above (build/kmb_top_s). That layout met placement (``egress_tready`` +83.4 ps) and routed clean, but the first timing repair's reroute left 46 markers beside ``u_join0``'s broadcast pins (x 70 to 73 um, y 453 to 460 um), which two further calls of the router did not clear. Both changes were taken back, and the layout that main builds is the one judged here (a rebuild gave a DEF identical to the judged one). The longer SRAM grid alone, on the judged netlist (build/kmb_top_p), also moved the placement and the tree: it routed with no marker, but setup at SS ended at -17.3 ps in the flow's report, and it was taken back too.
* ``ir``: the drop is read at one node of each partition (its centre, on M1), where sign-off applies the partition's whole power from its own run, 84.6 mW; every other node of the top is within 0.29%. The first run passed ``ir`` because no run of the partition's own had judged that GDS, so no partition power was added. The router's own analyzer, run by hand on the same routed top with the kit's resistances and only the SRAMs' 6 mW and the partitions' 84.6 mW each, reads 0.97 mV at the same nodes, against sign-off's 10.5 mV. The cause of the difference was not found, and the grid was not changed for it; the item is open.

Third whole run
---------------

The third whole run (build/signoff/kmb_top.full3, 6 cores, 67 minutes) judged the routed top of commit de8c200: the new constraints, M7 grid, trim, strip spares and port clocks of ``runs/top-closure.rst``, on the same partition. A first attempt on 8 cores ended after 9 minutes when the machine ran out of memory (47 GB) and the sign-off process itself was stopped; the run on 6 cores peaked at 46.7 GB, when the mutant proof's Yosys reached 23 GB and was stopped, as in run 2. It ended::

    SIGNOFF FAIL kmb_top (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, faults

``drc``, ``exceptions`` and ``clocks`` now pass. Excerpts::

    PASS  slack        42 of 42 items passed     setup +3.8 ps at SS (egress_tready into u_egress.u_output.g_group[8].main_q[20]); hold +8.4 ps at FF
    PASS  clocks       16 of 16 items passed     port registers within 33.6 ps of the mean at SS (45.45 allowed); clock pin slew 45.8 ps at TT (60)
    PASS  exceptions   3 of 3 items passed       16 exceptions, each matching a path
    PASS  drc          3 of 3 items passed       429 of 2,145 windows; no marker outside the 15 rules that stock blocks break too
    PASS  mutants      2 of 2 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 1.0749 % (at most 1), 7.52 mV at u_join0 (174.231, 535.932)
    FAIL  record       14 of 16 items passed
            fail cell_area_um2: 12871, recorded as 13158 (within 263)
            fail exceptions: 16, recorded as 19 (within 0.02)

VDD read 0.51%. The grid generator lays each pair's VSS strap west of its VDD strap, so the VSS strap of the pair nearest the partitions' centre line stood 1.536 um from it, and its current file shows 3.25 mA in each 1.536 um piece of a partition's M6 VSS straps. ``record`` fails because this run was made without ``--record``: the new figures differ from run 2's by more than the allowed change. The stage ``5_9_centre_strap`` followed (commit 3915f2a).

Fourth whole run: SIGNOFF PASS
------------------------------

The fourth whole run (``signoff run signoff/kmb_top.toml -j 6 --record``, build/signoff/kmb_top.full4, 70 minutes) judged the routed top of commit 3915f2a, which adds the VSS strap beside the partitions' centre line to the layout of run 3, on the partition of commit b5601fb, whose own run 4 passed. It ended::

    SIGNOFF PASS kmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The checks, in the order they ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 37 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  grid         7 of 7 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  crossings    7 of 7 items passed, 137 s
    PASS  parasitics   3 of 3 items passed, 428 s
    PASS  electrical   13 of 13 items passed, 429 s
    PASS  slack        42 of 42 items passed, 434 s
    PASS  corners      11 of 11 items passed, 446 s
    PASS  bench        15 of 15 items passed, 529 s
    PASS  macros       11 of 11 items passed, 604 s
    PASS  coverage     4 of 4 items passed, 611 s
    PASS  lvs          7 of 7 items passed, 754 s
    PASS  power        4 of 4 items passed, 1131 s
    PASS  rtl          6 of 6 items passed, 1138 s
    PASS  exceptions   3 of 3 items passed, 1381 s
    PASS  clocks       16 of 16 items passed, 1381 s
    PASS  constrained  19 of 19 items passed, 1381 s
    PASS  sdc          21 of 21 items passed, 1381 s
    PASS  gatesim      22 of 22 items passed, 1551 s
    PASS  ir           2 of 2 items passed, 1676 s
    PASS  routing      6 of 6 items passed, 1964 s
    PASS  mutants      2 of 2 items passed, 2826 s
    PASS  drc          3 of 3 items passed, 3708 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared

Excerpts::

    slack   setup/func/SS    +3.845 ps, egress_tready to u_egress.u_output.g_group[8].main_q[20]
    slack   hold/func/FF     +8.372 ps, u_egress.u_output.g_group[1].main_q[16] to u_egress.u_output.g_group[1].skid_q[4] (scan input)
    slack   hold/func/SS     +23.482 ps
    clocks  port_skew/func/SS/core_clk  33.6 ps (at most 45.45), u_egress.u_output.g_group[6].g_plain.group_skid_valid at 528.5 ps, mean 562.1 ps; 0 of 420 over
    ir      drop/VDD         0.510 % (at most 1), 3.57 mV at u_join0 (174.231, 536.316)
    ir      drop/VSS         0.391 % (at most 1), 2.74 mV at u_join0 (174.231, 535.932)
    drc     deck             258 rules on 429 of the die's 2,145 windows; no marker outside the 15 rules that stock blocks break too
    coverage lines           100 % (1098 of 1098); branches 100 %, with the one written exclusion
    mutants all              29 of 30 caught (2 others proved equivalent); control 18 of 20 (1 set aside)

Mutant 24 (the test-mode inverter's output stuck at 1 at reset copy 5's bypass cell), which survived run 2, is caught by the run ``core_reset`` with its new one-cycle test-mode reset. The survivors are 5 (``u_join2.u_ctrl.state[0]`` stuck at 0 in ``state == IDLE``) and, in the control draw, 97 (``kmb_merge_node``), both argued in ``doc/verification.rst``; the mutant proof's Yosys was stopped for memory, so neither is proved.

Figures (``--record``, in runs/signoff.csv)::

    bench_chunk_cycles=3842 synth_cells=60584 die_area_um2=2.089e+05 core_area_um2=2.0612e+05 cell_area_um2=12871 wire_length_um=9.2459e+05 power_mw=416.07 period_ns=0.909 setup_slack_ns=0.003845 hold_slack_ns=0.008372 timed_endpoints=74686 exceptions=16 excepted_endpoints=102 max_delays_ns=10.909

The DRC deck runs on a sample of windows at its default seed, so the 1,716 windows that it did not draw are not judged by this run.

make signoff from a clean clone
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit b38cf2f, with an empty build folder, on 6 cores for each sign-off run. It rebuilt the partition and the top from synthesis to GDS, ran each level's whole sign-off and then the project's own checks and targets. That commit predates revision B, so the run covers revision A alone.

- The partition's run ended ``SIGNOFF PASS kmb_join: 27 passed``.
- The top's run was stopped by the machine's out-of-memory handling 13 minutes in, after ``bench``, ``equiv`` and ``crossings`` had passed, because a sign-off run of revision B's partition had been started beside it. It was started again alone and stopped by hand to make room for revision B's runs, so this make run holds no whole top verdict.
- ``make checks`` and ``make targets`` passed every item (scan shift 16 of 16 at each level, reset, floorplan, equivalence, flat timing, clock, layout and drop targets).
- The rebuilt DEFs and netlists of both levels are identical, apart from their header and date lines, to those that the partition's run 4 and the top's run 4 judged, so the top's run 4 (**SIGNOFF PASS**) stands for this build.
