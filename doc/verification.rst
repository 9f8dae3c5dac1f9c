Frostline-KMB verification
==========================

Frostline-KMB is verified by one self-checking testbench, ``tb/kmb_tb.sv``, that drives ``kmb_top`` at its ports and judges every egress beat against the reference model (``model/kmb_model_pkg.sv``). The hardened partition ``kmb_join`` has no bench of its own at sign-off. It is tested in place, at ``dut.u_join0`` and its three copies, by the same bench. Sign-off builds the bench in Verilator and runs it on the RTL, on the netlists, with coverage and with mutants.

The testbench
-------------

The source side queues chunks of voxels and sends them as ingest beats. Each chunk carries its expected pairs, which the reference model computes from the same lanes with the join walk of the Frostline-KMB interface (section The join), for the block's ``JOIN_LANES`` and revision. The consumer side takes egress beats, collects each chunk's pairs until its ``tlast`` beat, sorts them and compares them with the expected set. Pair order within a chunk is free, so only the set is compared.

Every run makes these checks in every cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Fails when
   * - Pair set
     - A chunk misses a pair, holds an extra one or repeats one.
   * - Beat format
     - A slot has a partial ``tkeep`` nibble, bits 31:29 set, offset code 13 or above 26, a pair after an empty slot, or an empty slot with data. A beat other than the last has no pair. A chunk with no pairs takes more than one beat.
   * - Chunk order
     - A beat arrives while no chunk is outstanding, or a chunk never completes.
   * - Egress hold
     - ``egress_tvalid`` falls, or the beat changes, before the consumer takes it (outside a core reset).
   * - Reset behaviour
     - ``ingest_tready`` or ``egress_tvalid`` is unknown after reset or high while the core is in reset, or an ingest beat is accepted then.
   * - AHB-Lite
     - ``ahb_hreadyout`` is low, ``ahb_hresp`` is not OKAY, ``irq`` is unknown or high in fabric reset, or a register reads other than the register map gives.
   * - Watchdog
     - The run passes 400,000 core cycles, or 12,000 cycles go by with chunks outstanding and no ingest or egress progress.

Runs
----

Sign-off runs the bench once for each entry of the bench's plusargs in ``design.json`` and ``designs/kmb_join.json`` (the same eleven runs at both levels). A run passes when its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - ``+test``
     - Stimulus and run-specific checks
     - Design review
   * - ``workload``
     - Four evenly spread full chunks, two walls of constant x, two of constant y, and three alternating chunks, with ``egress_tready`` high. Prints ``FIGURE chunk_cycles N`` and fails when N is over the goal of 4,096 cycles.
     - R1, R2
   * - ``random``
     - Twelve random boxes with random lane qualifiers, gaps, empty last beats and ``egress_tready`` high 30 to 100% of cycles.
     - R5
   * - ``toggle``
     - ``egress_tready`` toggling every cycle in both phases.
     - R5, R6
   * - ``short``
     - A full chunk, then chunks of 3,071, 1, 5 and 13 voxels right behind it, one with a voxel at (127,127,63).
     - R3
   * - ``edges``
     - Voxels at the tile's corners and edge midpoints with their neighbours, and runs of eleven voxels just inside the far x and y faces. In the face runs the first stream window ends past the tile while the list window is still full.
     - R3
   * - ``sparse``
     - A chunk with no neighbours, empty chunks, chunks whose pairs fall in one partition, chunks that end on a beat with no lanes, and a backlog check. For the check, egress is stalled behind 201 beats of partition 3 and 151 of partition 0, and at least 36 of the 40 beats after the first four must come from partition 3, which has the most beats waiting (Frostline-KMB plan, section Egress).
     - R1, R4
   * - ``repeat``
     - Repeated coordinates, and an overlong chunk of 3,200 voxels. Checks ``STATUS.overflow`` for the revision.
     - R10
   * - ``slab``
     - Eight slabs at alternating x, in order and shuffled.
     - R2
   * - ``core_reset``
     - A core reset in mid-traffic, register reads in and after it, the first ingest beat after it, and a second reset through ``test_mode``.
     - R8
   * - ``fabric_reset``
     - Two fabric resets in mid-traffic, with reads and writes in the first fabric cycle after each, and ``CHUNKS`` and ``irq`` after them.
     - R8
   * - ``regs``
     - Reset values, the address map, ignored writes (narrow, BUSY, IDLE, unselected, unready), read after write, busy, done, ``irq`` and halt.
     - R8

Running it
----------

You run the bench as sign-off judges it with ``make test``, which also checks the reference model. Coverage and mutants have targets of their own, one sign-off run per level:

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Command
     - Runs
     - Output folder
   * - ``make coverage``
     - ``signoff run signoff/LEVEL.toml --only coverage -j 4`` for ``kmb_top`` and ``kmb_join``
     - ``build/coverage/LEVEL``
   * - ``make mutants``
     - ``signoff run signoff/LEVEL.toml --only mutants -j 4`` for both levels
     - ``build/mutants/LEVEL``

``CHECK_OUT`` moves the folders (``make coverage CHECK_OUT=build/mine``), and ``coverage-kmb_top``, ``mutants-kmb_join`` and so on run one level. A target fails when sign-off's verdict is FAIL.

Coverage
--------

Sign-off counts every line and branch of the RTL that the runs reach, with each module's instances counted as one, and leaves out constant functions and code that parameters switch off. The bar is 90% of lines and 90% of branches. These figures come from the runs named in the table.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Level
     - Lines
     - Branches
     - Run
   * - ``kmb_top``
     - 100% (1,089 of 1,089)
     - 100% (377 of 377)
     - ``make coverage``, on commit 2c2eeac
   * - ``kmb_join``
     - 100% (400 of 400)
     - 100% (125 of 125)
     - ``make coverage``, on commit 2c2eeac

One branch is left out at both levels: the first arm of the write column's wrap in ``kmb_join_compact`` (``column_sum >= 2 * LANES``, lines 239 to 241), which cannot be reached. The column sum is the write column (at most ``LANES - 1``) plus the couples stored in the cycle. Without a chunk end that is at most ``LANES`` couples. With a chunk end it is the pad alone, at most four, because the end arrives one cycle after the last window has left the match array, with no hits beside it. The sum therefore stays below ``2 * LANES`` for every ``JOIN_LANES`` from 4 up. Both sign-off configurations exclude this branch under ``[[coverage.exclude]]`` with that reason. Before the exclusion, on commit 8a0edca, the top reached 99.72% of lines and 99.73% of branches, and the partition 99.26% and 99.21%.

Note that a coverage build of Verilator 5.046 once miscompiled the testbench. It dropped the null test from ``sending == null && !ingest_hold && ingest_queue.size() > 0``, so the bench took a new chunk from its queue every cycle and ended each chunk after a few beats, and every run failed with thousands of pair differences. The C++ generated with coverage held 20 null tests, against 21 without it. The bench now marks the chunk in progress with a flag (``sending_active``) and holds no null test on a handle. Keep it that way when you extend it.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, at each level, and a mutant is caught when a run fails or hangs. The bars are 26 of 30 and 14 of 20. A mutant that sign-off proves to change no output is replaced and not counted. At the partition level the mutants sit in ``u_join0``, which the top bench drives in place.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Level
     - All modules
     - Control logic
     - Run
   * - ``kmb_top``
     - 29 of 30 (2 more proved equivalent)
     - 18 of 20 (1 more set aside)
     - ``make mutants-kmb_top``, on commit 2c2eeac
   * - ``kmb_join``
     - 29 of 30 (1 more proved equivalent)
     - 16 of 20
     - ``make mutants-kmb_join``, on commit 8a0edca, whose partition RTL is unchanged at 2c2eeac

Before the checks of commit 8a0edca, the top caught 28 of 30 and 16 of 20. Three of its six survivors are caught now. Mutant numbers are those of the run on commit 2c2eeac.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Caught by
   * - 13
     - Bit 7 of partition 3's backlog count stuck at 0 (``kmb_join_fifo``, ``backlog_in``)
     - ``sparse``: partition 3 sent none of the 40 beats after the first four, against at least 36
   * - 102
     - Partition 2's FIFO treats every beat as an end record when it picks the bypass (``kmb_join_fifo``, ``in_order``)
     - ``workload``: ``chunk_cycles`` 5,139 against the goal of 4,096
   * - 109
     - One compare node stuck at 0 in the last stream decode replica of partition 1 (``kmb_join_pkg``, ``order_below``)
     - ``edges``: the run inside the far x face lost 6 pairs

Every other survivor passes all eleven runs, and each is explained below. At the top, the eleven logs with mutant 6 or 106 equal those without a mutant, and mutant 98 differs only as noted. Sign-off did not decide any of them. At the top its proof was killed (exit -9) before it tried them, and at the partition level the proofs were still open at their time limit. They are therefore listed as survivors, not as proved.

.. list-table::
   :header-rows: 1
   :widths: 10 8 30 52

   * - Level
     - Mutant
     - Change
     - Why no test can tell it apart
   * - ``kmb_top``
     - 6
     - Partition 2 pulses ``stat_join_done`` for an empty chunk in the ``CLEAR`` state as well as in ``IDLE`` (``kmb_join_ctrl``, ``state == IDLE``)
     - A chunk reaches a partition only after the partition has pulsed ``stat_join_done`` for the previous one, which leaves its control in ``IDLE``, so a chunk never arrives in ``CLEAR``.
   * - ``kmb_top``
     - 98
     - The first block choice of merge leaf 0 compares the two heads wrongly when they agree from x bit 1 upward (``kmb_merge_node``, ``take_y_next``)
     - The first block of a merge only loads the remainder and is never pushed on its own, so either choice gives the same sorted output. The choice can only delay the first step until the chosen reader holds two blocks. The pairs were the same in every run, and chunk ends moved by up to 4 cycles in ``random`` and ``core_reset``. The specification leaves that timing free.
   * - ``kmb_top``
     - 106
     - Output stage entry 1 of partition 3 loads on every bypass while the stage keeps no beat (``kmb_join_fifo``, ``read_pending & bypass``)
     - The extra load happens only when entry 1 holds no beat, and entry 1 is loaded again before it is ever read.
   * - ``kmb_join``
     - 30
     - Near row 1, group 3 of the list prefetch reads the row pick copy of group 1 (``kmb_join_prefetch``, ``row_pick[g]``)
     - Every copy of the row pick is reset, cleared and loaded with the same value in the same cycle, so copy 1 always equals copy 3.
   * - ``kmb_join``
     - 90
     - An end record may bypass the SRAM while the last SRAM read is still landing (``kmb_join_fifo``, ``~read_pending``)
     - The output stage takes the landed beat before the bypass beat in the same cycle, so the end record still leaves last. Only the time at which it leaves changes, which the specification leaves free.
   * - ``kmb_join``
     - 92
     - Compaction slot 81's clock gate no longer opens in reset (``kmb_clock_gate``, ``~rst_n``)
     - The slot register has no reset, and every slot is written before its beat is read.
   * - ``kmb_join``
     - 94, 100
     - Compaction columns 4 and 11 are written in every cycle (``kmb_join_compact``, ``column_take``)
     - The write reaches only the twelve slots from the write pointer on. The hold stops the windows once the buffer would pass its hold level of 52 slots, with at most two windows of hits still on their way, so the buffer holds no more than about 80 of its 132 slots. Those twelve slots therefore never hold a couple that waits to be read, and each is written again before its beat is read. A trial run, not kept in the bench, that held ``egress_tready`` low through a wall and so filled the compaction buffer to its hold did not catch either mutant.

Sign-off's whole runs on the present layouts drew their own mutants: the partition's run 4 (commit b5601fb) caught 29 of 30 and 16 of 20, with the survivors 30, 90, 92 and 100 above; the top's second run (commit cdfdcae) caught 28 of 30, with 2 more proved equivalent, and 18 of 20, with 1 set aside. Its survivors are 5 (as 6 above, in partition 2), 97 (as 98 above) and 106 (as above), and one new one, 24: the test-mode inverter's output stuck at 1 at the bypass cell of reset copy 5 (``kmb_reset_sync``, ``test_mode_n``). In functional mode ``test_mode`` is low and the inverter's output is 1 anyway. In test mode the mutant lets ``hold_stage2[5]`` through beside ``core_rst_n``, so the copy that resets ``u_join3`` stays out of reset for up to two clocks after ``core_rst_n`` falls. The bench's only test-mode reset lasted eight cycles, in which the synchronizer catches up within two, so none of its runs could see this. The run ``core_reset`` now adds a one-cycle core reset in test mode, in mid-traffic, after the eight-cycle one (commit 494c302). With the mutation applied by hand to a copy of ``kmb_reset_sync`` (input ``B1`` of copy 5 tied to 1), ``u_join3`` misses that reset and the run fails with 142 pair differences in the next chunk and stray beats after it; the unmutated RTL passes. Sign-off's own mutant run has not yet been repeated on that bench.

Revision B
----------

Revision B's RTL is revision A's with ``eco/revb.patch`` applied to a copy. Its sign-off configurations (``signoff/kmb_join_revb.toml``, ``signoff/kmb_top_revb.toml``) run the same eleven runs with ``+revision=B`` added, so the scoreboard expects the walk that advances both windows on equal maxima, and the runs check ``STATUS.overflow`` against the Frostline-KMB interface (section Overflow status in revision B):

- ``repeat``: the bit and ``irq`` are clear before the first overlong beat and set from 8 fabric cycles after it, with ``CTRL.done_irq_en`` clear. A write of one while overlong beats arrive in consecutive core cycles leaves the bit set. A write of one that takes effect 13 fabric cycles after the last overlong beat, before the chunk completes, clears it, and the chunk's completion does not set it again. A following normal chunk leaves it clear.
- ``short``: the chunk of exactly 3,072 voxels leaves the bit clear.
- ``core_reset``: an overlong chunk sets the bit, and a core reset among its overlong beats leaves it and ``irq`` set. A write of one more than 12 fabric cycles later clears it, and the later core resets set nothing.
- ``fabric_reset``: a chunk of exactly 3,073 voxels sets the bit, a fabric reset clears it and ``irq``, and the chunk's completion after the reset sets nothing.
- ``regs``: the whole ``STATUS`` word is compared at the end.

In revision A the same stimulus must leave bit 3 at 0 and ``irq`` unaffected. The first version of these checks held the design to a hold of 12 fabric cycles after the last overlong beat, which an earlier wording of the interface promised. The design holds the bit only while the crossing's request is up, about 3 fabric cycles after the last beat, so ``repeat`` failed on revision B with 5 errors. The design follows the plan here (the sticky bit is set on the synchronized request), so the interface text was corrected, and the check of a write 6 cycles after the last beat, whose outcome the corrected text leaves open, was replaced by the check of a write 13 cycles after it. Both revisions pass all eleven runs with the final bench (commit edabfec).

Open points
-----------

- The top's fourth whole run (commit 3915f2a) caught 29 of 30, with 2 more proved equivalent, and 18 of 20 of the control draw, with 1 set aside; mutant 24 is caught there by the run ``core_reset``. Its survivors are 5 and, in the control draw, 97 and 106, all discussed above.
- Eight mutants survive in the runs of the table above, three at the top and five at the partition level, and sign-off's own draw on the top of commit cdfdcae left mutant 24, which the one-cycle test-mode reset of the run ``core_reset`` now catches in a hand-made copy of the mutation. Each is explained above, but none is proved, because sign-off's proof was killed at the top and reached no answer within its time at the partition level. Mutants 98 (top) and 90 (partition) change only when a beat leaves, and no check of the bench can see that, because the specification leaves the timing free within the goal.
- The eleven runs sit close to sign-off's guide of 40 s together on a loaded machine. With the revision B checks (commit edabfec), sign-off's ``rtl_simulation_s`` read 35.8 s for revision A and 31.2 s for revision B at a load average of about 8.5 on 15 cores, and 26.6 s for revision B on a quieter machine. The checks added 6.1% of simulated cycles. ``workload`` alone takes 13 to 16 s.
- A whole sign-off run of revision B at each level judges its bench, coverage and mutants on the patched RTL (``runs/revb.rst``). The partition's revision B run covered 400 of 400 lines and 125 of 125 branches, as revision A's, since the patch changes only the tie cell there. It left one new mutant alive, 3 (``equal_enable`` stuck at 1 in a stream decode replica), which cannot differ in revision B because that input is the tie-high cell's constant 1; sign-off did not prove it.
- Coverage counts the RTL only as the bench reaches it in place. The partition's ports are driven only in the ways that the top drives them, so behaviour that the top never asks for, such as a broadcast during a join, is neither covered nor checked.
