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

``core_rst_n`` may be asserted and released at any time. The block synchronizes it, enters reset at the second ``core_clk`` edge after the fall and leaves it at the fourth edge after the rise. ``fabric_rst_n`` must be asserted and released synchronously to ``fabric_clk``, as AHB-Lite requires. A transfer in the first fabric cycle after its release is taken normally.

Each reset can be used alone:

- A core reset alone drops every chunk in the block and keeps the register file. ``ingest_tready`` and ``egress_tvalid`` are low from the second edge after ``core_rst_n`` falls until the core leaves reset.
- A fabric reset alone clears the register file and ``irq``. The core finishes the chunks it holds, and chunks that end during the reset are counted once it ends.

The Frostline-KMB interface, sections Core reset and Fabric reset, gives the exact behaviour and what each register reads while the other domain is in reset.

After a core reset
~~~~~~~~~~~~~~~~~~

The chunk interrupted by a core reset is lost, and both stream partners must abandon it (Frostline-KMB interface, section Core reset):

- The first ingest beat accepted after the reset starts a new chunk with arrival index 0. If the source goes on sending the rest of the interrupted chunk, the block takes those beats as a new chunk. The source must therefore restart at the first voxel of a chunk.
- Pairs that left ``egress_*`` after the last ``tlast`` before the reset are never followed by their ``tlast``. The consumer must discard them. The first egress beat after the reset belongs to the first chunk ingested after it.

Software should not expect ``CHUNKS`` and ``STATUS.done`` to count a chunk whose ``tlast`` left within 16 core cycles of a core reset.

The egress link
---------------

The egress link to the gather-scatter engine crosses the cluster and has no spare pipeline stage. The block drives ``egress_tvalid``, ``egress_tdata``, ``egress_tkeep`` and ``egress_tlast`` from flops at its east pins and leaves you 591 ps of the 909 ps period for the wire and the engine's setup. ``egress_tready`` enters the block without a register and steers the output register directly, so it must arrive within 591 ps of the clock edge, measured from the engine's flop. The block's own part of each path is 291 ps. There is no slack to trade between the two sides, so you should route the link as a direct, buffered bus and balance the clocks at both ends.

Placement and connection
------------------------

The outline is a 2:1 rectangle, twice as tall as wide. The first estimate is about 265 x 530 um. The outline is fixed at RTL freeze, and the LEF view gives it exactly. Pins are on M4 and M6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``ingest_*``, ``ahb_*``, ``irq``, ``core_clk``, ``fabric_clk``, both resets, ``scan_*``, ``scan_en``, ``test_mode``
   * - East
     - ``egress_*``, grouped around ``egress_tready``

Place each builder with its east edge toward its cluster's gather-scatter engine and its west edge toward the ingest source and the AHB-Lite fabric. The block routes up to M7 and has its supply straps on M7, so SoC routing and supply connections over the block start at M8.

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

In the ``shift`` mode both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are high, and both reset ports are held high. In functional operation ``scan_en`` and ``test_mode`` must be low. Chain 15 is much shorter than the others, because the fabric domain holds only the register file. The chain lengths of each build are in its scan report.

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
     - Constraints of the ``func`` and ``shift`` modes, with the port budgets above

Each Liberty view is written in a session with only its own corner loaded and from constraints without a driving cell, so its arcs hold neither the other corner's delays nor the driver's. The arcs include the block's clock insertion delay. For a flat timing run of the SoC, read both levels' netlists and parasitics instead of the Liberty view. The SRAM model has a typical-only timing view, so every figure through an SRAM is an estimate.

Revision B is a metal-only change of revision A. Its outline, pins, LEF view and port timing budgets are those of revision A, and its register map adds only ``STATUS.overflow``. Its folder also holds the spare-cell maps of both levels (what the change took), the lists of the cells and nets that it changed, and the layer-by-layer comparison of each level's GDS with revision A's.
