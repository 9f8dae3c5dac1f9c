Frostline-KMB interface
=======================

Frostline-KMB takes the active voxels of one lidar tile chunk on an AXI4-Stream, and returns the kernel map for 3x3x3 submanifold convolution as index pairs on a second AXI4-Stream. Control and status registers sit on AHB-Lite in the fabric clock domain. This document gives what you can see at the ports and registers of ``kmb_top``, and the ports of the hardened partition ``kmb_join``. It is written so that you can verify the block from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.1 GHz (909 ps). Every stream port is sampled on its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low, may be asserted and released at any time.
   * - ``fabric_clk``
     - in
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``. The AHB-Lite port and ``irq`` use it.
   * - ``fabric_rst_n``
     - in
     - Fabric reset, active low. It must be asserted and released synchronously to ``fabric_clk``, as AHB-Lite requires.

Core reset
~~~~~~~~~~

``core_rst_n`` passes through a reset synchronizer. The core logic enters reset at the second rising edge of ``core_clk`` after ``core_rst_n`` falls, and leaves it at the fourth rising edge after ``core_rst_n`` rises, or the fifth when the rise falls within the synchronizer's capture window of an edge. While ``test_mode`` is high the synchronizer is bypassed and ``core_rst_n`` acts directly as a synchronous reset.

While the core logic is in reset, ``ingest_tready`` and ``egress_tvalid`` are low. Both change only just after a rising edge of ``core_clk``, never in the middle of a cycle. A beat accepted on ``ingest_*`` before the core logic enters reset belongs to the chunk that the reset drops. While the core logic is in reset, the source may withdraw a beat that was not taken.

A core reset alone drops every chunk in flight, in the sorter, in the partitions and in the egress queues. You (the stream source and the stream consumer) must abandon the interrupted chunk:

- The first ingest beat accepted after the reset starts a new chunk, with arrival index 0. Beats of the interrupted chunk that the source sends after the reset are taken as a new chunk.
- Pairs of the interrupted chunk that left on ``egress_*`` before the reset are never followed by a ``tlast`` beat. The consumer must discard them. The first egress beat after the reset belongs to the first chunk ingested after the reset.

The register file keeps its values through a core reset. ``CTRL.halt`` acts on the core through the reset, so while it is set ``ingest_tready`` stays low after the reset too. ``STATUS.busy`` and ``STATUS.halted`` read 0 from at most four fabric cycles after the core logic enters reset, until the core leaves it. A chunk whose ``tlast`` beat leaves ``egress_*`` fewer than 16 core cycles before the core logic enters reset may be missing from ``CHUNKS`` and ``STATUS.done``.

Fabric reset
~~~~~~~~~~~~

``fabric_rst_n`` is the synchronous reset of every fabric-domain register. From the first rising edge of ``fabric_clk`` at which it is low, every register reads its reset value, ``irq`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. A transfer whose address phase falls in the first ``fabric_clk`` cycle after ``fabric_rst_n`` rises is taken normally.

A fabric reset alone clears the register file and the interrupt. The core goes on: it finishes every chunk that it holds, and ``CTRL.halt`` reads 0 on the core side within four core cycles. A chunk that ends while the fabric domain is in reset is counted in ``CHUNKS`` and sets ``STATUS.done`` once the reset ends, within 16 fabric cycles. A chunk whose ``tlast`` beat leaves egress fewer than 16 fabric cycles before ``fabric_rst_n`` falls is counted either before the reset, which clears it, or after the reset.

The fabric domain takes the core's count of completed chunks as its new start while the core logic is in reset, and for 12 core cycles after. If the core logic enters reset at least two fabric cycles before the last rising edge of ``fabric_clk`` at which ``fabric_rst_n`` is low, the chunks that ended earlier in that fabric reset are therefore not counted. If it enters later, they may be counted. At power-up, assert ``core_rst_n`` with both clocks running, and release ``fabric_rst_n`` no earlier than 8 fabric cycles after the core logic enters reset. Otherwise ``CHUNKS`` and ``STATUS.done`` can count chunks that never ended.

Ingest stream
-------------

``ingest_*`` is an AXI4-Stream slave in the ``core_clk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ingest_tvalid``
     - 1
     - Beat valid.
   * - ``ingest_tready``
     - 1
     - Beat accepted when both are high at a rising edge of ``core_clk``.
   * - ``ingest_tdata``
     - 128
     - Four coordinate lanes of 32 bits. Lane ``k`` is ``tdata[32k+31:32k]``.
   * - ``ingest_tkeep``
     - 16
     - Byte qualifiers. Lane ``k`` carries a coordinate when ``tkeep[4k]`` is high. The other bits are ignored.
   * - ``ingest_tlast``
     - 1
     - Last beat of a chunk.

Coordinate lane format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - x, 0 to 127
   * - 14:8
     - y, 0 to 127
   * - 21:16
     - z, 0 to 63
   * - 7, 15, 31:22
     - ignored

A beat carries ``n`` coordinates, where ``n`` is the number of lanes whose ``tkeep[4k]`` is high (0 to 4). The block takes them from lanes 0 to ``n-1``, so you should set the lane qualifiers as a prefix. A chunk is every beat up to and including a beat with ``tlast`` high. The coordinate in lane ``k`` of a beat gets the arrival index ``m + k``, where ``m`` is the number of coordinates accepted earlier in the same chunk.

A chunk holds at most 3,072 voxels. Coordinates past the 3,072nd are dropped: the beats are accepted, the coordinates are discarded, and the chunk completes with its first 3,072 voxels. Revision B also sets ``STATUS.overflow``.

A chunk with no coordinates (a single beat with ``tlast`` high and no lane qualified) is a valid empty chunk. It produces one egress beat, with ``tkeep`` all low and ``tlast`` high.

Coordinates within a chunk are expected to be distinct. A chunk with a repeated coordinate is processed without hanging, and the pairs that it produces are defined below under `Repeated coordinates`_.

``ingest_tready`` is low while the core logic is in reset, while the sorter cannot take the beat, while the chunks held in the block leave no room for another, and between chunks while ``CTRL.halt`` is set. At full rate one beat is accepted every cycle. At full rate the sorter takes a chunk of n voxels about every n + 100 cycles, and a full chunk at most every 3,200 cycles, so ``ingest_tready`` can be low for part of each chunk period.

Egress stream
-------------

``egress_*`` is an AXI4-Stream master in the ``core_clk`` domain. ``egress_tdata``, ``egress_tkeep`` and ``egress_tlast`` come straight from flip-flops. ``egress_tvalid`` is a flip-flop ANDed with the core's internal reset, which also comes from a flip-flop. Once ``egress_tvalid`` is high, the beat is held unchanged until it is taken, except by a core reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``egress_tvalid``
     - 1
     - Beat valid.
   * - ``egress_tready``
     - 1
     - The consumer takes the beat when both are high at a rising edge of ``core_clk``. It may be held high or toggled in any pattern, every cycle included.
   * - ``egress_tdata``
     - 256
     - Eight pair slots of 32 bits. Slot ``s`` is ``tdata[32s+31:32s]``.
   * - ``egress_tkeep``
     - 32
     - ``tkeep[4s+3:4s]`` is ``4'b1111`` when slot ``s`` holds a pair, else ``4'b0000``.
   * - ``egress_tlast``
     - 1
     - Last beat of a chunk.

Pair slot format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - output index: the arrival index of the output voxel
   * - 23:12
     - input index: the arrival index of the input voxel
   * - 28:24
     - offset code
   * - 31:29
     - zero

The pairs of a beat fill slots 0 to ``n-1``, with ``n`` from 1 to 8. A slot without a pair reads zero. Every beat but the last of a chunk holds at least one pair. The last beat of a chunk has ``tlast`` high. It holds pairs, or it holds none and has ``tkeep`` all low. A chunk with no pairs produces exactly one beat, with ``tkeep`` all low and ``tlast`` high.

Chunks leave in the order in which they arrived: every pair of chunk ``n`` leaves before the ``tlast`` beat of chunk ``n``, and before any pair of chunk ``n+1``. The order of pairs within a chunk, and how they are grouped into beats, is free.

The kernel map
--------------

Keys and offsets
~~~~~~~~~~~~~~~~

Each coordinate becomes a 32-bit entry: a 20-bit key ``{x, y, z}`` (x in bits 19:13, y in 12:6, z in 5:0) and its 12-bit arrival index. Adding a kernel offset ``d = (dx, dy, dz)`` to a coordinate that stays inside the tile adds ``dx*8192 + dy*64 + dz`` to its key.

The offset code of ``d`` is ``9*(dx+1) + 3*(dy+1) + (dz+1)``, from 0 to 26. Code 13 is the identity offset, which is never emitted, because the consumer treats every voxel as its own centre. The code of ``-d`` is ``26 - code(d)``.

Pairs
~~~~~

For every pair of voxels ``o`` and ``i`` of one chunk with ``i = o + d`` for a non-identity offset ``d``, the block emits the pair (``code(d)``, input index of ``i``, output index of ``o``). It follows that each such neighbour relation gives two pairs, one for ``d`` and one for ``-d``. With distinct coordinates a chunk whose voxels have on average ``k`` neighbours gives ``k`` pairs per voxel.

The thirteen offsets with a positive first non-zero component (codes 14 to 26) are split over the four partitions by ``part_index``:

.. list-table::
   :header-rows: 1

   * - ``part_index``
     - Codes
     - Offsets
   * - 0
     - 14, 15, 16, 17
     - (0,0,1), (0,1,-1), (0,1,0), (0,1,1)
   * - 1
     - 18, 19, 20
     - (1,-1,dz) for dz = -1, 0, 1
   * - 2
     - 21, 22, 23
     - (1,0,dz)
   * - 3
     - 24, 25, 26
     - (1,1,dz)

Each partition emits the pairs of its offsets and of their negations.

The sorted list
~~~~~~~~~~~~~~~

The top sorts a chunk's entries by key, and entries with equal keys by arrival index. Each partition keeps two copies of the sorted list: the stream copy and the list copy.

The join
~~~~~~~~

For each of its offsets ``d``, a partition walks two windows of ``W`` entries (``W`` is ``JOIN_LANES``) along the sorted list. The stream window holds entries ``s`` to ``s+W-1`` of the sorted list with ``d`` added: each stream entry carries the shifted key ``key + dx*8192 + dy*64 + dz`` (an integer that may fall outside 0 to 2^20-1) and an edge flag, set when ``x+dx``, ``y+dy`` or ``z+dz`` leaves the tile. An entry with the edge flag stays in the window and counts in the advance. It drops out of the matches only. The list window holds entries ``l`` to ``l+W-1`` with their own keys. A position at or past the chunk length ``n`` holds an end marker that compares greater than every key.

Starting with ``s = l = 0``, and while ``s < n`` and ``l < n``, each step does the following:

1. Matches: for every stream lane ``i`` that holds an entry without the edge flag, the lowest list lane ``j`` whose key equals the stream lane's shifted key (if any) gives a match. The stream entry is voxel ``o``, the list entry is voxel ``i = o + d``, and both pairs of the relation are emitted.
2. Advance: let ``maxS`` and ``maxL`` be the keys in the last lane of each window. The list advances by the number of list lanes whose key is at most ``maxS``. The stream advances by ``W`` when its last lane's key is less than ``maxL``, and otherwise by the number of stream lanes whose key is less than ``maxL``. Revision B: the stream advances by ``W`` when its last lane's key is less than or equal to ``maxL``. With equal maxima, revision A therefore moves the list window by ``W`` and the stream window only past its entries below ``maxL``. Revision B moves both by ``W``.

Every step advances at least one window by ``W`` entries, so an offset takes at most ``2n/W`` steps.

With distinct coordinates the walk finds every relation exactly once, and the pairs are exactly those defined under `Pairs`_.

Repeated coordinates
~~~~~~~~~~~~~~~~~~~~

With a repeated coordinate, the block emits exactly the pairs that the walk above finds, with both the sort order and the walk taken as defined, for the block's ``W``. This can leave out some relations of the repeated voxels, and it depends on ``W`` and the revision. No pair is emitted twice, and the block never hangs. The reference model computes the same set.

Registers
---------

The register file is an AHB-Lite slave in the ``fabric_clk`` domain, with no wait states. ``ahb_hreadyout`` is always high and ``ahb_hresp`` always OKAY.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ahb_hsel``
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``ahb_htrans``
     - 2
     - A transfer is taken when ``htrans[1]`` (NONSEQ or SEQ), ``hsel`` and ``hready`` are high.
   * - ``ahb_hwrite``
     - 1
     - Write.
   * - ``ahb_hsize``
     - 3
     - Only word writes (``hsize`` = 2) change a register. Narrower writes are ignored. Reads of any size return the whole word.
   * - ``ahb_hwdata``
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - 1
     - Bus ready from the interconnect.
   * - ``ahb_hreadyout``
     - 1
     - Always high.
   * - ``ahb_hresp``
     - 1
     - Always low (OKAY).
   * - ``ahb_hrdata``
     - 32
     - Read data, in the data phase, of the register as it stands in that cycle, that is, after the edge that takes the address phase.
   * - ``irq``
     - 1
     - Level interrupt: ``STATUS.done & CTRL.done_irq_en``, and in revision B also ``STATUS.overflow``, from a flip-flop that changes in the same cycle as the status bits and ``CTRL.done_irq_en``.

Register map:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x4B4D_4201
     - Block identifier.
   * - 0x004
     - ``CTRL``
     - 0 ``halt``
     - RW
     - 0
     - When set, ``ingest_tready`` stays low from the end of the current chunk, so no new chunk starts. A chunk already started is taken to its end.
   * -
     -
     - 1 ``done_irq_en``
     - RW
     - 0
     - Enables ``STATUS.done`` onto ``irq``.
   * -
     -
     - 31:2
     - RO
     - 0
     -
   * - 0x008
     - ``STATUS``
     - 0 ``busy``
     - RO
     - 0
     - The core holds at least one chunk, from its first accepted ingest beat until its ``tlast`` beat leaves egress.
   * -
     -
     - 1 ``halted``
     - RO
     - 0
     - ``CTRL.halt`` has taken effect: the ingest port is idle between chunks.
   * -
     -
     - 2 ``done``
     - W1C
     - 0
     - Set when a chunk's ``tlast`` beat leaves egress.
   * -
     -
     - 3 ``overflow``
     - W1C
     - 0
     - Revision B: set when a chunk has more than 3,072 voxels. Revision A: reads 0, writes are ignored.
   * -
     -
     - 31:4
     - RO
     - 0
     -
   * - 0x00C
     - ``CHUNKS``
     - 15:0
     - RO
     - 0
     - Number of chunks whose ``tlast`` beat has left egress since the fabric reset, modulo 2^16.
   * -
     -
     - 31:16
     - RO
     - 0
     -
   * - other
     -
     - 31:0
     - RO
     - 0
     - Reads 0. Writes are ignored.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A read in the cycle after a write to the same register returns the written value.
- A write of one to ``STATUS.done`` in the same cycle as a new chunk completion leaves the bit set. The same holds for ``STATUS.overflow`` in revision B.
- ``STATUS.busy`` and ``STATUS.halted`` pass through two-stage synchronizers, so they lag the core by two to three fabric cycles. Both read 0 in the first two fabric cycles after ``fabric_rst_n`` rises, while their synchronizers refill.
- A change of ``CTRL.halt`` reaches the core within four core cycles. A chunk whose first beat is accepted in that time is taken to its end.
- ``CHUNKS`` and ``STATUS.done`` follow each ``tlast`` beat within 16 fabric cycles. Chunk completions closer together than that are all counted, in one step when several arrive in the same fabric cycle.

Overflow status in revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An overlong chunk raises a request in the core, which crosses into the fabric domain by a four-phase handshake. ``STATUS.overflow`` and ``irq`` are set while the request is seen there.

- ``STATUS.overflow`` is set within 8 fabric cycles after ingest accepts the first beat that carries a voxel past the 3,072nd. A chunk of 3,073 voxels, with a single such voxel, sets it.
- The bit is held set while the request is up. The request stays up while ingest accepts such beats in consecutive core cycles, so a write of one then leaves the bit set. It ends at most 12 fabric cycles after the chunk's last such beat, or after the core logic enters reset. A write of one before then may leave the bit set, and a write of one after it clears the bit. Clear it once ``STATUS.done`` shows that the chunk has completed.
- ``irq`` is ``STATUS.done & CTRL.done_irq_en | STATUS.overflow``, from a flip-flop that changes in the same cycle as the status bits and ``CTRL.done_irq_en``. ``CTRL.done_irq_en`` does not mask the overflow.
- A core reset alone leaves ``STATUS.overflow`` as it is and sets nothing. An overlong beat accepted fewer than 8 core cycles before the core logic enters reset may be lost.
- A fabric reset alone clears ``STATUS.overflow`` and ``irq``, and the handshake runs on through it. An overflow whose request is still up when ``fabric_rst_n`` rises sets the bit again, within 4 fabric cycles.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable. It also opens every clock gate.
   * - ``test_mode``
     - 1
     - Bypasses the core reset synchronizer. Low in functional operation.
   * - ``scan_in``
     - 16
     - Chain inputs.
   * - ``scan_out``
     - 16
     - Chain outputs. Chains 0 to 14 hold core-domain flip-flops, chain 15 the fabric-domain ones.

In the ``shift`` mode both clocks run at 100 MHz, ``test_mode`` is high, and both reset ports are held high. ``scan_en`` is high while the chains shift and may change between shift and capture, with half of the shift period for its path.

Partition ports
---------------

``kmb_join`` has these ports. Every signal is in the ``core_clk`` domain and comes from a flip-flop on the driving side.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``core_clk``
     - 1
     - in
     - Core clock.
   * - ``core_rst_n``
     - 1
     - in
     - Synchronous reset, active low, already synchronized by the top.
   * - ``part_index``
     - 2
     - in
     - Partition number, tied at the top. Selects the offsets.
   * - ``bcast_valid``
     - 1
     - in
     - A row of the sorted list this cycle.
   * - ``bcast_last``
     - 1
     - in
     - Last row of the chunk.
   * - ``bcast_length``
     - 12
     - in
     - Chunk length in entries (0 to 3,072), valid with every row.
   * - ``bcast_row``
     - 384
     - in
     - Twelve entries in sorted order, entry ``e`` in bits ``32e+31:32e`` as ``{key, index}``.
   * - ``pair_valid``
     - 1
     - out
     - A pair beat.
   * - ``pair_ready``
     - 1
     - in
     - The top takes the beat when both are high.
   * - ``pair_data``
     - 256
     - out
     - Eight slots in the egress format, with bit 29 of each slot set when the slot holds a pair, and bit 30 of slot 0 set on the chunk's end record.
   * - ``stat_join_done``
     - 1
     - out
     - One-cycle pulse when the partition has finished the join of the chunk it holds and can take the next broadcast.
   * - ``stat_backlog``
     - 10
     - out
     - Pair beats waiting in the partition.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 16, 16
     - in, in, in, out
     - As at the top.

A chunk of ``n`` entries is broadcast as ``max(1, ceil(n/12))`` rows. Entries past ``n`` in the last row are ignored. The top starts a broadcast only after every partition has pulsed ``stat_join_done`` for the previous one, or since reset. Each partition ends every chunk with exactly one end record: the last pair beat of the chunk with bit 30 of slot 0 set, or a beat with no pairs and that bit set. The end record leaves the partition after every other beat of its chunk, and no beat of the next chunk leaves before it.
