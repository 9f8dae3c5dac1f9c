Plain hand-off constraints
==========================

``make handoff`` used to copy the levels' own constraints into the hand-off. Those files source sign-off's helper for ``at_mean_arrival``, and the top's functional file holds ``scan_en`` at 0 only where ``SIGNOFF_MODE`` is set, so an integrator's timer could read neither, and the functional mode read differently in layout and in sign-off. The hand-off now holds plain constraints for each level, mode and revision, written by the timer with the mode resolved as sign-off resolves it (doc/integration.rst, section Timing constraints).

Every figure below comes from one run of the hand-off rules at commit 97c4fcf on the routed databases, netlists and views in ``build/kmb_top``, ``build/kmb_join`` and their revision B folders, with four threads, about one minute for all eight files. The run went through ``make handoff`` with ``HANDOFF_DIR=build/handoff_sdc/collected`` and ``-o`` on the flow files that make takes as out of date by their dates (the top's GDS, revision B's metal change and its outputs, the GDS comparison), so that no flow stage ran. Its log is ``build/handoff_sdc/make_final.log``.

Writing
-------

The writer reads the routed database with the slow and fast cells and the hand-off parasitics of both corners, sets ``SIGNOFF_MODE`` to the mode, reads the level's own constraints and writes them with ``write_sdc``. Two things in the timer's own output had to be changed:

- Every ``set_driving_cell`` named the slow corner's library (``-library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``), which a fast-corner session cannot bind. The plain file drops the library, as the level's own file has none.
- The SRAM derates were written once for each corner's copy of the SRAM library, and the plain file keeps one of each.

The timer writes no comments. While the constraints are read, each exception and case analysis is recorded with the comment block above it in the source, and the plain file puts that comment, with the source's name and line, above the command.

Each constraint that the timer runs is also recorded one line an object, and the plain file is loaded in a bare Tcl interpreter and listed the same way. All eight files hold every constraint of their source and nothing else:

.. list-table::
   :header-rows: 1

   * - File
     - Constraints
     - Port delays
     - Exceptions
     - Case analysis
   * - ``kmb_top_func.sdc``
     - 1,704
     - 1,119 (one plain, on ``core_rst_n``)
     - 8
     - 2
   * - ``kmb_top_shift.sdc``
     - 1,699
     - 1,118
     - 4
     - 2
   * - ``kmb_join_func.sdc``
     - 2,121
     - 1,408
     - 0
     - 0
   * - ``kmb_join_shift.sdc``
     - 2,119
     - 1,404
     - 0
     - 2

Revision B's files hold the same counts. The case values are those of sign-off's own effective constraints (``build/signoff/*/timing/*/SS/effective.sdc``, read): ``scan_en`` and ``test_mode`` at 0 in the top's ``func``, at 1 in every ``shift``, and neither held in the partition's ``func``.

Reading back
------------

Each plain file was read in a fresh session on the hand-off netlist and parasitics, one corner at a time, the top with the partition's Liberty views from ``build/kmb_top/partition``, and compared with the flow's routed reports (``final_<mode>_<corner>_setup.rpt`` and ``_hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Level, revision
     - Setup at SS, flow / plain
     - Hold at FF, flow / plain
     - Setup at FF, flow / plain
     - Hold at SS, flow / plain
   * - ``kmb_top`` ``func``, A and B
     - 2.6 / 2.27
     - 6.0 / 5.85
     - 122.7 / 123.51
     - 21.9 / 22.54
   * - ``kmb_top`` ``shift``, A and B
     - 1,067.9 / 1,068.14
     - 8.5 / 8.51
     - 1,491.9 / 1,492.65
     - 23.3 / 23.29
   * - ``kmb_join`` ``func``, A
     - 10.8 / 11.80
     - 6.7 / 6.75
     - 297.1 / 297.87
     - 32.1 / 32.06
   * - ``kmb_join`` ``func``, B
     - 7.2 / 11.80
     - 6.7 / 6.75
     - 296.4 / 297.87
     - 28.5 / 32.06

The partition's ``shift`` mode moves with its ``func`` mode (setup 9,101.8 / 9,102.80 in A and 9,098.2 / 9,102.80 in B).

The differences come from the register that the port budgets count from. Each of the flow's reports takes the register nearest the mean clock arrival, midway between early and late, at its own corner, and the plain file takes the one nearest at both corners. To confirm this, the writer was run once with the slow corner alone (``HANDOFF_CORNERS=slow``, build/handoff_sdc/try). Its files read back at SS gave exactly the flow's figures: 2.62 and 21.91 ps at the top, and 7.24 and 28.51 ps for revision B's partition. The top's hold at FF then fell to 4.76 ps against the flow's 6.0, so no single register matches both corners.

The same effect explains the partition's loss of 3.6 ps between revisions A and B in the flow's reports. Both reports show the same path, from ``part_index[1]`` to ``u_ctrl.delta[1]``, with the same cell and wire delays. Revision A's report counts the input delay from ``u_window.stream_max[2][17]`` (clock at 329.1 ps), revision B's from ``u_compact.g_slot[105].couple[12]`` (332.7 ps). The record of revision B (runs/revb.rst) puts that loss down to the extraction of the rerouted enable net, which these reports do not bear out. The plain files of both revisions name the same register and give the same 11.80 ps.

The comparison therefore allows 5 ps (``HANDOFF_SDC_TOLERANCE_PS``). The largest difference seen is 4.60 ps.

Bad inputs
----------

The top's functional file with the ``-max`` input delay of ``egress_tready`` removed (build/handoff_sdc/trial_port_delay) failed both checks::

    handoff sdc: lost: set_input_delay -max -clock=core_clk -reference_pin=u_front.u_run_sort.g_layer[2].g_stage.stage_q[11][0]$_DFF_P_/CLK 591.0000 object=egress_tready
    handoff sdc: FAIL: 1 constraints of the source are not in build/handoff_sdc/trial_port_delay/kmb_top_func_plain.sdc and 0 are new

    func setup slow   2.6      13.00       +10.40         FAIL
    handoff compare: FAIL: kmb_top, 7 of 8 within 5.0 ps

``make test-handoff`` (``tests/handoff/run_tests.sh``, cases in ``tests/cases/handoff``) runs 19 small cases in about one second. The writer's last step fails on a lost port delay, a lost derate, a changed period, an added exception, an exception without a reason, a ``source``, a branch on the environment, a variable, a read of the environment, an unfinished command and a missing file. The comparison fails on a missing or unparsable report, a difference beyond the tolerance, a missing read-back and a missing or non-numeric figure. All 19 pass.

One file a corner
-----------------

On main's layouts (top of commit b1f7610, revision B's top of commit fd8f8bd, partition of commit 5b64020's RTL) the single reference register no longer fitted the top: the clock buffers ahead of the port registers (stage 5_2_port_skew) moved the mean clock arrivals of the slow and fast corners apart, and the top's functional file read setup at SS back as +10.35 ps against the flow's +3.2 ps (revision B +8.89 ps), beyond the 5 ps. A register chosen at SS alone read hold at FF 10.07 ps from the flow's figure instead, as the trial above had foreseen.

The writer now loads one corner alone and writes one file for each level, mode, corner and revision (``flow/handoff.mk``, ``HANDOFF_SDC_CORNERS`` = slow, typical and fast; 24 files). Each file's port budgets then count from the register that the flow's report of that corner takes. ``make THREADS=4 handoff-sdc`` was run on those layouts with the sign-off of revision B's top running beside it (about 4 minutes for all 24 files, 5 to 7 s to write each and 3 to 5 s to read each back). Every file holds all the constraints of its source and nothing else (top ``func`` 1,704, ``shift`` 1,702; partition as before). The comparisons, flow / plain in ps:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup at SS
     - Hold at FF
     - Setup at FF
     - Hold at SS
   * - ``kmb_top`` ``func``, A and B
     - 3.2 / 3.16
     - 2.7 / 2.70
     - 121.0 / 120.98
     - 7.3 / 7.32
   * - ``kmb_top`` ``shift``, A and B
     - 1,254.6 / 1,254.60
     - 4.0 / 3.99
     - 1,558.5 / 1,558.50
     - 11.7 / 11.69
   * - ``kmb_join`` ``func``, A (B)
     - 7.9 / 7.89 (7.90)
     - 6.0 / 6.04
     - 270.7 / 270.72 (270.73)
     - 28.8 / 28.85
   * - ``kmb_join`` ``shift``, A (B)
     - 9,098.9 / 9,098.89 (9,098.90)
     - 6.0 / 6.04
     - 9,361.7 / 9,361.72 (9,361.73)
     - 28.8 / 28.85

The largest difference is 0.05 ps, and all four comparisons pass; the open items ``handoff_sdc_kmb_top_A`` and ``handoff_sdc_kmb_top_B`` are closed. The registers differ by corner: at the top's ``func``, ``core_clk`` counts from ``u_front.u_run_sort.g_layer[8].g_stage.stage_q[10][32]`` at SS, ``u_front.u_bcast.g_slot[2].data_q[98]`` at TT and ``u_front.u_run_sort.g_layer[6].g_stage.stage_q[7][27]`` at FF.

The typical files are read back and not compared, as the flow writes no typical report. Read back, they gave: top ``func`` setup +83.26 ps and hold +4.46 ps, ``shift`` +1,446.99 and +6.22 ps; partition ``func`` +179.81 and +16.42 ps, ``shift`` +9,270.81 and +16.42 ps, in both revisions. Sign-off's whole runs read the partition at TT as +179.27 and +16.18 ps (runs 6s and 9s), and revision A's top as +81.19 and +8.47 ps (run 8s): the top's hold at TT reads 4.0 ps less on the plain file than in sign-off, as the top's flow figures also read less than sign-off's at SS and FF.

Not done
--------

- At commit 97c4fcf, ``make handoff`` was not run as it stands, because make took the top's GDS and revision B's metal change as out of date by their dates. The release run (``runs/release.rst``, commit a77a61c) then ran it whole on a clean clone, after both revisions' flows: it collected 64 files, and every read-back figure came out as above.
- The typical files are read back but compared with no flow report, and the comparison covers the worst setup and hold slack of each mode and corner, not every path.
- The inventory compares objects by name, not by kind, and sorts the ``-through`` lists of an exception, so it would not see a clock turned into a port of the same name or a reordered ``-through``. None of the levels' own files uses ``-through``.
- No other timer has read the plain files. Sign-off's effective constraints are written in ns and were compared only for their case values.
