Top size: where the cells came from
===================================

The top synthesizes to 60,584 standard cells with the frozen RTL (commit ebfb78e, the netlist that the layout of 3915f2a took), against 48,907 cells at the first synthesis (commit 31a1421 of the earlier history) and 35,000 in the first estimate. This record breaks the count down by unit and by kind of cell, traces the growth, and lists the cells that serve no function.

You can repeat every figure here, except the two probes named as run by hand:

* ``make size-breakdown`` breaks down ``build/kmb_top/synth.v`` and ``build/kmb_top/final.v`` as they stand (``build/size/main``, about 12 s).
* ``make size-growth`` synthesizes the RTL of each commit that changed ``rtl/`` and three probes with the top's own synthesis script, constraints and partition view, on 4 threads (20 to 30 s each), and compares them (``build/size/growth.txt``, ``build/size/probes.txt``).
* ``make test-size`` runs the breakdown on the netlists in ``tests/cases/size`` (about 1 s).

How cells are counted
---------------------

Flops, clock gates, SRAMs and the kept bypass cells keep their RTL names in the synthesized netlist, so their unit is exact. Every other cell has a name of synthesis. An inverter driven by a flop is counted with that flop. Any other cell is counted with the unit whose flops, clock gates or SRAMs it feeds, and when it feeds several, with the units that feed it. A cell that still touches several units of the front end is counted as ``u_front`` (this includes bank A's write multiplexer), and one that touches units on both sides of the front end as "shared by units". Buffers on a port, and ties that drive only ports, are counted apart. In the routed netlist the cells that layout adds are counted by the names it gives them (``spare_*``, ``clkbuf_*``, ``hold*``, ``input*`` and ``output*``, and ``load_slew*``, ``rebuffer*``, ``max_length*``, ``wire*`` and ``split*`` for repair). The breakdown fails on any statement it can't parse, on a cell or pin without an abstract, on a net with two drivers and on a netlist without cells.

Breakdown at the frozen RTL
---------------------------

``build/kmb_top/synth.v`` (identical to a new synthesis of ebfb78e's RTL, ``build/size/ebfb78e``, whose reports have the same checksums):

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Flops
     - Clock gates
     - Inverters
     - Buffers
     - Ties
     - Logic
     - Total
   * - ``u_front.u_ingest``
     - ``kmb_ingest``
     - 313
     - 4
     - 78
     - 5
     - 0
     - 583
     - 983
   * - ``u_front.u_run_sort``
     - ``kmb_run_sort``
     - 5,840
     - 14
     - 5,400
     - 6
     - 0
     - 7,997
     - 19,257
   * - ``u_front.u_bank_a``, ``u_bank_b``
     - ``kmb_run_bank``
     - 4
     - 0
     - 143
     - 0
     - 0
     - 337
     - 484
   * - ``u_front.u_merge``
     - ``kmb_merge``
     - 6,345
     - 42
     - 6,004
     - 43
     - 0
     - 14,270
     - 26,704
   * - ``u_front.u_bcast``
     - ``kmb_bcast``
     - 2,016
     - 7
     - 2,009
     - 0
     - 0
     - 480
     - 4,512
   * - ``u_front``
     - ``kmb_front``
     - 0
     - 0
     - 1
     - 1
     - 1
     - 0
     - 3
   * - ``u_egress``
     - ``kmb_egress``
     - 2,672
     - 0
     - 2,430
     - 3
     - 0
     - 3,265
     - 8,370
   * - ``u_regs``
     - ``kmb_regs``
     - 27
     - 1
     - 31
     - 0
     - 0
     - 71
     - 130
   * - ``u_status``
     - ``kmb_status``
     - 11
     - 0
     - 18
     - 0
     - 0
     - 37
     - 66
   * - ``u_reset_sync``
     - ``kmb_reset_sync``
     - 9
     - 0
     - 10
     - 0
     - 1
     - 6
     - 26
   * - ``u_sync_*`` (four)
     - ``kmb_sync``
     - 10
     - 0
     - 1
     - 0
     - 0
     - 10
     - 21
   * - Shared by units
     -
     - 0
     - 0
     - 3
     - 3
     - 0
     - 3
     - 9
   * - Port buffers and ties
     -
     - 0
     - 0
     - 0
     - 8
     - 11
     - 0
     - 19
   * - **Standard cells**
     -
     - **17,247**
     - **68**
     - **16,128**
     - **69**
     - **13**
     - **27,059**
     - **60,584**

The front end holds 51,943 cells, the merge and the sorter 46,000 of them. Flops make up 28% of the top, and 15,302 of the 16,128 inverters sit directly on a flop's output, because the kit's scan-ready flop has only an inverted output and synthesis keeps every register in its own polarity. The standard-cell area is 9,047.01 um2, as synthesis reports it.

The routed netlist (``build/kmb_top/final.v``) holds 88,805 standard cells in 12,871.09 um2, the area that sign-off's run 4 reports. The units keep their size within about 2% (the sorter 19,679, the merge 26,731, egress 8,413), and layout adds:

.. list-table::
   :header-rows: 1

   * - Added in layout
     - Cells
     - Area (um2)
   * - Repair buffers
     - 15,348
     - 1,247.17
   * - Hold buffers
     - 8,183
     - 650.37
   * - Spare cells (258 flops among them)
     - 2,842
     - 312.39
   * - Clock-tree buffers
     - 845
     - 202.87
   * - Port buffers and ties
     - 406
     - 29.99

Growth by commit
----------------

Two commits of this repository changed ``rtl/``, and one more changed the constraints that synthesis reads:

.. list-table::
   :header-rows: 1

   * - RTL
     - Constraints
     - Standard cells
     - Flops
     - Change
   * - 0c7629d
     - 0c7629d's or today's (same count)
     - 61,011
     - 17,247
     - \-
   * - ebfb78e (bypass kept as one AND-OR cell a copy)
     - before c0dea11 (four false paths from ``core_rst_n``)
     - 60,383
     - 17,247
     - -628, of it -589 in the merge
   * - ebfb78e
     - c0dea11 and today (one false path)
     - 60,584
     - 17,247
     - +201

Neither change adds or removes a flop. With the bypass multiplexer inferred, synthesis built the consensus term of each reset copy into the logic behind it, mostly in the merge. The constraint change moves about 200 cells, and runs/top-signoff.rst notes that removing all four false paths gave 63,808. The runs with the earlier constraints were made by hand, as ``make build/size/probe-sdc-ebfb78e/synth.v TOP_SDC=...`` with the constraints of ``c0dea11^`` and of ``0c7629d``.

Growth since the first synthesis
--------------------------------

Commit 31a1421 and the commits between it and 0c7629d belong to the earlier history, which was not kept, so their RTL can't be synthesized. The growth of 11,677 cells is therefore traced from the figures of the first-count record (runs/synthesis-first-count.rst), the commits that the placement and routing records name (runs/top-placement.rst, runs/top-routing.rst), and probes that set one parameter of today's RTL back and synthesize it again. Note that 48,907 may count the ten macros as well, which does not matter here.

.. list-table::
   :header-rows: 1

   * - Item
     - 31a1421 of the earlier history (record)
     - Frozen RTL
     - Change
   * - Flops
     - 13,095
     - 17,247
     - +4,152
   * - Sorter flops
     - about 3,200
     - 5,840
     - +2,640
   * - Merge FIFO flops
     - about 4,100
     - 4,710
     - +610
   * - Broadcast stage flops
     - about 2,000
     - 2,016
     - none
   * - Front end
     - about 42,500
     - 51,943
     - +9,443
   * - Rest of the top (mostly egress)
     - about 6,400
     - 8,641
     - +2,234

The probes, each against the frozen RTL (``build/size/probes.txt``):

.. list-table::
   :header-rows: 1

   * - Probe
     - Standard cells
     - Unit it changes
     - Flops
     - Cells of that unit
   * - Sorter registered after every second layer (``STAGE_LAYERS`` = 2)
     - 58,173
     - ``kmb_run_sort``, 3,189 flops
     - -2,651
     - -3,263
   * - Leaf FIFOs of three places (``LEAF_DEPTH`` = 3)
     - 58,793
     - ``kmb_merge``, 4,080 FIFO flops
     - -630
     - -2,025
   * - The kit's smallest cells allowed (``*xp*``, ``*x1p*``)
     - 60,541
     - every unit
     - 0
     - -4,333 inverters, +4,324 logic

These account for the growth as follows:

1. The sorter. At ``STAGE_LAYERS`` = 2 the sorter has 3,189 flops, which matches the record's "about 3,200". The records name the change: the run sorter registers after every compare-exchange layer (commits 70705a0, 6d6953a, 8d16b68 of the earlier history, for the merge-tree path at -221 ps). It costs 3,263 cells in the sorter: 2,651 flops, 1,655 inverters, and 1,029 fewer logic cells, since each stage's logic is shallower.
2. The merge. Today's merge FIFOs hold 4,710 flops. With two places fewer in each leaf FIFO they hold 4,080, which matches the record's "about 4,100", so the leaf FIFOs most likely grew from three places to five when the merge tree was registered between leaf and root (the credit counter must cover the two register delays). That the leaf FIFOs were three places long is an inference from the count, not a record. The two places cost 2,025 cells in the merge. The leaf-to-root registers themselves (``leaf_data_q``, ``leaf_push_q``, ``leaf_pop_q`` and the credit counters) are 322 flops, about 650 cells with their inverters. They have no parameter, so no probe prices them.
3. The reset synchronizer copies (commits 28e0410 and b3adf11 of the earlier history, six copies) add 5 flops and 5 kept bypass cells, about 15 cells.
4. The inverters come with the flops. Of the 4,152 added flops, about nine in ten bring an inverter. Allowing the kit's smallest cells, which include inverting complex gates, removes 4,333 inverters but adds 4,324 logic cells, so another choice of cells does not remove this cost.

Items 1 to 3 explain about 6,000 of the 11,677 cells. The rest, about 3,500 in the front end and 2,200 in egress and the other units, is not attributed. It may hold changes that no record names, such as the merge nodes' copy of the remainder register (468 flops) or the egress input slices, and it also holds synthesis variation: the merge's logic moved by 589 cells between 0c7629d and ebfb78e, and by 899 in the sorter probe, with no change to the merge's RTL. Differences of a unit's logic below about 1,000 cells are therefore not taken as causes.

The register-keeping setting of the synthesis script is not the cause either. With it removed (a probe run by hand on a copy of the script in ``build/size/probe_nokeep``) synthesis gives 63,357 standard cells and 17,169 flops: it drops 78 constant flops, and the rest of the netlist comes out larger.

Cells that serve no function
----------------------------

The breakdown lists cells from which no path leads to an output, a partition or an SRAM, and flops that share their data and clock nets with another flop. Run on the synthesized netlist it finds:

.. list-table::
   :header-rows: 1

   * - Finding
     - Cells
     - Judgement
   * - Constant flops: bits 29 to 31 of each of the eight pair slots in the egress output slice, main and skid register (48), arrival-index bits in the sorter's collect registers and first stage (24), ``word_data`` bits in ingest (4), ``request_invalid_q[0]`` and ``return_invalid_q[0]`` in the merge (2)
     - 78 flops and about as many inverters
     - Defect. Synthesis proves them constant from reset and drops them when it may (probe ``probe_nokeep``); the register-keeping setting that sign-off's RTL check needs keeps them. Removing them is an RTL change, not made here.
   * - The run FIFOs store the block's 6-bit tag once for each of the four entries of a block, and ``kmb_merge`` fills all four from the same ``return_tag_q``. The netlist shows the four copies of the last slot on one data net (24 groups of four flops).
     - 360 flops (3 of 4 copies, 6 bits, 5 slots, 4 FIFOs) and about as many inverters
     - Defect: duplicated registers. Removing them is an RTL change, not made here.
   * - ``launch_entries_q`` and ``pending_entries_q``, ``launch_last_q`` and ``pending_last_q`` in the sorter, and four ``word_data`` bits in ingest that equal a lane's valid bit, share data and clock nets
     - 6 flops
     - Duplicated registers, too small to matter.
   * - ``remainder_y_q`` copies ``remainder_q`` in every merge node
     - 468 flops
     - Intended: the RTL gives its reason (the copy halves the load on each remainder flop in the loop).
   * - Valid flops for each 32-bit group in the egress slices, broadcast stage valid for each partition, six reset copies
     - 100 flops beyond the first of each group
     - Intended copies for fanout and placement.
   * - ``u_front.u_ingest.overflow_event`` and the three cells in front of it reach no output
     - 4
     - Intended: the net is kept for revision B.

In the routed netlist, 31 clock-tree buffers drive only the spare flops of the end-strip clusters, which sit on leaf nets of their own. They serve no function in revision A, and they are a matter of layout, not of the RTL.

Not run or not checked
----------------------

* The RTL of 31a1421 of the earlier history and of the commits up to 0c7629d is not in this repository, so the growth before 0c7629d rests on records and probes, and about half of it is not attributed.
* A cell without an RTL name is counted by the rule above. Logic between units goes to the unit it feeds, so bank A's write multiplexer counts with bank A, although the RTL puts it in ``kmb_front``.
* The constant and duplicated flops are found by structure in one synthesized netlist and by the probe without register keeping. No proof covers flops that are equal but fed by different nets, so the tag copies of the other FIFO slots rest on reading the RTL.
* The partition (``kmb_join``) was not broken down.
