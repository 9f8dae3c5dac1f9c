Top closure on the kept reset bypass cells
==========================================

The top was laid out again from synthesis after the reset synchronizer's
test-mode bypass became one kit AND-OR cell for each copy of its last flop
(commit ebfb78e), on the partition's views of commit b5601fb. Every run
used 8 threads. Slack is at SS with 5% OCV and 27 ps of setup
uncertainty; hold is at the corner named. Skew and the port register
offset are the flow's own figures at SS on extracted wires (the register
farthest from the mean clock arrival among those that the functional
ports reach).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS
     - After the tree
     - Global route
     - Routed setup / hold SS / hold FF
     - Routed skew, port register offset
     - Router markers
   * - 1
     - none (bypass cells held in the front-end column with the rest of the synchronizer)
     - -392.6
     - -427.7
     - stopped
     - \-
     - \-
     - \-
   * - D
     - each copy's bypass cell in its copy's region; one more buffer on the egress output registers' clock leaves
     - 0 (``egress_tready`` +66.1)
     - -35.5
     - -54.3
     - -33.5 / +22.9 / +7.9
     - 111.7 ps, 55.5 ps
     - 4
   * - A
     - bypass cells in their regions only
     - 0 (+52.2)
     - -45.3
     - -22.7
     - +2.3 / +20.9 / +8.5
     - 105.1 ps, 35.2 ps
     - 4
   * - E, F
     - as A, with 0.96 um between the SRAMs of a column (E also with the tree's useful skew set to 0; both came out the same)
     - 0 (+64.0)
     - -46.7
     - -63.3
     - -14.3 / +20.6 / +8.3
     - 145.1 ps, 72.9 ps
     - 0
   * - G
     - as E, tree skew bound 60 ps in place of 80
     - 0 (+64.0)
     - -73.5
     - -85.3
     - stopped
     - \-
     - \-
   * - H
     - as E, tree skew bound 45 ps
     - 0 (+64.0)
     - -27.3
     - -17.6
     - +2.1 / +23.2 / +7.5
     - 80.4 ps, 34.8 ps
     - 0

Findings
--------

* Run 1: the bypass cells' names put them under the synchronizer in the
  front-end column, 250 um west of the egress. The egress copy's cell drew
  the output registers' enable gates west with it, so that
  ``egress_tready`` crossed the die twice (two 36 fF wires of about 140 ps
  each). The floorplan script now puts each copy's cell into the region of
  its copy's flop (``flow/kmb_top/floorplan.tcl``).
* Run D: one more buffer on the leaves of the egress output registers
  moved the sign-off reference pin, which sits near the mean arrival, onto
  a delayed register, and left other output registers on mixed leaves
  undelayed; setup got worse. The buffer was dropped.
* Run A met setup in the flow (+2.3 ps); sign-off's ``--only clocks,slack``
  gave -2.4 ps at SS on 5 of 36,981 endpoints (``egress_tready`` into the
  output registers) before the run was stopped for run H. Its 4 router
  markers are M4 spacing at the lowest read pin of each SRAM that abuts
  the one below it in a column.
* Runs E and F part the SRAMs by 20 M4 pitches. The markers went, but the
  tree came out differently: the front-end registers near the clock port
  were clocked about 65 ps later than the egress block, and the egress
  output registers ended 73 ps ahead of the mean arrival. The tree
  builder's useful-skew setting made no difference (E and F agree to the
  tenth of a picosecond at every stage).
* Run H bounds the tree's skew at 45 ps, the clock check's window for port
  registers. It met setup and hold in the flow with no router marker, and
  was taken into the flow's defaults (``TOP_CTS_MAX_SKEW``,
  ``TOP_SRAM_GAP``). A bound of 60 ps (run G) was worse after the tree
  than either, and was stopped at global route.

Sign-off's reading of run H, and the last repairs
-------------------------------------------------

Sign-off's ``--only`` run on run H's layout (commit 917c1be) passed
``structure``, ``electrical``, ``routing`` and ``clocks``, and
``crossings`` once its open-item row had gone: the kept bypass cells
removed the path from ``core_rst_n`` to the clock-gate enables. ``slack``
read -1.2 ps at SS on one endpoint, ``egress_tready`` into
``u_egress.u_output.g_group[0].main_q[2]``, where the flow read +2.1 ps.
Hold at FF read +8.3 ps.

That path carried four hold buffers from the fast corner's repair. The
output registers are clocked after the mean arrival at FF (the reference
pin of the port budgets) and before it at SS, so the port needs delay at
one corner and speed at the other. Two changes followed (commit cdfdcae):

* the routed ECO keeps 10 ps of setup in hand instead of 5; alone, this
  left the last pass at +2.1 ps in its own report and +4.5 ps in the
  final report;
* a new stage, ``5_6_trim``, measures at FF the hold slack through each
  hold buffer on the port's tree and its delay on that path, and takes
  out those whose delay every path through them can spare above the ECO's
  6 ps hold margin. Of the four, it took out one, on the trunk (hold
  slack 15.1 ps through it, delay 9.0 ps).

.. list-table::
   :header-rows: 1

   * - Stage (commit cdfdcae)
     - Setup SS
     - Hold SS
     - Hold FF
     - Router markers
   * - after the ECO (5_5_eco_slow)
     - +4.5
     - +23.6
     - +7.4
     - 0
   * - after taking out the buffer (5_6_trim), final report
     - +10.8
     - +23.6
     - +7.3
     - 0

A first version of the stage took out all four on an estimate that did not
see the change (the timer kept the extracted delays of the old nets); the
final report then read -6.8 ps of hold at FF, and the stage was rewritten
to decide from the slack and delays measured before any change.
