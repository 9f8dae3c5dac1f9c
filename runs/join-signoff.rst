Partition sign-off: whole runs
==============================

Whole ``signoff run signoff/kmb_join.toml`` runs were made on the routed partition, one at a time, each on 6 cores of a loaded machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Failed checks
     - Time
   * - 1 (build/signoff/kmb_join.full)
     - commit 5e6d4c9 of the earlier history, clock tree at the tree builder's own slew aim
     - FAIL, 23 passed
     - structure, gatesim, coverage, clocks
     - 73 min
   * - 2 (build/signoff/kmb_join.full2, ``--record``)
     - commit 4c85ff7 of the earlier history, tree aimed at 70 ps through the clock path's transition limit
     - FAIL, 26 passed
     - clocks
     - 58 min
   * - 3 (build/signoff/kmb_join.full3, ``--record``)
     - commit b5601fb (layout as at fd5ab7f with the ECO's slew repair): a leaf-sized buffer for each SRAM clock pin
     - FAIL, 26 passed
     - clocks, only on its open-item row, under which nothing failed
     - 28 min
   * - 4 (build/signoff/kmb_join.full4, ``--record``)
     - commit b5601fb, the same layout, the open-item rows of the clock check removed
     - **PASS**, 27 passed
     - none
     - 29 min

Run 1
-----

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 15 constant outputs not listed ...: pair_data[126], pair_data[127], ...
            fail unread_input: 1 unread inputs not listed ...: test_mode
    FAIL  gatesim      0 of 22 items passed
            fail synth/test=workload: fails from seed2, seed3, ones: %Error: kmb_merge.sv:129:
            Assertion failed in kmb_tb.dut.u_front.u_merge: merge: a sorted chunk arrived while another one waits
    ERROR coverage     1 of 2 items passed
            error run: run test=workload of kmb_tb does not pass: ... chunk 0 spread: 54150 pair differences
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 60.428 ps (at most 60), u_match.mt_hit[6]$_SDFF_PP0_/CLK; 4 of 10852 pins over

Fixes: the pair format's unused bits and the unread ``test_mode`` are listed under ``[[allow]]`` with their reasons (commit 4c85ff7 of the earlier history). The RTL's own checks fired at cycle 0 in gate-level runs that start every flop at a random value; they now wait for a reset (4b45a40 of the earlier history). The bench compiled wrongly under Verilator's line coverage, where a test of a class handle against null was dropped; the bench now marks the chunk in progress with a flag (cf5213d of the earlier history, doc/verification.rst). The clock tree was aimed at 70 ps at SS.

Run 2
-----

::

    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed     lines 99.256 %, branches 99.206 %
    PASS  mutants      2 of 2 items passed     29 of 30 caught, control 16 of 20
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed     VDD 0.208 %, VSS 0.219 % (at most 1)
    PASS  drc          3 of 3 items passed
    FAIL  clocks       7 of 10 items passed
            fail port_skew/func/SS/core_clk: 0.045891 ns (at most 0.04545), u_stream.address[6]$_SDFFE_PP0P_/CLK at 0.3521, mean 0.3062
            fail slew/func/TT: 72.934 ps (at most 60), u_stream.addend[15]$_SDFFE_PP0P_/CLK; 3 of 10852 pins over
    figures: setup_slack_ns=0.014097 hold_slack_ns=0.006761 power_mw=84.73 synth_cells=53162

Worst setup at SS is ``pair_ready`` to ``u_fifo.stat_backlog[9]`` (+14.1 ps), worst hold at FF +6.8 ps. Aiming the tree at 70 ps through the clock path's transition limit made the edges slower, not sharper: the tree builder took the limit as its aim. The tree is now built with a slew limit of 50 ps at register pins (the tree builder's sink-slew bound, which aims at four fifths of it).

Runs 3 and 4
------------

Before run 3, sign-off's ``--only clocks,slack,electrical`` on the new layout failed ``electrical`` on one pin: the port buffer of ``scan_in[8]`` drove 108 um of M5 into a large inverter, 337 ps against 320 ps at SS. The ECO now mends slew, with 5% of each limit in hand, ahead of its timing repair (commit b5601fb). Run 3 then failed only because the open-item row of the clock check no longer had a miss under it. Run 4, without that row, passed. Its report, in short::

    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     4 of 4 items passed      lines 100 % (400 of 400), branches 100 % (125 of 125), one written exclusion
    PASS  routing      6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed      VDD 0.241 %, VSS 0.238 % (at most 1)
    PASS  clocks       10 of 10 items passed    port registers within 23.6 ps of the mean at SS (at most 45.45); clock pin slew 34.2 ps at TT (at most 60)
    PASS  mutants      2 of 2 items passed      29 of 30 caught, control 16 of 20
    SIGNOFF PASS kmb_join: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.01457 hold_slack_ns=0.005616 power_mw=84.647 synth_cells=53162 cell_area_um2=10459

Worst setup at SS is ``part_index[1]`` to ``u_ctrl.delta[1]`` (+14.6 ps); worst hold is at FF, ``bcast_row[48]`` into ``u_list.row_data[48]`` (+5.6 ps). The layout's picture is ``kmb_join_final.png``.

During run 4 the flow was made again from the floorplan by a second make call (a change to the shared clock procedures, which the partition does not use), and the GDS was written again, with the same content as far as the flow is deterministic, about three minutes into the run. The run's ``lvs`` and ``drc`` items passed on what they read.
