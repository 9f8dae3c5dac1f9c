Layout of the mended design
===========================

The RTL changed after Release 1.0 (commit 5b64020): the halt synchronizer
lost its reset, an empty chunk's ``join_done`` waits for compaction's
hold, and chunk completions cross as a Gray-coded count (doc/design_review.rst,
rows D1 to D4). The top's shift mode now times ``scan_en``. Both levels
were laid out again from synthesis, on 8 threads. Slack is at SS with 5%
OCV, hold at the corner named, from the flow's routed reports.

Runs 1 to 5 were made on commits fa8044f and c38e547 of a history that
was not kept, and their build folders are gone. Their RTL and constraints
are those of commit 5b64020, and their flow that of commit 87a88ad.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Result
   * - 1
     - partition, fa8044f
     - Routed, 0 router markers, setup +4.3 ps, hold +6.6 ps (FF). Sign-off (whole run, 12 checks of bench at the 11 runs of then): 28 passed, ``goals`` failed, die 26,410 um2 against 26,321
   * - 2
     - top, fa8044f, on run 1's views
     - Placed check failed: spares 3.19% of the cell area against 3%
   * - 3
     - top, as 2 with spares sized on the placed area
     - Routed, 0 markers. Functional setup -31.2 ps (``egress_tready`` into the output registers), hold +24.7 ps SS, +9.2 ps FF. Shift hold -22.6 ps FF (``core_rst_n`` to the reset synchronizer's clearing flops). 16 slew misses at SS, up to 338.6 ps against 320, on the partitions' ``scan_out[10]`` and ``[11]``
   * - 4
     - partition, c38e547
     - Routed, 0 markers, setup +7.9 ps, hold +6.0 ps (FF), die 195.75 x 134.46 um, starting utilization 58.2%
   * - 4s
     - partition whole sign-off run on run 4's layout, 6 jobs
     - 25 checks passed and none failed when the session ended, among them bench (the twelve runs, 15 of 15 items), gatesim (24 of 24), equiv, rtl, crossings, slack, coverage and ir. drc, mutants, goals and record had not finished, so there is no verdict
   * - 5
     - top, c38e547, on run 4's views
     - Global route -54.0 ps. Routed, then ``ready_buffer`` moved ``egress_tready``'s port buffer from 46.6 um to 4.0 um from the pin. ECO at SS -45.5 to -17.4 ps, at FF hold +4.6 to +8.3 ps, at SS again -36.7 to -15.7 ps. The port-clock stage stopped the run: no ungated leaf within 40 um of ``u_egress.chunk_done`` comes within 35 ps of the mean arrival
   * - 6
     - partition, 80e9d64 (the same inputs as run 4)
     - As run 4: routed, 0 markers, setup +7.9 ps, hold +6.0 ps (FF), 53,750 synthesized cells
   * - 6s
     - partition whole sign-off run on run 6's layout, 6 jobs
     - **SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable): setup +12.2 ps, hold +5.5 ps, ``bench_chunk_cycles`` 3,842, 84.76 mW, in 55 min
   * - 7
     - top, a7d641e, on run 6's views
     - As run 5, to the same port-clock stop. Read on the routed database: the egress column's clock leaves arrive 25 to 44 ps before the mean at SS, and the hold repair of the earlier stages, made while they were early, left up to 146 ps of hold buffers on egress outputs (``egress_tdata[154]`` -10.8 ps of setup after the ECOs); ``egress_tready`` into the output registers -16.5 ps
   * - 8a
     - top, with ``5_2_port_skew``
     - A sized buffer ahead of the port registers of 20 leaves (BUFx4 to BUFx10) took them from 25 to 44 ps early to within 15 ps of the mean. The first ECO at SS then reached +9.8 ps. The shift-mode hold repair, last, padded ``egress_tready``'s port net: -109.8 ps of functional setup in the routed report
   * - 8b
     - top, the shift repair keeping out the functional inputs' fanout, and a last repair with both corners in one session
     - That repair ended at +8.7 ps of setup, which the routed report, one corner a session, read as -12.6 ps (egress outputs behind old hold buffers). Not kept
   * - 8c
     - top, the trim taking out the egress outputs' hold buffers (970 of 1,194 at the egress ports), a last setup repair at SS keeping every buffer
     - Setup +3.3 ps at SS; hold -0.7 ps at FF (``egress_tready`` into one output register, and -0.2 ps into ``chunk_done``), shift hold -0.2 ps. The 29 endpoints under 3 ps of hold had 20 to 62 ps of setup at SS
   * - 8d
     - top, with ``5_12_hold_pins`` (commit 2e2f187)
     - Slower threshold voltage for 24 drivers and a BUFx2 at 4 data pins: setup +3.3 ps, hold +2.6 ps (FF), shift hold +3.9 ps, 0 markers. Sign-off ``--only timing``: slack and corners passed; ``electrical`` failed on 4 pins at 0.41 ns of slew at SS against 0.32 ns, behind ``test_mode``'s INVx1, which case analysis hid from the flow's count
   * - 8e
     - top, with ``5_13_slew`` (commit b1f7610)
     - Slew repaired with no case analysis (4 misses to 0). Routed: setup +3.2 ps at SS, hold +2.7 ps at FF, shift hold +4.0 ps at FF, 0 router markers, no slew, load or fanout miss
   * - 8s
     - top whole sign-off run on run 8e's layout, commit b1f7610, 6 jobs, ``--record``
     - **SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, faults and record not applicable; record written): setup +8.0 ps at SS, hold +6.1 ps at FF, 417.7 mW, drop 0.51%, clock pin slew 56.5 ps at TT, no DRC marker in the 429 windows drawn, coverage 100% / 100%, mutants 100% (control 90%), in 2 h 30 min (the DRC windows ran from 19:26 to 21:18 beside other work)
   * - 9
     - partition revision B, on run 6
     - The metal change made again: setup +7.9 ps, hold +6.0 ps (FF), 0 markers
   * - 9s
     - partition revision B whole sign-off run on run 9's layout, 8 jobs
     - **SIGNOFF PASS**, 30 checks passed (antenna, rebuilt, levels and faults not applicable): setup +12.2 ps, hold +5.5 ps, 84.38 mW, in 48 min
   * - 10
     - top revision B, on run 8e and run 9's views
     - The metal change made again with the same 21 spare cells (7 flops, 14 gates) in two clusters, 42 nets routed again: setup +3.2 ps, hold +1.3 ps (FF, both modes), 0 markers. Sign-off ``--only frozen,electrical,slack,corners,clocks``: frozen, electrical and corners passed; slack failed on one endpoint, hold -0.13 ps at FF in both modes from ``spare_8_20/QN`` to ``spare_8_1/SI``, the scan link from the second acknowledge stage (leaf 115) into the request flop (leaf 103)
   * - 10b
     - top revision B, commit fd8f8bd (the scan-link buffer), on run 8e
     - A spare BUFx2 in that scan link: 22 spare cells (7 flops, 15 gates), 43 nets routed again, setup +3.2 ps, hold +2.7 ps (FF, both modes), 0 markers; ``make check-scan-revb`` and ``make check-revb-limits`` pass. Sign-off ``--only frozen,electrical,slack,corners,clocks``: frozen, electrical, slack (42 of 42) and corners passed

Findings
--------

* Synthesis of the mended RTL gave 53,750 partition cells (53,162 before)
  and 65,006 top cells (60,584 before), far more than the RTL change
  explains: the merge grew by 1,500 cells and the sorter by 450 with no
  change of their RTL. The partition floorplan sized the core from the
  cell area at 58%, so the die grew past the outline fixed at RTL freeze.
  The floorplan now takes the frozen outline, and the starting utilization
  is 58.2%, over the 58% of the specification by 0.2 points. The project's
  floorplan check, which holds it to 57 to 58%, fails on it (58.25%),
  and the item is listed in ``signoff/pending``. The top's synthesis of
  run 7 (commit a7d641e) gave 62,643 standard cells
  (``build/kmb_top/synth_cells.txt``); the 65,006 of runs 3 and 5 came
  from a build folder that is gone, and how it was counted was not
  checked again.
* The larger top rounded the spare copies up to four a cluster. The spares
  now aim at 2.5% of the placed area.
* The partition's chain 10 and 11 ends drove their scan outputs over long
  wires. The timing view gives that wire as pin capacitance, so the top
  read 338.6 ps of slew. The partition's ECO now buffers each scan output
  at its pin.
* ``egress_tready``'s port buffer stood 50 um north of the pin, with its
  two loads 43 um south of it. A stage after routing now moves it beside
  the pin.
* After the buffer's move the ECOs still end near -16 ps at SS, so the
  port buffer's place was only part of the loss. The egress output
  registers' clock and the enable tree's depth are the next to read.
* The shift mode had no hold repair. ``core_rst_n`` reaches the clearing
  flops of ``kmb_reset_sync`` on a late leaf; a stage after the last ECO
  now repairs hold in that mode at FF.

* After routing, the tree's leaves in the egress column came 25 to 44 ps
  ahead of the mean arrival at SS, which the tree builder had balanced on
  estimated wires. Early port registers cost ``egress_tready``'s setup and
  the outputs' hold at FF, and the hold repair then cost the outputs'
  setup. A buffer ahead of the port registers of each early leaf, sized
  for the mean, cured both (stage ``5_2_port_skew``).
* Hold repair in one corner and mode cannot see setup in the other. The
  shift-mode repair now leaves the functional inputs, whose hold
  constraint is the same in both modes, to the functional repairs, and
  the last hold misses at FF are mended at the data pin only where setup
  at SS has room (stage ``5_12_hold_pins``).
* A repair with both corners in one session read setup 21 ps better than
  the routed report, one corner a session as sign-off times it; the
  repairs stay one corner a session.
* Case analysis hides the nets behind ``test_mode`` from the flow's slew
  count, while sign-off's electrical check counts them (stage
  ``5_13_slew``).
   * - 10s
     - top revision B whole sign-off run on run 10b's layout (commit fd8f8bd), main at commit 8927072, 6 jobs, ``--record``
     - **SIGNOFF PASS**, 30 checks passed (antenna, rebuilt, faults and record not applicable; record written): setup +8.0 ps at SS, hold +6.1 ps at FF, 416.2 mW, drop 0.51%, clock pin slew 56.5 ps at TT, no cell added, removed, moved or resized and 43 nets routed again (``frozen``), no DRC marker in the 429 windows drawn, in 2 h 29 min

Sign-off excerpts
-----------------

Run 6s, ``make signoff-kmb_join SIGNOFF_JOBS=6`` on commit 80e9d64's
layout, last lines::

    PASS  mutants      2 of 2 items passed, 3273 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_chunk_cycles=3842 synth_cells=53750 die_area_um2=26321 core_area_um2=25194 cell_area_um2=10326 wire_length_um=6.5579e+05 power_mw=84.76 period_ns=0.909 setup_slack_ns=0.012192 hold_slack_ns=0.005487 timed_endpoints=57362 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS kmb_join: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 9s, ``make signoff-kmb_join_revb SIGNOFF_JOBS=8``, last lines::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_chunk_cycles=3842 synth_cells=52960 die_area_um2=26321 core_area_um2=25194 cell_area_um2=10326 wire_length_um=6.558e+05 power_mw=84.378 period_ns=0.909 setup_slack_ns=0.012195 hold_slack_ns=0.005487 timed_endpoints=57362 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS kmb_join_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 8d, ``signoff run signoff/kmb_top.toml --only timing`` on the layout
before ``5_13_slew``::

    FAIL  electrical   11 of 13 items passed, 518 s
            fail slew/func/SS: 4 pins over; worst load_slew42681/A 0.4137 ns (at most 0.32), load_slew42679/A 0.4096 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 523 s
    PASS  corners      11 of 11 items passed, 523 s

Run 8s, ``make signoff-kmb_top SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on
commit b1f7610's layout, some lines and the last::

    PASS  electrical   13 of 13 items passed, 1732 s
    PASS  slack        42 of 42 items passed, 1741 s
    PASS  corners      11 of 11 items passed, 1742 s
    PASS  clocks       16 of 16 items passed, 4548 s
    PASS  mutants      2 of 2 items passed, 7096 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_chunk_cycles=3842 synth_cells=62643 die_area_um2=2.089e+05 core_area_um2=2.0612e+05 cell_area_um2=13434 wire_length_um=9.4077e+05 power_mw=417.7 period_ns=0.909 setup_slack_ns=0.008038 hold_slack_ns=0.006148 timed_endpoints=92431 exceptions=15 excepted_endpoints=34956 max_delays_ns=10.909
    SIGNOFF PASS kmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run 10s, ``make signoff-kmb_top_revb SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
on main at commit 8927072 with run 10b's layout, some lines and the last::

    PASS  frozen       7 of 7 items passed, 670 s
    PASS  electrical   13 of 13 items passed, 1234 s
    PASS  slack        42 of 42 items passed, 1249 s
    PASS  corners      11 of 11 items passed, 1253 s
    PASS  clocks       16 of 16 items passed, 4010 s
    PASS  drc          3 of 3 items passed, 8931 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_chunk_cycles=3842 synth_cells=62571 die_area_um2=2.089e+05 core_area_um2=2.0612e+05 cell_area_um2=13434 wire_length_um=9.4154e+05 power_mw=416.17 period_ns=0.909 setup_slack_ns=0.008038 hold_slack_ns=0.006087 timed_endpoints=92466 exceptions=15 excepted_endpoints=34978 max_delays_ns=10.909
    SIGNOFF PASS kmb_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Not done
--------

The plain hand-off constraints of the top: ``make handoff`` (64 files)
read functional setup at SS back as +10.35 ps against the flow's +3.2 ps,
7.15 ps beyond the 5 ps bound (revision B's top +8.89 ps), with one
reference register for both corners; a trial with the register nearest
the mean at SS alone (``HANDOFF_CORNERS=slow``) agreed at SS but read
hold at FF as -7.37 ps against +2.7 ps. Both were listed in
``signoff/pending``; the plain files are now written one a corner, and
read back within 0.05 ps of the routed reports (``runs/handoff.rst``,
section One file a corner).

The DRC deck ran on 429 of the top's 2,145 windows in runs 8s and 10s,
its default draw; the other windows were not judged.
