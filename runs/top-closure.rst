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
