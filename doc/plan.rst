Frostline-KMB plan
==================

Frostline-KMB builds the kernel map of one lidar tile chunk for 3x3x3 submanifold convolution. Coordinates arrive four to a beat on a 128-bit AXI4-Stream, are sorted at the top level, broadcast to four identical join partitions, and leave as index pairs, eight to a beat, on a 256-bit AXI4-Stream. The block is built in ASAP7 at 1.1 GHz in two levels, the top level ``kmb_top`` and four placed copies of the hardened partition ``kmb_join``. What you see at the ports and registers is specified in the Frostline-KMB interface, and you need it beside this plan.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module and instances
     - Contents
     - Planned size
   * - Top
     - ``kmb_top``
     - Front end, egress, register file, reset synchronizer and crossings, six run SRAMs
     - About 60,600 synthesized cells (first estimate 35,000)
   * - Partition
     - ``kmb_join``, as ``u_join0`` to ``u_join3``
     - Join of three or four offset pairs, six list SRAMs, two FIFO SRAMs
     - About 55,000 instances each

The block holds 38 SRAMs (``fakeram_256x128``, 256 words of 128 bits), each behind the wrapper ``kmb_sram_256x128``. The SRAM has a typical-only timing view, so every timing figure through an SRAM is an estimate.

Top-level units, all in the core clock domain except the register file:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``kmb_front``
     - Groups the front end: ``kmb_ingest``, ``kmb_run_sort``, the two ``kmb_run_bank`` instances, ``kmb_merge`` and ``kmb_bcast``.
   * - ``kmb_ingest``
     - Unpacks four coordinates a beat, forms keys and arrival indices, counts the chunk and drops voxels past the 3,072nd.
   * - ``kmb_run_sort``
     - Pipelined 16-entry sorting network that writes sorted runs of 16 into bank A.
   * - ``kmb_run_bank``
     - Banks A and B, three SRAMs each, 768 words of four entries with words interleaved over the three macros.
   * - ``kmb_merge``
     - 4-way merge, four entries a cycle, alternating between the banks.
   * - ``kmb_bcast``
     - Packs twelve entries into a 384-bit row and drives it with the chunk length to register stages beside each partition.
   * - ``kmb_egress``
     - Register slices beside the partitions, the arbiter, and the full-rate output slice at the east pins (``kmb_egress_slice``).
   * - ``kmb_status``
     - Core-side busy and halted levels, the Gray-coded count of completed chunks and the reset flag for the fabric.
   * - ``kmb_regs``
     - AHB-Lite register file in the fabric clock domain, with no wait states.
   * - ``kmb_reset_sync``, ``kmb_sync``
     - Core reset synchronizer and two-stage synchronizers for every crossing.
   * - ``kmb_clock_gate``
     - Clock gate wrapper, with its domain's reset ORed into the enable.

Partition units, all in the core clock domain:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``kmb_join_list``
     - Writes each broadcast row into both list copies (three SRAMs each, 256 rows of twelve entries).
   * - ``kmb_join_ctrl``
     - Picks the partition's offsets from ``part_index`` and runs them in turn. An empty chunk ends at once, or as soon as compaction has room for its end beat.
   * - ``kmb_join_stream``
     - Reads the stream copy and adds the offset to each key, marking entries that leave the tile.
   * - ``kmb_join_window``
     - The W-entry stream and list windows and their one-cycle advance.
   * - ``kmb_join_match``
     - The W x W equality array on the registered windows.
   * - ``kmb_join_compact``
     - Packs up to 2W pairs a cycle into 8-pair beats.
   * - ``kmb_join_fifo``
     - Output stage, the two FIFO SRAMs for the excess, and the end record.

W is the sizing parameter ``JOIN_LANES``, planned at 12 and kept within 10 to 12 (see `Sizing parameter`_).

Data flow
---------

Front end
~~~~~~~~~

Each coordinate becomes a 32-bit entry, a 20-bit key and a 12-bit arrival index (Frostline-KMB interface, section Keys and offsets). Every 20-bit key is a real coordinate, so no key value can mark an empty place. The chunk length therefore travels with the data, and every register stage that holds entries (sorting network, merge, broadcast, prefetch and windows) carries a valid bit per entry and orders by {not valid, key}. SRAM words hold entries only, and no read goes past the chunk length, so entries left from an earlier chunk are never used.

``kmb_ingest`` writes runs of 16 through ``kmb_run_sort`` into bank A. ``kmb_merge`` then makes four passes, taking the runs from 16 to 64, 256, 1,024 and finally 3,072 entries. The first three passes alternate between the banks. The last pass reads bank B and streams into ``kmb_bcast`` instead of a bank, which leaves bank A free for the next chunk's ingest.

``kmb_bcast`` sends a chunk as ``max(1, ceil(n/12))`` rows to all four partitions at once, with the chunk length on every row. It starts a chunk only after every partition has pulsed ``stat_join_done`` for the previous one. The rows pass through register stages placed beside each partition, so every partition input comes from a flop a short wire away.

Partition
~~~~~~~~~

``kmb_join_list`` writes each row into both list copies. The stream copy feeds ``kmb_join_stream`` and the list copy feeds the list window, so each copy is read once a cycle. The partition's offsets follow from ``part_index`` (Frostline-KMB interface, section Pairs), four offset pairs in partition 0 and three in each of the others.

For each offset, ``kmb_join_window`` walks the two windows as the Frostline-KMB interface, section The join, defines. The shifted keys carry enough extra bits to keep their order, and an entry whose shifted coordinate leaves the tile is marked so that it never matches. The stream therefore stays sorted. Each offset ends at the last valid entry.

``kmb_join_match`` compares every stream lane with every list lane on the registered windows. Its result is masked by the valid bits and by a register that is set only in a cycle in which the windows were loaded, so a window held by a stall is never matched twice. Each match gives the pair for the offset and the pair for its negation.

``kmb_join_compact`` packs the pairs into 8-pair beats. ``kmb_join_fifo`` has an output stage of three beats that compaction fills directly whenever it has room. Only the excess goes to the two FIFO SRAMs, which side by side hold one 256-bit beat an address, so they take one read or one write a cycle. Writes go first while the join runs, and the SRAM beats are read back when the output stage has room, including during the next broadcast. A beat may pass SRAM beats of its own chunk, because pair order within a chunk is free. The end record never does. It leaves after every other beat of its chunk, and no beat of the next chunk leaves before it (Frostline-KMB interface, section Partition ports).

Egress
~~~~~~

``kmb_egress`` registers each partition's pair port in a slice beside that partition. The arbiter takes a beat from the partition with the most beats waiting, using ``stat_backlog`` registered and ranked one cycle later. Chunks leave in order. A partition whose end record has been taken is held back until all four have ended. End records without pairs are dropped, except the last of the chunk, which carries ``tlast`` with its pairs or with ``tkeep`` all low. The output slice drives ``egress_t*`` from flops at the east pins.

The advance loop
----------------

The window advance takes one cycle, as the join bound requires. The loop runs from the window registers through the lane compares against the other window's maximum, the decode of the compare counts into a shift select, the select fan-out to every window bit, and the shift and refill multiplexers back to the window registers. At W = 12 the select reaches 828 window bits, because a stream entry carries a valid bit, an edge flag and a shifted key of 22 bits (biased by 2^20 so that every offset keeps it positive and in order) besides its index, and a list entry carries a valid bit. The planned depth at the slow corner is about 600 ps of the 909 ps period. The RTL keeps to these rules:

- The compares and the decode are replicated so that no select net drives more than about 64 loads.
- The decode gives the stream window's last-lane compare priority. The full-advance select is that compare, and every other select is gated by its complement, so exactly one select is active even when a repeated coordinate breaks the thermometer code.
- Stall conditions (compaction almost full, prefetch empty) come from registers, never from the same cycle's compare.
- The match array, compaction and the FIFO write are pipelined after the window registers, outside the loop.

Cycle budget
------------

A full chunk is 3,072 voxels. The specification's goal is one chunk every 4,096 cycles at ten neighbours per voxel.

Front-end period
~~~~~~~~~~~~~~~~

At four coordinates a beat, ingest takes 3,072 / 4 = 768 cycles. Each of the four merge passes reads 768 words of four entries, and the fourth pass streams into the broadcast. The next chunk's ingest into bank A overlaps the fourth pass.

Each pass also adds the merge's own latency. A pass spends one cycle clearing the run readers and four reads on the runs' end markers. Its first block leaves the merge tree about 20 cycles after the clear, because a read passes the request register, the SRAM and the return register, and each of the two merge levels needs two blocks on an input before it steps. When the reads end, the blocks still held in the run and leaf FIFOs take up to 26 cycles to leave, and the state machine needs one or two cycles before the next pass. The top therefore sorts a chunk of n voxels about every n + 100 cycles, and a full chunk at most every 3,200 cycles. Ingest and the sorting network need 786 cycles from the release of bank A to the sorted chunk, which fits within the fourth pass. The front-end unit testbench (``tests/unit/front_run.sh``) measures 3,172 cycles between full chunks at full rate (``FIGURE front_chunk_cycles``, RTL of commit 5b64020) and fails above 3,200.

Partition period
~~~~~~~~~~~~~~~~

A partition receives the chunk in the 768 cycles of the broadcast. Its join then needs at most 2n/W steps an offset (Frostline-KMB interface, section The join), which is 6,144/W cycles for a full chunk. Partition 0 has four offsets and takes at most 24,576/W cycles, the others 18,432/W.

.. list-table::
   :header-rows: 1

   * - W
     - Join, partition 0
     - Join, partitions 1 to 3
     - Broadcast and join, partition 0
     - Front end and partitions, period before stalls
   * - 12
     - 2,048
     - 1,536
     - 2,873
     - 3,200
   * - 11
     - 2,235
     - 1,676
     - 3,060
     - 3,200
   * - 10
     - 2,458
     - 1,844
     - 3,283
     - 3,283

The fourth column is 825 + 24,576/W: the broadcast pass (at most 800 cycles), the join, and about 25 cycles of the partition's own (three from the last row to the first offset, four for each offset, and three from the end of the last offset through ``stat_join_done`` to the next broadcast). The last column is max(3,200, 825 + 24,576/W). After a broadcast the top runs the next chunk's first three passes while the partitions join, and the next broadcast waits for both. Above W = 12 the bound stops improving, because a list copy delivers one row of twelve entries a cycle, so a wider window cannot retire more than twelve list entries a cycle. Below W = 10 the partition's broadcast and join rise toward the egress time below (825 + 3,072 = 3,897 at W = 8) and leave no room for the stalls that egress imposes, so the period approaches 4,096.

Egress period
~~~~~~~~~~~~~

At ten neighbours per voxel a chunk gives 30,720 pairs, which is 3,840 full beats, one a cycle. Egress therefore sets the period. When the pairs are spread over several partitions, each join produces beats faster than its partition's share of egress, so the partitions run ahead and stall on full FIFOs. Each partition holds at most 256 beats in its SRAMs and three in its output stage, 259 in all. When the last join ends, the four partitions together still hold a backlog, and egress drains it during the next 768-cycle broadcast. With neighbours spread evenly, the period is 3,840 beats plus the partial last beats of each partition and a few cycles at the chunk boundary, about 3,850 cycles. The margin is (4,096 - 3,850) / 4,096, or 6%. At W = 10 the join of partition 0 (2,458 cycles) outlasts the top's first three passes, so the next broadcast starts later and egress can run dry near the end of a chunk. The period then rises a little, which is why 10 is the lower end of the range.

Walls
~~~~~

Neighbours need not spread evenly over the offsets. A wall of constant x (x = 50, y from 0 to 63, z from 0 to 47, 3,072 voxels) has only in-plane neighbours. Its 64 x 47 + 63 x 48 + 2 x 63 x 47 = 11,954 neighbour relations give 23,908 pairs, or 2,989 beats, and all of them fall in partition 0, which holds the four offsets with dx = 0. The output stage lets that one partition send a beat every cycle, because beats that compaction places directly in the output stage never touch the SRAMs. A wall of constant y of the same size (y = 50, x from 0 to 63, z from 0 to 47) splits its pairs between partition 0 (the z neighbours, 752 beats) and partition 2 (the offsets (1,0,dz), 2,237 beats).

Compaction sends at most one beat a cycle, the rate at which egress takes them, so a partition that holds all of a chunk's pairs never runs ahead of egress. During a wall of constant x, partition 0's beats pass through its output stage, and its FIFO SRAMs hold only beats left from the chunk before. The join therefore ends with only compaction's few beats waiting, the next broadcast starts about when the wall's ``tlast`` leaves, and egress has nothing to send for the whole broadcast of about 790 cycles. Walls of constant x back to back come about every 790 + 2,989 = 3,780 cycles. An evenly spread chunk after such a wall takes about 790 + 3,840 = 4,630 cycles from the wall's ``tlast`` to its own. A wall after an evenly spread chunk takes only about 3,000 cycles, because its beats start as soon as the spread chunk's backlog has drained. Walls of constant x alternating with evenly spread chunks therefore average about (4,630 + 2,990) / 2 = 3,810 cycles. A wall of constant y shares egress between partitions 0 and 2, which run ahead and fill their FIFOs as with an evenly spread chunk.

The sustained workload run (``+test=workload``, W = 12, RTL of commit 5b64020) gives these intervals between ``tlast`` beats:

.. list-table::
   :header-rows: 1

   * - Sequence
     - Cycles
   * - Wall of constant x after a wall of constant x
     - 3,774
   * - Evenly spread chunk after a wall of constant x
     - 4,628
   * - Wall after an evenly spread chunk
     - 2,992
   * - Wall of constant y after a wall of constant y
     - 3,284
   * - Wall of constant x, evenly spread chunk and wall of constant y, average
     - 3,636
   * - Evenly spread chunks, average (``chunk_cycles``)
     - 3,842

Measuring the period
~~~~~~~~~~~~~~~~~~~~

The sustained workload run of the testbench feeds full chunks at ten neighbours per voxel spread evenly, full walls of constant x and of constant y, and alternations of these shapes, with ``egress_tready`` held high. It reports ``FIGURE chunk_cycles N``, where N is the largest average interval between successive chunk ``tlast`` beats over a stretch of one shape or of alternating shapes. A single interval can exceed 4,096 after a wall, as shown above, so the longest single interval is printed for information only. The specification's goal holds ``chunk_cycles`` to at most 4,096.

Sizing parameter
----------------

``JOIN_LANES`` (W) sets the window width, the W x W match array (144 comparators at 12, 100 at 10), the 2W pairs a cycle that compaction takes, and the number of decode replicas. It is the only parameter that changes the size of the design. The requirements accept 8 to 14. This plan keeps W within 10 to 12, because above 12 the twelve-entry row caps the join and below 10 the partition's broadcast and join come too close to the egress time (see `Cycle budget`_). W is set once, in ``kmb_pkg``, and every level follows it. W is chosen from the first synthesis of the partition at 12. Cell counts are estimates, so a partition that comes out larger is taken to W = 11 or 10 rather than cut in function. Only if a partition at W = 10 is still more than sign-off can handle at one level (about 110,000 cells) may W go lower, and the period is then derived again for that value and its miss listed.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - Ingest, sort, merge, broadcast, partitions, egress, ``kmb_status``
   * - ``fabric_clk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - ``kmb_regs``, ``irq`` and the fabric side of every crossing

Setup is timed at SS, 0.63 V, 100 C with 5% on-chip variation, and hold at both the slow and the fast corner. The uncertainty is 27 ps for setup and 8 ps for hold on both clocks. The SRAM has only a typical view, so its cell delays are derated by 10% instead of 5%.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - As above
     - ``scan_en`` and ``test_mode`` low
   * - ``shift``
     - Both clock ports at 10 ns (100 MHz)
     - ``test_mode`` high, both reset ports high. At the top ``scan_en`` is free with half of the period for its path to both domains, so its change between shift and capture is timed. The partition holds it high, and its functional mode times its ``scan_en`` pin.

Crossings
~~~~~~~~~

Every crossing goes through ``kmb_sync`` or ``kmb_reset_sync``, and no other path joins the two domains.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - ``CTRL.halt``
     - Fabric to core
     - Level, two-stage synchronizer without reset
   * - ``STATUS.busy``, ``STATUS.halted``
     - Core to fabric
     - Levels from core flops, two-stage synchronizer
   * - Chunk completions
     - Core to fabric
     - 16-bit count in Gray code from core flops, two-stage synchronizer without reset
   * - Core reset flag
     - Core to fabric
     - Level from a core flop, two-stage synchronizer without reset
   * - ``core_rst_n``
     - Asynchronous to core
     - ``kmb_reset_sync``

The halt synchronizer has no reset, so it follows ``CTRL.halt`` through a core reset and holds the ingest port closed from the first cycle after it. A reset value of 0 would open the port for a cycle after each core reset, and a reset value of 1 would show ``STATUS.halted`` for a few cycles after each one.

``kmb_status`` counts completed chunks in a 16-bit binary counter and registers its Gray code, which changes in one bit a cycle. The fabric side decodes the synchronized code, adds the difference from the count it saw in the cycle before to ``CHUNKS``, and sets ``STATUS.done`` when the difference is not zero, so completions of any rate are counted within five fabric cycles. A fabric reset holds the count last seen, so chunks that end in the reset are counted once it ends. A core reset clears the counter four cycles after entry. The reset flag rises one cycle after entry, four cycles ahead of the clear, and falls twelve cycles after the release, and while the fabric sees it, it takes the count as its new start and counts nothing. The flag is therefore seen before the jump to zero arrives and until after it has crossed. Chunk completions cannot come in that time, because a chunk needs far longer than twelve cycles from ingest to egress.

``STATUS.busy`` takes its level from a 6-bit count of held chunks. Behind a stalled egress, compaction's hold stops the next chunk once its buffer fills, and ingest pushes back after 22 chunks, empty or not (testbench run ``empty_stall``), well inside the count's range of 63. Revision B adds a four-phase crossing for the overflow event (see `Revision B`_).

Resets
------

Registers that need a reset have a synchronous one, because ASAP7's scan flops have no asynchronous reset.

The core domain takes its reset from ``kmb_reset_sync``. Its first two flops are non-scan flops with an asynchronous clear, so the reset asserts at once and releases on a clock edge. Two ordinary flops follow them, and every core reset, the reset term of every clock-gate enable, and the gating of ``ingest_tready`` and ``egress_tvalid`` come from the last of these. Resets, gate enables and port handshakes therefore change only just after a clock edge, never in mid-cycle. The core logic enters reset at the second rising edge after ``core_rst_n`` falls and leaves it at the fourth rising edge after ``core_rst_n`` rises (Frostline-KMB interface, section Core reset). In ``test_mode`` the synchronizer is bypassed, so the reset port drives the synchronous resets directly. The bypass is one kit AND-OR cell for each copy of the last flop, kept through synthesis so that no consensus term joins the asynchronous reset port to the clock-gate enables; the layout places each copy's cell beside the copy's flop, in the region of the loads it serves. The two clearing flops stay out of the scan chains.

The fabric domain uses ``fabric_rst_n`` directly as its synchronous reset. AHB-Lite asserts and releases it on a clock edge, and a synchronizer would lose a transfer in the first cycle after the reset (Frostline-KMB interface, section Fabric reset).

A core reset alone drops every chunk in flight and keeps the register file. A fabric reset alone clears the register file and ``irq`` while the core finishes its chunks. The Frostline-KMB interface, section Clocks and resets, gives what each reset does at the ports and registers.

Clock gating
------------

Register banks with a load enable are clocked through ``kmb_clock_gate``, which wraps the kit's integrated clock gate. The wrapper ORs the inverted reset of its domain into the enable, so registers behind a closed gate still receive an edge, and with it their synchronous reset, while the domain is in reset. The gate's test input is ``scan_en``, so every gate is open in shift. The FIFO pointers, the merge FIFOs and the ``CHUNKS`` counter are examples of gated banks.

The register slices of ``kmb_egress`` are the exception: their registers take the load enable on the data path. Their enables arrive late in the cycle (``egress_tready`` 291 ps after the mean clock, the arbiter's pop after the grant logic), while a gate is clocked ahead of its flops and needs its enable earlier still, and the gated branches left the egress registers up to 200 ps after the rest of the tree. Each slice keeps a copy of its occupancy flops per 32 bits, so that each enable drives a small tree. Under load these registers take a new beat in nearly every cycle, so the gates would save little.

Scan
----

Each level has 16 chains at its ports, stitched by location after the first global placement. No chain mixes the clock domains, and no chain ends on a synchronizer's first stage.

At the top, chain 15 holds the fabric-domain flops alone. Chains 0 to 13 run from ``scan_in`` through the same chain of ``u_join0`` to ``u_join3`` in turn and then through a share of the top's core flops to ``scan_out``. Chain 14 runs through chains 14 and 15 of each partition in turn, because the top's chain 15 belongs to the fabric domain. To keep the top's chains even, a partition makes its chains 14 and 15 half as long as its other chains.

In shift, ``test_mode`` bypasses the core reset synchronizer and ``scan_en`` opens every clock gate, so every scan flop is clocked and its reset is controlled from the reset port. Spare flops are outside the chains in revision A. The project's scan shift simulation passes a pattern through every chain of each level.

Floorplan
---------

The outline is a 2:1 rectangle, twice as tall as wide, so that the west and east edges, which carry all the data pins, are the long ones. The four partitions are stacked in one column between the front-end column on the west and the egress column on the east, so every partition touches both. The horizontal channels between partitions are at most 10 um wide and carry only routing.

::

    west edge                                        east edge
    +----------------+-------------------------+--------+
    | front end      | u_join0                 | egress |
    | ingest, sort,  +-------------------------+ slices,|
    | merge, regs,   | u_join1                 | arbiter|
    | bcast stages,  +-------------------------+ and    |
    | 6 run SRAMs    | u_join2                 | output |
    |                +-------------------------+ slice  |
    |                | u_join3                 |        |
    +----------------+-------------------------+--------+

All four partitions are placed in the same orientation, because each needs its broadcast pins on the west and its pair pins on the east. Macros are placed by script from the data flow, not by a macro placer.

Strips 40 um tall above and below the partition stack widen both columns. They hold no partition and carry the wires that cross between the columns. The egress is one block in the middle of the egress column, spanning the pair pins of ``u_join1`` and ``u_join2``: the four input slices, the arbiter and the output multiplexer sit together, so that the arbiter's grant reaches all 256 bits of the multiplexer within one block, and only the pair beats of ``u_join0`` and ``u_join3`` run along the column. The output slice sits at the east edge of that block beside the egress pins, so that ``egress_tready`` reaches the output registers over a short tree.

Macros
~~~~~~

``fakeram_256x128`` is 16.72 x 84 um (1,404.5 um2). It blocks M1 to M4, has all its signal pins on one long edge on M4, and takes its supply on M4 stripes across its width. Its pin edge faces the logic that it serves, so a macro west of its logic is mirrored about the vertical axis. The SRAM model asks for about 50 ps of hold on every input at every corner, so the rows beside each pin edge are left clear for hold buffers.

In a partition the eight macros stand in one row (84 um of its 125 um height). The six list SRAMs lie toward the west (broadcast) side and the two FIFO SRAMs toward the east (egress) side, with their pins facing the join logic between them. At the top, the six run SRAMs stand in two columns of three in the front-end column, bank A west of bank B, both with their pins facing east toward the merge logic. The macros of a column stand 0.96 um apart (20 M4 pitches), since abutted macros left a spacing fault on M4 at each lowest read pin against the macro below. Each column is 3 x 84 + 2 x 0.96 = 253.92 um tall and centred on the die, so no SRAM lies more than one and a half SRAM heights from the merge logic. Bank A's pins open into a 5 um channel beside bank B, and its wires cross bank B above M4. (A single stack of six, 504 um tall, left a merge FIFO 300 um from bank A's northern macro.)

Pins
~~~~

Pins of both levels are on M4 and M6, the horizontal layers, which suits pins on the west and east edges.

.. list-table::
   :header-rows: 1

   * - Level and edge
     - Pins
     - Count
   * - Top, west
     - ``ingest_t*``, ``ahb_h*``, ``irq``, clocks, resets, scan
     - 147 + 86 + 1 + 4 + 34 = 272
   * - Top, east
     - ``egress_t*``, grouped around ``egress_tready``
     - 291
   * - Partition, west
     - ``bcast_*``, ``stat_join_done``, clock, reset, ``part_index``, scan
     - 398 + 1 + 1 + 1 + 2 + 34 = 437
   * - Partition, east
     - ``pair_*``, ``stat_backlog``
     - 258 + 10 = 268

The partition's west edge is the densest, 437 pins on 125 um over two layers, about one pin every 0.57 um on each layer.

Sizes
~~~~~

The first estimate is a die of about 265 x 530 um, partitions of about 186 x 125 um, a front-end column about 60 um wide and an egress column about 19 um wide. The width is 60 + 186 + 19 = 265 um, and the height is 4 x 125 + 3 x 10 = 530 um, twice the width. Utilization in this project is standard-cell area over the core area less the macro footprints. Partitions start at 58%. A partition of 186 x 125 um is 23,250 um2, of which its eight macros take 11,236 um2. The remaining 12,014 um2 at 58% hold about 6,970 um2 of standard cells, or 0.127 um2 for each of the 55,000 planned instances.

The sizes are set from the first synthesis of each level, at the chosen W, with scan flops and spare cells counted:

1. The partition area is the macro footprint plus the synthesized standard-cell area divided by 0.58.
2. The front-end column width follows from the top's front-end cells and the stack of run SRAMs, and the egress column width from the egress cells and the east pin group.
3. With 10 um channels and the 2:1 outline, the die height is 4h + 30 and its width is the two columns plus the partition width w, so w = 2h + 15 - (front-end width) - (egress width). Together with w x h equal to the partition area, this fixes w and h.
4. The result must still hold one row of eight macros in a partition and one stack of six run SRAMs in the front-end column (a die height of at least 504 um). If it does not, the run SRAMs go into two stacks of three and the front-end column widens.

The outline is then fixed at RTL freeze and joins the specification's limits.

The first synthesis at W = 12 gave these sizes (records in ``runs/``, "First synthesis and the sizing parameter"):

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - First synthesis and floorplan
   * - Partition cells
     - 55,000
     - 53,170 synthesized (commit f20f806 of the earlier history)
   * - Partition standard-cell area
     - 6,970 um2
     - 8,084 um2 synthesized, 8,609 um2 with scan flops
   * - Partition outline at 58%
     - 186 x 125 um
     - 193.968 x 133.380 um (die)
   * - Top cells
     - 35,000
     - 48,907 synthesized (commit 31a1421 of the earlier history)
   * - Top cells at RTL freeze
     - 35,000
     - 60,584 synthesized (RTL of commit ebfb78e, laid out at 3915f2a)
   * - Front-end and egress columns
     - 60 and 19 um
     - 61.45 and 19.0 um
   * - Die
     - 265 x 530 um
     - 276.615 x 553.230 um, channels 5.05 um

The partition's count lies within 4% of its estimate at W = 12, which is the value within 10 to 12 that comes nearest it, so W stays at 12. The top came out 40% over its estimate at the first synthesis, mostly in the front end's sorting network, merge buffers and broadcast stages. The front end's timing work then registered the sorter after every compare-exchange layer and every signal between the merge leaves and the root. These changes, with the longer leaf FIFOs that the flop counts point to, account for about 6,000 of the 11,677 added cells. With the frozen RTL the top synthesizes to 60,584 standard cells, 17,247 of them flops, and 15,302 of its 16,128 inverters sit on flop outputs, because the kit's scan-ready flop has only an inverted output. The planned size of the top is therefore about 60,600 synthesized cells, and layout adds buffers and spare cells up to 88,805 (runs/top-size.rst breaks both down by unit). The function is unchanged.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen as it stands at commit 0c7629d, this repository's first commit. The freeze was made at commit 08ece9a of the earlier history, and the RTL did not change between that commit and 0c7629d, so ``rtl/`` at 0c7629d is the frozen RTL. After it, an RTL change needs a reason from a report, a review or a failing test, named in its commit. The outline below is fixed with it.

One RTL change has followed the freeze: commit ebfb78e keeps the reset synchronizer's test-mode bypass as one kit AND-OR cell for each copy, because sign-off's crossing check of the top's first whole run found ``core_rst_n`` reaching 820 clock-gate enables through a consensus term that synthesis had added to the bypass multiplexer.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derived from
   * - Partition
     - 195.75 x 134.46 um (die)
     - synthesized standard-cell area with scan flops at 58%, plus the eight macros, in the slot's shape of 186 : 125
   * - Channels
     - 8.004 um
     - the stack pitch rounded up to the 0.192 um grid of the M4 and M6 tracks, so that the partitions' pins stay on the top's tracks
   * - Partition stack
     - 561.8 um
     - 4 x 134.46 + 3 x 8.0
   * - Strips above and below the stack
     - 40 um each
     - the width that the columns need (below)
   * - Die
     - 323.19 x 646.38 um
     - the stack, the strips and 2.16 um margins give the height, and the width is half of it
   * - Front-end column
     - 75.3 um
     - 6 um west strip, two SRAM columns of 16.72 um with a 5 um channel, 30.9 um for the merge logic and the broadcast stages
   * - Egress column
     - 50 um
     - the egress block and its pair and egress pins

The columns' widths come from routing, not from cell area: the top's cells fill 13% of the area that the partitions and SRAMs leave. With the columns at 62 and 19 um (die 280.4 x 560.8 um) the detailed route did not converge (53,536 markers). With the egress column at 28 to 44 um the egress block left 2,192 to 12,269 crowded grid edges after global route; at 50 um, with the die 313.2 um wide, none. At that width the router still stalled near 800 markers in the 20.9 um beside bank B's pins, where the merge logic meets the broadcast stages, and 40 um strips, which widen the front-end column by 10 um, brought it under 110 (runs/top-floorplan.rst).

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the level's own registers. The port registers must therefore sit within the tolerance of sign-off's clock check of that mean, so that a common insertion delay cancels. At the top the tree is balanced on estimated wires, and once routed it left the egress column's leaves up to 44 ps ahead of the mean at SS. Two stages on the routed top hold the port registers to the mean: one puts a buffer, sized for the mean, ahead of the port registers of each leaf more than 15 ps early, before the repairs; a later one moves the clock pin of a port register still over 35 ps away onto a nearer leaf (``runs/mended-layout.rst``).

.. list-table::
   :header-rows: 1

   * - Top ports
     - Clock
     - Outside the block, in and out
     - Left inside, after 27 ps uncertainty
   * - ``ingest_t*``
     - ``core_clk``
     - 40%, 364 ps
     - 518 ps
   * - ``ahb_h*``, ``irq``
     - ``fabric_clk``
     - 50%, 1,250 ps
     - 1,223 ps
   * - ``egress_t*``
     - ``core_clk``
     - 591 ps
     - 291 ps
   * - ``scan_*``, ``scan_en``, ``test_mode``
     - Shift clock
     - 50% of 10 ns
     - 4,973 ps

Every top port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load, and has a buffer of its own at the pin.

The egress ready path
~~~~~~~~~~~~~~~~~~~~~

``egress_tdata``, ``egress_tkeep``, ``egress_tlast`` and ``egress_tvalid`` come from the output slice's flops at the pins, and leave the block within 909 - 591 - 27 = 291 ps of the clock. ``egress_tready`` is not registered first, because a slice that registers the ready at the pin either takes a beat twice or runs at half rate. Instead it must steer the output slice within the same 291 ps.

The output slice has no clock gate, because a gate checks its enable at its clock pin, earlier than its flops by the delay of its sub-tree. ``kmb_egress`` builds it (``kmb_egress_slice`` with ``GATED`` 0 and ``GROUP_BITS`` 32) from a 289-bit output register and a skid register of the same width, in ten groups of up to 32 bits. Each group has its own copy of the slice's two occupancy flops. A group's output register takes its load enable on the data path. The enable is ``egress_tready`` or not ``tvalid`` as the group's copy holds it, so the register loads whenever it is free. What it takes while the slice is empty is never shown as valid.

``egress_tready`` therefore drives ten enable trees of at most 32 flops each. It also drives the next-state logic of the slice's three state flops (``tvalid``, the skid register's valid and the upstream ready), of the twenty occupancy copies and of the flop that reports a completed chunk. The egress pins are grouped around ``egress_tready`` on the east edge, and the port buffer, the enable logic and the state flops sit beside it. The routed top's timing at the slow corner is the check.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets follow from the top floorplan and are not part of the specification's limits. Every partition input comes from a top register stage placed beside the partition, and every output goes into a register slice beside it. Each side of the boundary therefore gets about 200 ps outside the partition (22% of the period), for the top flop's clock-to-output and the short wire, or for the wire and the top flop's setup. That leaves 909 - 200 - 27 = 682 ps inside the partition for each port path. The same 200 ps apply to the scan and control ports. Hold at these ports is repaired at the top's registers, so the partition takes an early delay of 0.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the west edge. The top builds a trunk down the front-end column to each partition's clock pin on its west edge, and balances the partitions' insertion delay, read from their timing views, against its own port, broadcast and egress registers. The egress column takes its clock from the same trunk, carried across in a channel. SRAM clock pins join the register tree rather than a separate macro tree. ``fabric_clk`` also enters on the west and has a small tree for ``kmb_regs`` and the fabric-side synchronizers near the west pins. Flat timing across the hierarchy, with both levels' netlists and parasitics, is one of the project's own scripts.

Power
-----

Each partition's grid runs up to M6, with its supply pins on M6 straps. The top adds M7 straps that feed the partitions from above and the top's own logic. Each SRAM takes its supply from its M4 stripes through straps above it.

The specification allows a static IR drop of 2% per rail. A cell in a partition sees the drop across the top's grid down to the partition's supply pins plus the drop across the partition's own grid, so the two add, and the limit is split 1% to the partition and 1% to the top. Each level is checked against its 1% at the workload's power.

Sign-off's static analysis of the top takes each partition as one load and applies its power where the partition's M6 supply straps cross its centre line; from there the current runs along each strap to the nearest M7 strap. The top's M7 straps, 0.544 um wide in VDD and VSS pairs at an 8.64 um pitch, are therefore placed so that one pair stands 0.512 um either side of the partitions' common centre line (x = 174.231 um). With the pair 2.7 um off the line, the second whole sign-off run of the top read 1.50% there (``runs/top-closure.rst``).

Each SRAM counts 6 mW, so the macros draw 8 x 6 = 48 mW in each partition, 6 x 6 = 36 mW at the top and 38 x 6 = 228 mW in the block. Over a partition's 23,250 um2 the macros alone are about 2 W/mm2, so the straps over the macro row carry most of a partition's current.

Spare cells
-----------

Each level holds spare cells making up 2 to 3% of its standard-cell area, in clusters on a grid dense enough that no instance is more than 50 um from a cluster. On a square grid of pitch p the farthest point from a cluster is p/sqrt(2) away, so the pitch is at most about 70 um. A partition of 186 x 125 um then needs a grid of 3 x 2 clusters, and each 530 um column at the top needs eight clusters along its length. A cluster that would fall on a macro moves to the nearest free rows, and the 50 um rule is checked on the placed design. At the first estimate, 2 to 3% of a partition's 6,970 um2 is 140 to 210 um2, or about 23 to 35 um2 for each of six clusters. The cluster contents are scaled from the synthesized area of each level.

A cluster holds scan flops, NAND2, NOR2, AOI21, AOI22, OAI21, OAI22, OR2 and XOR2 gates, inverters, buffers, and tie-high and tie-low cells. Every spare input is tied low by a tie-low cell of its own cluster. Spare logic and tie cells are dont_touch, so that no optimization removes or resizes them. Spare flops are not dont_touch at either level, because a dont_touch flop stops the clock tree builder.

In the partition a spare flop's clock pin is tied low with its other inputs, so every spare flop is off the clock tree. A metal change that takes one connects its clock pin to an existing leaf net nearby.

At the top, the flops of the column clusters and of the clusters near ``kmb_regs`` and ``kmb_ingest`` hang on leaves of their domain's ungated tree, so that revision B can use them without touching the tree. The exception is the four end-strip clusters described below, whose flops have their clock pins tied low as in the partition. The clusters near ``kmb_regs`` and ``kmb_ingest`` hold at least eight flops between them, at least four in each, for revision B's overflow crossing. They are placed beside flops on ungated leaf clock nets of their domain (fabric near ``kmb_regs``, core near ``kmb_ingest``).

At the top the clusters stand on three columns, west of the SRAMs, between the SRAMs and the partitions, and in the egress column, at most 60 um apart along each, and the flops of these clusters join the ungated core tree when it is built. The strips above and below the partition stack lie too far from those columns for the clock tree's buffers there, so each strip gets two more clusters, at a third and at two thirds of the partitions' width, added on the routed design with their flops' clock pins tied low (``runs/top-closure.rst``).

Revision B
----------

Revision B is a metal-only respin of revision A with two changes, each of at most 30 gates drawn from spare cells already placed. Revision A provides for both from the start.

Equal maxima
~~~~~~~~~~~~

In revision B, when both window maxima are equal, both windows advance (Frostline-KMB interface, section The join). The change is in ``kmb_join``, on the advance loop. Every replica of the stream window's last-lane compare is built in revision A as ``less | (equal & enable)``, with ``equal`` taken from the live window registers in the same cycle as ``less``. ``enable`` comes from a dont_touch tie-low cell behind the wrapper ``kmb_revb_tie``. Revision B moves the ``enable`` net to a spare tie-high cell in metal, so it adds no gate delay and uses one spare cell. The decode's priority for the last-lane compare keeps exactly one select active in both revisions.

Revision A's timing must cover the ``equal`` path as if ``enable`` were high. The flow's repair and the sign-off timing therefore run a second pass at every corner with the tie's output set to 1 by case analysis. That pass must find timing paths through the ``equal`` input of every replica. If it finds none, synthesis has removed the term, and the pass fails.

Overflow status
~~~~~~~~~~~~~~~

In revision B, a chunk of more than 3,072 voxels sets a sticky bit, ``STATUS.overflow``, which is ORed into ``irq`` (Frostline-KMB interface, section Registers). Revision A already has:

- the overflow condition, as a kept net in ``kmb_ingest``,
- ``STATUS`` bit 3, reserved and reading 0,
- kept flops for the ``STATUS`` read select and write strobe, because ``STATUS`` already has write-one-to-clear bits.

Revision B crosses the event with a four-phase request and acknowledge, not a toggle, so a reset of either domain alone creates no event and an overflow of one cycle is never missed. The core request flop is set by the overflow and cleared by the synchronized acknowledge. The fabric side sets the sticky bit on the synchronized request, raises the acknowledge, and clears the sticky bit on a write of one. That is about seven flops (three in the core, four in the fabric domain) and ten to fifteen gates.

A spare flop used by revision B takes its clock from an existing ungated leaf net of its domain. A leaf behind a clock gate can stop while the request is high, which leaves the request stuck and ``irq`` asserted. The flop also joins an existing scan chain of its domain next to it, with its scan enable moved to the ``scan_en`` net.

What stays frozen
~~~~~~~~~~~~~~~~~

No cell is added, moved, resized or swapped, and the placement, the clock tree and the power grid stay as in revision A. Each change is a script on revision A's routed database, proved equivalent to the changed RTL, and signed off again with the same limits and a frozen table. The layer-by-layer comparison of the two GDS files must show changes on metal and via layers only.

Revision B as built
~~~~~~~~~~~~~~~~~~~

The RTL of revision B is revision A's with the patch ``eco/revb.patch``, which make applies to a copy under ``build/revb/rtl``. The patch changes four files. ``kmb_revb_tie`` holds a tie-high cell, ``kmb_status`` adds the core request flop, ``kmb_regs`` adds the sticky bit, its read and its term in ``irq``, and ``kmb_top`` adds the two synchronizers, which use the parameter of ``kmb_sync`` that leaves out the reset. The synchronizer stages and the acknowledge flop of the overflow crossing have no reset, because the spare scan flops have none, and no gate is spent to add one. They run on through a reset of either domain, which is safe because their sources are reset and settle within two cycles.

The metal change is a script at each level, ``flow/kmb_join/revb.tcl`` and ``flow/kmb_top/revb.tcl``, on revision A's routed database. Each script finds its objects by query, reconnects the pins, removes the wires of every net that changed, and routes them again with the global router in incremental mode and the detailed router. It fails if a spare cell it needs is missing or in use, or if the router leaves a marker.

In the partition the enable net of the window decode (15 readers) moves from ``u_window.u_revb_tie.u_tie`` to the nearest free spare tie-high cell, 18.2 um away. The tie-low cell stays in place with its output open.

At the top the change takes 22 spare cells from two clusters:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Domain and leaf
     - Cells
     - Function
   * - The west column cluster nearest the driver of ``overflow_event``
     - ``core_clk``, an ungated leaf
     - 3 scan flops, NOR2, OAI21, inverter, BUFx4, BUFx2
     - Request flop, with next state ``rst_n & (overflow_event | request & ~acknowledge)``, the acknowledge's two synchronizer stages, and a buffer in the scan link from the second stage to the request flop
   * - The cluster beside ``kmb_regs``
     - ``fabric_clk``, an ungated leaf
     - 4 scan flops, 4 NAND2, 2 AOI21, 2 inverters, BUFx2, BUFx4
     - The request's two synchronizer stages, the acknowledge flop, the sticky bit, the port buffer of ``ahb_hwdata[3]``, the OR into read data bit 3 ahead of its port buffer, and the OR into the next state of ``irq``

The spare flops have only an inverted output, so the sticky bit, the first request stage, the acknowledge flop and the second acknowledge stage hold the inverse of their RTL value. The two clusters stand about 200 um apart. An SDFHx1 output driving that distance reached 377 ps of slew at SS against the 320 ps limit, so a spare BUFx4 drives each crossing wire. The core flops join scan chain 0 and the fabric flops chain 15, each in data order ahead of a flop of the same domain, so that a first synchronizer stage feeds only the second. The core cluster's flops hang on two leaves of revision A's tree, and the scan link from the second acknowledge stage into the request flop, on the later leaf, missed hold at FF by 0.13 ps on main's layout, so a spare BUFx2 sits in that link. The script writes the chain list of revision B for the scan shift check.

The script picks each cluster by query: it takes only clusters whose spare flops sit on a leaf net of the ungated tree of the right clock, and of those the one nearest the logic it serves.
