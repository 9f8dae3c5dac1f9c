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

Third closure: the open sign-off items of run 2
-----------------------------------------------

Run 2 (commit cdfdcae) left ``drc``, ``exceptions`` and ``ir`` open, and
the project's floorplan check left spare reach open. Each was traced to a
cause before anything was changed.

* ``drc``, 16 markers of M6.AUX.3 at y = 280.67 um: the layout has the
  core grid's M5 stub in the SRAM column's gap joined to the M6 strap by
  ``VIA56_2_2_66_58``, whose M6 enclosure (86 nm) ends flush with the
  strap's edge. In the GDS the same via stood 4 nm past the edge: the
  partition's GDS, merged last over its own cell, carries a via cell of the
  same name with a 90 nm enclosure and overwrote the top's. The merge now
  gives the partition's own cells the partition's name first (commit
  1631063). The layout itself did not change for this.
* ``exceptions``, three false paths from ``core_rst_n`` that match no
  path: with the bypass kept as one cell per copy, the port ends at the
  bypass cells' test inputs in functional mode. They were removed (commit
  c0dea11); synthesis then gives 60,594 cells instead of 60,383.
* ``ir``, 1.50% (VDD) and 1.13% (VSS) at the centre of each partition:
  sign-off's analysis applies a partition's power (84.6 mW, about 121 mA)
  where its M6 supply straps cross the partition's centre line, and the
  current then runs along each strap to the nearest M7 strap. Its current
  file shows 2.75 mA in each of the 2.67 um pieces of M6 from x = 174.231
  to the VDD strap at 176.904 um. The M7 grid is now placed so that a VDD
  strap's centre stands 0.512 um west of that line (commit f15d430). The
  grid generator lays each pair's VSS strap west of its VDD strap, which
  left that pair's VSS strap 1.536 um from the line; the third whole run
  (below) read 0.51% on VDD and 1.07% on VSS. A stage on the routed
  design, ``5_9_centre_strap``, then adds a VSS strap 0.512 um east of the
  line, the mirror image of the VDD strap, with the old strap's 141 V6 vias
  moved across to it and a supply pin of its own; no signal wire used M7
  within 0.2 um of it. A trial of the other way, the pair itself centred on
  the line at the power grid stage (not kept), gave a new layout that ended
  the routed repair at -52.8 ps of setup at SS.
* spare reach, 77.7 um on the routed top of cdfdcae: the two clusters the
  scan stage puts in each strip above and below the partition stack join
  the front end's group while the column regions stand, and settle at its
  edge (x = 74.6 um and 274.0 um), so the clock tree's buffers in the
  strips' middle are far from any spare. Fixing that in the region
  settling changes the placement; a trial of it (not kept) routed with
  +1.3 ps of setup at SS but only +3.3 ps of hold at FF. Instead a stage on
  the routed design, ``5_7_spares`` (commit 9e6987b), adds one cluster at
  a third and two thirds of the partitions' width in each strip, with
  every other cell locked and the flops' clock pins tied low. The farthest
  cell is then 40.8 um from a cluster.

The new netlist and grid gave a new layout. After the three routed ECO
passes, egress_tready into the output registers was 1.9 ps short of setup
at SS. The trim stage, which judged only the buffers of the port's buffer
tree by the worst hold slack through each, took none out: those buffers
are shared with the endpoints nearest their hold limit, and the hold
buffers behind the logic, at the registers' data pins, were not looked at.
It now takes every hold buffer in the port's fanout, deepest first, and
charges each endpoint behind a buffer the delays of all buffers taken out
before it (commit dae3409): 56 of 106 went.

A sign-off run of the timing checks alone on that layout (``--only timing``,
folder ``top_t4``, not kept) read setup +3.8 ps at SS and hold +8.4 ps at FF,
passed ``exceptions`` but for the pending row, and failed the port skew of
one register: ``u_front.u_ingest.chunk_start`` 51.7 ps after the mean at SS
(562.1 ps), against 45.45. The flow read the same register 42.7 ps from its
mean of 548.0 ps. Sign-off reads the kit's clock gate with the condition of
its clock arc taken out, so its gated branches, and with them the mean,
come out differently. The stage ``5_8_port_clocks`` (commit 9e6987b) moves
each port register farther than 35 ps from the flow's mean onto the
ungated leaf within 40 um whose arrival is nearest the mean and routes the
two nets again; it moved ``chunk_start`` from ``clknet_leaf_125_core_clk``
to ``clknet_leaf_130_core_clk`` (12.2 ps from the mean).

.. list-table::
   :header-rows: 1

   * - Stage (commit de8c200)
     - Setup SS
     - Hold SS
     - Hold FF
     - Router markers
   * - after the last ECO pass (5_5_eco_slow)
     - -1.9
     - +23.3
     - +8.5
     - 0
   * - after the trim (5_6_trim)
     - +2.8
     - +22.1
     - +6.0
     - 0
   * - after the strip spares (5_7_spares)
     - +2.8
     - +22.1
     - +6.0
     - 0
   * - after the port clocks (5_8_port_clocks), final report
     - +2.8
     - +22.1
     - +6.0
     - 0

The farthest port register from the mean is then 31.4 ps at SS
(``u_egress.u_output.g_group[6].g_plain.group_skid_valid``) in the flow.
The flow was run a second time from the scan stage on, with the same
scripts, and gave the same figures at every stage.
