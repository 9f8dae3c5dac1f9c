Frostline-KMB integration notes
===============================

Frostline-KMB is delivered as one hard macro, ``kmb_top``, which contains its four join partitions. The SoC carries two builders, one for each NPU cluster. Each is a separate instance with its own clocks, resets, streams, register port, interrupt and scan ports, and the two share nothing inside the block. The ports, formats, registers and reset behaviour are specified in the Frostline-KMB interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Used by
   * - ``core_clk``
     - 1.1 GHz (909 ps)
     - ``ingest_*``, ``egress_*`` and the whole data path
   * - ``fabric_clk``
     - 400 MHz (2.5 ns), asynchronous to ``core_clk``
     - ``ahb_*`` and ``irq``

The two clocks need no phase relation. Every crossing inside the block is synchronized. Both clocks run at 100 MHz in scan shift.

Port budgets count from the mean clock arrival at the block's own port registers. The block's insertion delay from each clock port to those registers is in its timing views, and your clock tree must balance it against the registers on the other side of each link. The budgets assume that a ``BUFx4_ASAP7_75t_L`` drives each input and that each output sees 5 fF. A weaker driver or a heavier load takes its extra delay out of your side of the budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Left for the SoC, in and out
   * - ``ingest_*``
     - ``core_clk``
     - 364 ps (40% of the period)
   * - ``ahb_*``, ``irq``
     - ``fabric_clk``
     - 1,250 ps (50% of the period)
   * - ``egress_*``
     - ``core_clk``
     - 591 ps

Resets
------

``core_rst_n`` may be asserted and released at any time. The block synchronizes it, enters reset at the second ``core_clk`` edge after the fall and leaves it at the fourth edge after the rise, or the fifth when the rise falls within the synchronizer's capture window of an edge. ``fabric_rst_n`` must be asserted and released synchronously to ``fabric_clk``, as AHB-Lite requires. A transfer in the first fabric cycle after its release is taken normally.

Each reset can be used alone:

- A core reset alone drops every chunk in the block and keeps the register file. ``ingest_tready`` and ``egress_tvalid`` are low from the second edge after ``core_rst_n`` falls until the core leaves reset.
- A fabric reset alone clears the register file and ``irq``. The core finishes the chunks it holds, and chunks that end during the reset are counted once it ends.

At power-up, assert ``core_rst_n`` with both clocks running, and release ``fabric_rst_n`` no earlier than 8 fabric cycles after the core logic enters reset, so that ``CHUNKS`` starts from the core's count.

The Frostline-KMB interface, sections Core reset and Fabric reset, gives the exact behaviour and what each register reads while the other domain is in reset.

After a core reset
~~~~~~~~~~~~~~~~~~

The chunk interrupted by a core reset is lost, and both stream partners must abandon it (Frostline-KMB interface, section Core reset):

- The first ingest beat accepted after the reset starts a new chunk with arrival index 0. If the source goes on sending the rest of the interrupted chunk, the block takes those beats as a new chunk. The source must therefore restart at the first voxel of a chunk.
- Pairs that left ``egress_*`` after the last ``tlast`` before the reset are never followed by their ``tlast``. The consumer must discard them. The first egress beat after the reset belongs to the first chunk ingested after it. Nothing at the egress port marks a core reset. The consumer must learn of each core reset from the SoC, for example by sharing ``core_rst_n``.

Software should not expect ``CHUNKS`` and ``STATUS.done`` to count a chunk whose ``tlast`` left within 16 core cycles of a core reset.

The egress link
---------------

The egress link to the gather-scatter engine crosses the cluster and has no spare pipeline stage. The block drives ``egress_tvalid``, ``egress_tdata``, ``egress_tkeep`` and ``egress_tlast`` from flops at its east pins and leaves you 591 ps of the 909 ps period for the wire and the engine's setup. ``egress_tready`` enters the block without a register and steers the output register directly, so it must arrive within 591 ps of the clock edge, measured from the engine's flop. The block's own part of each path is 291 ps. There is no slack to trade between the two sides, so you should route the link as a direct, buffered bus and balance the clocks at both ends.

Placement and connection
------------------------

The outline was fixed at RTL freeze and is the one that the LEF views give. The top level, ``kmb_top``, is 323.19 x 646.38 um, a 2:1 rectangle twice as tall as wide. Each of its four partitions, ``kmb_join``, is 195.75 x 134.46 um. Every signal pin of both levels lies on the west or the east edge, on M4 or M6. The tables below were derived from the LEF views of revision A (``build/kmb_top/handoff/kmb_top.lef`` and ``build/kmb_join/views/kmb_join.lef``) by ``scripts/handoff_pins.py``. Revision B's LEF views are identical to them. Positions along an edge are measured from the south edge.

.. list-table:: Pins of ``kmb_top``
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layers
     - Along the edge, um
   * - ``ingest_*``
     - 147
     - West
     - M4, M6
     - 314.1 to 626.4
   * - ``ahb_*``
     - 86
     - West
     - M4, M6
     - 173.2 to 303.1
   * - ``irq``
     - 1
     - West
     - M6
     - 303.2
   * - ``core_clk``
     - 1
     - West
     - M4
     - 593.2
   * - ``core_rst_n``
     - 1
     - West
     - M6
     - 552.9
   * - ``fabric_clk``
     - 1
     - West
     - M4
     - 302.9
   * - ``fabric_rst_n``
     - 1
     - West
     - M6
     - 300.8
   * - ``scan_in[15:0]``
     - 16
     - West
     - M4, M6
     - 314.1 to 598.6
   * - ``scan_out[15:0]``
     - 16
     - West
     - M4, M6
     - 313.2 to 340.2
   * - ``scan_en``
     - 1
     - West
     - M4
     - 586.2
   * - ``test_mode``
     - 1
     - West
     - M6
     - 340.4
   * - ``egress_*``
     - 291
     - East
     - M4
     - 275.7 to 303.5
   * - ``VDD``, ``VSS``
     - 1 each
     - Straps over the whole block
     - M7
     -

.. list-table:: Pins of ``kmb_join``
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layers
     - Along the edge, um
   * - ``bcast_*``
     - 398
     - West
     - M4, M6
     - 88.2 to 120.7
   * - ``core_clk``
     - 1
     - West
     - M6
     - 128.1
   * - ``core_rst_n``
     - 1
     - West
     - M4
     - 108.8
   * - ``part_index[1:0]``
     - 2
     - West
     - M4, M6
     - 100.6 to 100.7
   * - ``stat_join_done``
     - 1
     - West
     - M4
     - 108.1
   * - ``scan_in[15:0]``
     - 16
     - West
     - M4, M6
     - 128.1 to 129.0
   * - ``scan_out[15:0]``
     - 16
     - West
     - M4, M6
     - 118.4 to 121.0
   * - ``scan_en``
     - 1
     - West
     - M4
     - 100.8
   * - ``test_mode``
     - 1
     - West
     - M4
     - 128.6
   * - ``pair_*``
     - 258
     - East
     - M4, M6
     - 13.6 to 46.3
   * - ``stat_backlog[9:0]``
     - 10
     - East
     - M4, M6
     - 27.0 to 32.3
   * - ``VDD``, ``VSS``
     - 1 each
     - Straps over the whole block
     - M6
     -

The egress pins are grouped around ``egress_tready`` (289.6 um). Place each builder with its east edge toward its cluster's gather-scatter engine and its west edge toward the ingest source and the AHB-Lite fabric. The block routes up to M7 and has its supply straps on M7, so SoC routing and supply connections over the block start at M8. The partitions are placed inside ``kmb_top`` and you do not connect to them, but their views are handed off for a flat timing run.

You can repeat the derivation on any LEF view, for example:

.. code-block:: sh

   python3 scripts/handoff_pins.py build/handoff/A/kmb_top.lef --prefixes ingest,egress,ahb

Power
-----

Each of the 38 SRAMs in a builder counts 6 mW, which is 228 mW of SRAM power for a builder and 456 mW for the two. The logic power comes from sign-off's power check on the sustained workload at the signed-off period, and is stated with the run that measured it.

The block's own static IR drop is held to 2% of the supply per rail, measured from its M7 straps (1% across the top level's grid and 1% across a partition's). Any drop in the SoC grid up to those straps comes on top, so your grid should deliver the supply to the straps with its own share of the SoC's drop budget.

Registers and interrupt
-----------------------

The AHB-Lite port never inserts wait states. ``ahb_hreadyout`` is always high and ``ahb_hresp`` always OKAY. ``irq`` is a level interrupt driven from a flop in the ``fabric_clk`` domain. In revision B it also carries ``STATUS.overflow``. The register map is in the Frostline-KMB interface, section Registers.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - Shift enable. It also opens every clock gate.
   * - ``test_mode``
     - 1
     - Bypasses the core reset synchronizer so that ``core_rst_n`` controls the core flops directly.
   * - ``scan_in``, ``scan_out``
     - 16 each
     - Chains 0 to 14 hold core-domain flops, chain 15 the fabric-domain flops.

In the ``shift`` mode both clocks run at 100 MHz, ``test_mode`` is high, and both reset ports are held high. ``scan_en`` is high while the chains shift, and its change between shift and capture is timed with half of the shift period. In functional operation ``scan_en`` and ``test_mode`` must be low. Chain 15 is much shorter than the others, because the fabric domain holds only the register file. The chain lengths of each build are in its scan report.

Hand-off views
--------------

``make handoff`` builds these views of the block from the routed top-level database, for revision A and for revision B, and collects them under ``build/handoff/A`` and ``build/handoff/B``, with the partition's own views in a folder ``kmb_join`` beside them:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The full layout, partitions included
   * - LEF
     - Abstract with the outline, pins on M4 and M6, and the routing obstructions up to M7
   * - Liberty
     - Timing view at the slow (SS, 0.63 V, 100 C), typical and fast corners, one file each
   * - Netlist
     - Final Verilog netlist of the top level, with ``kmb_join`` as a cell, and the partition's own netlist
   * - SPEF
     - Extracted parasitics of the top level and of the partition, one file a corner
   * - SDC
     - Plain constraints of the ``func`` and ``shift`` modes, one file a corner, with the port budgets above (see Timing constraints)

The files, in ``build/handoff/A`` for revision A and ``build/handoff/B`` for revision B:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``kmb_top.gds``
     - GDS of the top level, partitions included
   * - ``kmb_top.lef``
     - Abstract of the top level
   * - ``kmb_top.v``
     - Netlist of the top level, the partitions as cells ``kmb_join``
   * - ``kmb_top_slow.lib``, ``kmb_top_typical.lib``, ``kmb_top_fast.lib``
     - Timing views of the top level, one corner each
   * - ``kmb_top_slow.spef``, ``kmb_top_typical.spef``, ``kmb_top_fast.spef``
     - Parasitics of the top level's wires, one corner each
   * - ``kmb_top_<mode>_<corner>.sdc``
     - Plain constraints of the modes ``func`` and ``shift`` at the ``slow``, ``typical`` and ``fast`` corners, one file each (section Timing constraints)
   * - ``kmb_top_<mode>_<corner>_contents.txt``
     - Count of each kind of constraint in the plain file, and the reference register of each port budget
   * - ``sdc_compare.txt``
     - Worst setup and hold slack of each plain file read back, beside the flow's routed report
   * - ``kmb_join/kmb_join.gds``, ``kmb_join/kmb_join.lef``, ``kmb_join/kmb_join.v``
     - GDS, abstract and netlist of the partition
   * - ``kmb_join/kmb_join_<corner>.lib``, ``kmb_join/kmb_join_<corner>.spef``
     - Timing views and parasitics of the partition, for the slow, typical and fast corners
   * - ``kmb_join/kmb_join_<mode>_<corner>.sdc``, their ``_contents.txt`` and ``kmb_join/sdc_compare.txt``
     - Plain constraints of the partition, as for the top
   * - ``revb_changes.txt``, ``kmb_join/revb_changes.txt`` (B only)
     - The spare cells that the change took and the nets that it changed, at each level
   * - ``spare_map_kmb_top.png``, ``spare_map_kmb_join.png`` and their ``.svg`` (B only)
     - Maps of the spare cells, the used ones marked
   * - ``xor_kmb_top.txt``, ``xor_kmb_join.txt`` (B only)
     - Layer-by-layer comparison of revision B's GDS with revision A's

Each Liberty view is written in a session with only its own corner loaded and from constraints without a driving cell, so its arcs hold neither the other corner's delays nor the driver's. The arcs include the block's clock insertion delay. For a flat timing run of the SoC, read both levels' netlists and parasitics instead of the Liberty view. The SRAM model has a typical-only timing view, so every figure through an SRAM is an estimate.

Revision B is a metal-only change of revision A. Its outline, pins, LEF view and port timing budgets are those of revision A, and its register map adds only ``STATUS.overflow``. Its folder also holds the spare-cell maps of both levels (what the change took), the lists of the cells and nets that it changed, and the layer-by-layer comparison of each level's GDS with revision A's.

Timing constraints
------------------

Each level has its own constraints for each mode, which the layout flow and sign-off read. They source sign-off's helper to find the mean clock arrival, and the top's functional constraints also depend on the environment variable ``SIGNOFF_MODE``, so your timer cannot read them. The hand-off therefore holds plain constraints written from them. Use those.

.. list-table::
   :header-rows: 1

   * - Files
     - Read by
     - Form
   * - ``constraints/kmb_top_func.sdc``, ``constraints/kmb_top_shift.sdc``
     - Layout flow and sign-off of the top level
     - Source the helper. In ``func``, ``scan_en`` is held at 0 only where ``SIGNOFF_MODE`` is set (sign-off). Layout leaves it free so that the shift paths get their hold repair.
   * - ``constraints/kmb_join_func.sdc``, ``constraints/kmb_join_shift.sdc``
     - Layout flow and sign-off of the partition
     - Source the helper
   * - ``build/kmb_top/handoff/kmb_top_view_<corner>.sdc``, ``build/kmb_join/views/kmb_join_<corner>.sdc``
     - The sessions that write the Liberty views
     - The functional constraints without ``set_driving_cell``
   * - ``kmb_top_<mode>_<corner>.sdc`` and ``kmb_join/kmb_join_<mode>_<corner>.sdc`` under ``build/handoff/A`` and ``build/handoff/B``
     - Your timer
     - Plain SDC, one file for each level, mode, corner and revision

A plain file is written by the timer (``write_sdc``) in a session that reads the routed database with one corner's cells and hand-off parasitics alone, and the level's own constraints with ``SIGNOFF_MODE`` set to the mode, as sign-off sets it. It holds no Tcl variable, branch or helper. Its contents are:

- The clocks, their uncertainty (27 ps setup, 8 ps hold) and propagated clocks.
- The derates (0.95 early and 1.05 late, 0.90 and 1.10 on the SRAM's cells).
- Case analysis. At the top, ``scan_en`` and ``test_mode`` are held at 0 in ``func``, and ``test_mode`` at 1 in ``shift``, where ``scan_en`` has an input delay of half the period against each clock instead. At the partition they are held at 1 in ``shift``, and ``func`` holds neither, because the partition times its scan ports at the functional clock as its layout does.
- Port delays with ``-reference_pin``: the budget counts from the clock arrival at one named register, the register nearest the mean arrival at the file's corner, so that the register differs between the corners' files. Read each corner's file with that corner's cells and parasitics. The registers are named in the summary that ``make handoff`` collects beside each plain file (``kmb_top_func_slow_contents.txt`` and so on), with the count of each kind of constraint. ``core_rst_n`` alone has a plain delay of 0 at its pin, because its bound ignores clock latency.
- The exceptions, each under the comment that gives its reason in the level's own constraints, with that file's name and line.
- The loads (5 fF) and driving cells (``BUFx4_ASAP7_75t_L``). The driving cell names no library, so that it binds to the cells of whichever corner you load.

Times are in ps and capacitance in fF, and the file begins with ``set_units`` to say so. Read the parasitics after the constraints. In the timer that the flow uses, a load set after the parasitics is timed wrongly until they are read again. The false path from ``core_rst_n`` lists every register data pin of the top level by name, because the timer expands ``all_registers -data_pins``, which makes the top's functional file about 4.9 MB. The files name cells and pins of the hand-off netlist of their own revision.

``make handoff`` checks each plain file before it collects it:

- Every constraint of the level's own file, as the timer ran it, must be in the plain file and no other. Both are listed one line for each constrained object and compared line by line. A missing, changed or new constraint fails, and so does an exception without a reason.
- The file must load in a Tcl interpreter that knows only the constraint commands, the object queries and ``list``. A ``source``, a variable or a branch fails.
- The file is read back in a fresh timing session on the hand-off netlist and its corner's parasitics, with the top's partitions as their Liberty views. The worst setup and hold slack of the slow and fast files must be within 5 ps of the flow's routed reports of the same corner. The flow writes no report at the typical corner, so the typical file is read back and not compared.

Each file counts its port budgets from the register that the flow's report of the same corner takes, and the two agreed within 0.05 ps. The worst slacks of the plain files, read back on main's layouts (``runs/handoff.rst``, section One file a corner, which also gives the flow's figures beside them), are in ps:

.. list-table::
   :header-rows: 1

   * - Level and revision
     - ``func`` setup at SS
     - ``func`` hold at FF
     - ``shift`` setup at SS
     - ``shift`` hold at FF
   * - ``kmb_top``, A and B
     - 3.16
     - 2.70
     - 1,254.6
     - 3.99
   * - ``kmb_join``, A and B
     - 7.89 (B 7.90)
     - 6.04
     - 9,098.9
     - 6.04

