Frostline-KMB design review
===========================

Before design work began, the plan was reviewed by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it, recomputed its budgets, and reported only faults that they could show with a failing case. Duplicate reports were merged into twelve findings, R1 to R12. Eleven were fixed in the plan, and one (R12) is not a fault. A second review of the revised plan gave five more cases, C1 to C5, which are all fixed. Four defects of Release 1.0, D1 to D4, were found at its ports and in its constraints after its sign-off, and are fixed in the design that followed it.

For each finding you can find the testbench run (by its ``+test`` name), the sign-off check or the flow stage that covers it. Their results are recorded with the runs, not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A wall of constant x (x = 50, y 0 to 63, z 0 to 47) puts all 23,908 pairs, 2,989 beats, into partition 0. If every beat is written to and read from the single-port FIFO SRAMs, that partition needs 5,978 accesses against the 4,096-cycle goal, and even an evenly spread chunk comes out at 3,909 to 4,165 cycles.
     - High
     - An output stage of three beats that compaction fills directly. Only the excess goes to the SRAMs, with writes first, pair order within a chunk is free, and egress prefers the partition with the most beats waiting.
     - ``workload`` (walls of constant x and y, failing when ``chunk_cycles`` is over 4,096), ``sparse`` (egress drains the partition with the most beats waiting first), sign-off check ``goals``
   * - R2
     - At W = 14 a list copy still gives only twelve entries a cycle, so slabs at alternating x take about 480 cycles an offset instead of 439. At W = 8 a partition's broadcast and join alone take 3,840 cycles, and about 4,085 with one stall.
     - Medium
     - W stays within 10 to 12, and the plan derives the period for each value (Frostline-KMB plan, section Cycle budget).
     - ``workload`` at the chosen W, ``slab``
   * - R3
     - A chunk of 5 voxels after a full chunk. No key value can mark the empty places, so a join that reads on uses entries of the earlier chunk and loses the sorted order. A filler key of all ones would also tie with a voxel at (127,127,63).
     - Medium
     - The chunk length travels with the data and the broadcast, every register stage carries a valid bit per entry and orders by {not valid, key}, and each offset ends at the last valid entry.
     - ``short`` (1, 5, 13 and 3,071 voxels, each after a full chunk), ``edges`` (a voxel at (127,127,63) in a short chunk)
   * - R4
     - Five voxels at x = 0, 2, 4, 6 and 8 have no neighbours, so no partition writes a beat, and egress either never sends ``tlast`` or waits for it forever.
     - Medium
     - Every partition ends every chunk with an end record. Egress sets ``tlast`` once it holds all four, and a chunk with no pairs leaves as one beat with ``tkeep`` all low.
     - ``sparse`` (a chunk with no neighbours, and one whose pairs all fall in one partition)
   * - R5
     - Offset (0,0,1) on full z columns, with compaction stalling the windows for three cycles. The match array outside the loop sees the same windows each cycle and sends the same 22 pairs again, 44 duplicates in all.
     - High
     - The match array is masked by a register that is set only in a cycle that loads the windows.
     - ``random`` and ``toggle``, whose scoreboard rejects a repeated pair
   * - R6
     - With ``egress_tready`` registered at the pin, a beat taken at one edge is still on the pins in the next cycle and is taken twice, or the slice drops ``tvalid`` every other cycle and the rate halves to 7,680 cycles a chunk.
     - High
     - A full-rate slice whose output registers load on data-path enables of ``egress_tready`` or not ``tvalid``, in ten groups of 32 bits with a copy of the occupancy each, within 909 - 591 - 27 = 291 ps, with the egress pins grouped around ``egress_tready`` (Frostline-KMB plan, section The egress ready path).
     - ``toggle`` (``egress_tready`` toggling every cycle in both phases), sign-off check ``slack`` at the top after the route stage
   * - R7
     - The FIFO write pointer is clocked through a gate enabled by a push. Push is low during reset, so the pointer never sees an edge, keeps its power-up value, and ``egress_tvalid`` rises before any chunk.
     - High
     - ``kmb_clock_gate`` ORs its domain's reset into the enable.
     - The four-state reset simulation (``make check-reset``: a 16-cycle functional reset, and a test-mode copy with one edge of each reset and the stream ready inputs unknown, seen to fail on six RTL copies that each lose one control output's reset, ``runs/check-faults.rst``), sign-off check ``gatesim`` (random start states)
   * - R8
     - A master writes in the first fabric cycle after reset while a reset synchronizer still holds the register file, so the write is lost with an OKAY response. In the core, a synchronous reset synchronizer keeps ``ingest_tready`` high for up to three cycles after ``core_rst_n`` falls.
     - High
     - The fabric domain uses ``fabric_rst_n`` directly and keeps ``ahb_hreadyout`` high. The core's ``kmb_reset_sync`` asserts asynchronously, is bypassed in ``test_mode``, and gates ``ingest_tready`` and ``egress_tvalid``.
     - ``regs`` (a write and a read in the first cycle after each reset), ``core_reset``, ``fabric_reset``
   * - R9
     - Revision B with a toggle crossing. A core reset alone returns the toggle to 0, or a fabric reset alone clears the history flop, and the fabric sees a change and raises ``irq`` with no overflow. Two overflow pulses 1.82 ns apart can also be missed by the 2.5 ns fabric clock.
     - High
     - A four-phase request and acknowledge. Revision A keeps the ``STATUS`` read select and write strobe, and places at least eight spare flops near ``kmb_regs`` and ``kmb_ingest``.
     - ``core_reset`` and ``fabric_reset`` on revision B (an overflow, then each reset alone, checking ``STATUS.overflow`` and ``irq``), sign-off check ``crossings`` on revision B (both pass, ``runs/revb.rst``)
   * - R10
     - A repeated coordinate puts equal keys in stream lanes 10 and 11 while list lane 11 holds the same key. Revision B's OR makes lane 11 true and lane 10 false, two selects rise together, and the shift multiplexers merge two windows.
     - Medium
     - The decode gives the last-lane compare priority, so exactly one select is active in both revisions, and the equality comes from the live window registers.
     - ``repeat`` on revision A and on revision B (both pass)
   * - R11
     - Revision B's change 1 with a spare OR gate for each of the twelve decode replicas. Most replicas are 25 to 40 um from a spare cluster, and an OR2 with a 60 to 80 um detour adds 70 to 89 ps at the slow corner against a 60 ps reserve, with no resizing allowed.
     - High
     - Each last-lane compare is built in revision A as ``less | (equal & enable)``, with ``enable`` from a dont_touch tie-low cell. Revision B moves ``enable`` to a spare tie-high cell, and revision A is timed with ``enable`` high.
     - The enable-high timing pass of revision A (sign-off check ``slack``), revision B's sign-off (the partition's passes with the same slack as revision A, ``runs/revb.rst``)
   * - R12
     - With the egress registers clocked at the partitions' insertion delay (about 400 ps), clock-to-output and the pin leave 507 ps against 291.
     - Not a fault
     - Port budgets count from the mean clock arrival at the level's own registers, so a common latency cancels. Each port register must sit near that mean, which the plan now requires.
     - Sign-off checks ``clocks`` and ``sdc`` at the top

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - ``core_rst_n`` falls at an arbitrary time while a beat is leaving with ``egress_tvalid`` and ``egress_tready`` high. The synchronizer's output gates ``tvalid``, which can fall just as the consumer samples it, and ``ingest_tready`` likewise. The same output feeds clock-gate enables and can cut a clock pulse short.
     - High
     - ``kmb_reset_sync`` adds two ordinary flops after the asynchronously cleared pair, and every core reset, gate enable and port gating comes from the last of them, so each changes only just after a clock edge.
     - ``core_reset`` (``ingest_tready`` low from the second edge after ``core_rst_n`` falls), sign-off check ``crossings``
     - Fixed
   * - C2
     - A core reset after 400 of a chunk's 768 beats. The source then sends the other 368 beats with ``tlast``, the block builds a map of 1,472 voxels with wrong indices, and the consumer never gets ``tlast`` for the pairs it already received.
     - High
     - The specification now states that the first beat after a core reset starts a new chunk, and that source and consumer must abandon the interrupted chunk (Frostline-KMB interface, section Core reset).
     - ``core_reset``
     - Fixed
   * - C3
     - 200 beats of a chunk wait in the FIFO SRAMs when compaction's last beat, carrying the end flag, goes straight into the output stage. ``tlast`` leaves early and the 200 beats join the next chunk.
     - High
     - The end record never bypasses the SRAMs and leaves after every other beat of its chunk (Frostline-KMB interface, section Partition ports).
     - ``workload`` and ``random``, by the scoreboard's chunk order check (walls fill the SRAMs)
     - Fixed
   * - C4
     - Revision B's request flop in ``kmb_ingest`` is put on a gated leaf clock. The gate closes while the request is high, the flop never sees the acknowledge, and ``irq`` stays asserted.
     - High
     - Spare flops used by revision B take an ungated leaf net of their domain. The spare-cell script places the clusters near ``kmb_regs`` and ``kmb_ingest`` beside ungated leaves.
     - Revision B's script takes flops only from clusters on an ungated leaf of their clock (``clknet_leaf_49_core_clk`` and ``clknet_leaf_2_fabric_clk``), and its ``core_reset`` and ``fabric_reset`` runs pass
     - Fixed
   * - C5
     - An evenly spread chunk after a wall of constant x. Partition 0 ends the wall with only compaction's few beats waiting, so the next broadcast starts about when the wall's ``tlast`` leaves, egress idles through the whole broadcast of about 790 cycles, and the 3,840 beats follow. One interval is then about 4,630 cycles (4,628 in the ``workload`` run), although the run's alternation of a wall of constant x, an evenly spread chunk and a wall of constant y averages 3,636.
     - Medium
     - ``chunk_cycles`` is the largest average interval over stretches of each shape and of alternating shapes. The longest single interval is printed for information only.
     - ``workload``
     - Fixed

Defects of Release 1.0
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - With ``CTRL.halt`` set and a chunk offered, a core reset of 6 cycles opens ``ingest_tready`` for one cycle after the core leaves reset, and the chunk is taken. The halt synchronizer was reset with the core and read 0 for two cycles.
     - High
     - The halt synchronizer has no reset, so it follows ``CTRL.halt`` through the core reset.
     - ``halt_core_reset``
     - Fixed
   * - D2
     - 40 empty chunks behind ``egress_tready`` held low. Each pulsed ``join_done`` at once, so their end beats overran compaction's 30 beats, 8 chunks left and egress hung.
     - High
     - An empty chunk's ``join_done`` waits until compaction's hold is low, as a chunk with entries already does in the window. Ingest then pushes back after 22 chunks.
     - ``empty_stall``
     - Fixed
   * - D3
     - Chunk ends 4 core cycles apart were counted about every 7.5 fabric cycles by a four-phase handshake, and counts past 15 pending were dropped. Resets of either domain lost counts or counted them into a cleared register file, and ``STATUS.busy`` fell once 17 chunks were held.
     - High
     - A 16-bit completion count in Gray code crosses through a synchronizer without reset. The fabric adds the difference each cycle, holds its last count through a fabric reset, and restarts from the count while the core's reset flag is up. The held-chunk count has 6 bits.
     - ``chunk_count``, sign-off check ``crossings``
     - Fixed
   * - D4
     - ``scan_en`` was held at 1 in the top's shift mode and at 0 in functional sign-off, so no run timed its change between shift and capture.
     - Medium
     - The shift mode leaves ``scan_en`` free with half of the shift period against each clock.
     - Sign-off check ``slack`` in the ``shift`` mode at the top
     - Fixed
