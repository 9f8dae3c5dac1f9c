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

Sign-off runs the bench once for each entry of the bench's plusargs in ``design.json`` and ``designs/kmb_join.json`` (the same twelve runs at both levels, the most that sign-off takes). A run passes when its last line is ``BENCH PASS``. ``+test`` takes a comma-separated list, whose tests run one after another with both domains reset between them, and each test also runs alone by its own name.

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
   * - ``halt_core_reset``, ``empty_stall``, ``chunk_count`` (one run)
     - ``halt_core_reset``: ``CTRL.halt`` set, a two-voxel chunk offered, and core resets of 1 to 40 cycles at several phases. ``ingest_tready`` must stay low for 400 core cycles after each, ``CTRL`` and ``STATUS.halted`` must read 1, and the chunk must be taken once the halt is cleared. ``empty_stall``: 39, 40, 48 and 100 empty chunks, and 42 chunks of zero to two voxels, behind ``egress_tready`` held low and released 500 cycles after the last is taken. Every chunk must leave in order as one beat with ``tlast``. ``chunk_count``: chunk ends 4 core cycles apart, counted in ``CHUNKS`` within 16 fabric cycles, with no second ``STATUS.done`` or ``irq`` after a clear; fabric resets 20 to 80 fabric cycles after the last end leave ``CHUNKS`` at 0; core resets 40 to 100 core cycles after the last end lose no count; 20 ends inside a fabric reset of 3,000 cycles are counted 16 fabric cycles after it; ``STATUS.busy`` is read in every fabric cycle while 20 chunks are held and leave at 10% ``egress_tready``.
     - D1 to D3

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
     - ``make coverage``, on commit 2c2eeac of the earlier history
   * - ``kmb_join``
     - 100% (400 of 400)
     - 100% (125 of 125)
     - ``make coverage``, on commit 2c2eeac of the earlier history

One branch is left out at both levels: the first arm of the write column's wrap in ``kmb_join_compact`` (``column_sum >= 2 * LANES``, lines 239 to 241), which cannot be reached. The column sum is the write column (at most ``LANES - 1``) plus the couples stored in the cycle. Without a chunk end that is at most ``LANES`` couples. With a chunk end it is the pad alone, at most four, because the end arrives one cycle after the last window has left the match array, with no hits beside it. The sum therefore stays below ``2 * LANES`` for every ``JOIN_LANES`` from 4 up. Both sign-off configurations exclude this branch under ``[[coverage.exclude]]`` with that reason. Before the exclusion, on commit 8a0edca of the earlier history, the top reached 99.72% of lines and 99.73% of branches, and the partition 99.26% and 99.21%.

Note that a coverage build of Verilator 5.046 once miscompiled the testbench. It dropped the null test from ``sending == null && !ingest_hold && ingest_queue.size() > 0``, so the bench took a new chunk from its queue every cycle and ended each chunk after a few beats, and every run failed with thousands of pair differences. The C++ generated with coverage held 20 null tests, against 21 without it. The bench now marks the chunk in progress with a flag (``sending_active``) and holds no null test on a handle. Keep it that way when you extend it.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, at each level, and a mutant is caught when a run fails or hangs. The bars are 26 of 30 and 14 of 20. A mutant that sign-off proves to change no output is replaced and not counted. At the partition level the mutants sit in ``u_join0``, which the top bench drives in place. The counts below come from the signed-off whole runs, whose lists and verdicts are in ``mutants/mutants.csv`` of each run folder.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - Level
     - Run
     - All modules
     - Control logic
     - Survivors
   * - ``kmb_join``
     - run 4, commit b5601fb (``build/signoff/kmb_join.full4``)
     - 29 of 30, 1 more proved equivalent (1)
     - 16 of 20
     - 30; 90, 92, 94, 100
   * - ``kmb_top``
     - run 4, commit 3915f2a (``build/signoff/kmb_top.full4``)
     - 29 of 30, 2 more proved equivalent (7, 10)
     - 18 of 20, 1 more set aside (91)
     - 5; 97, 106
   * - ``kmb_join_revb``
     - run 3, commit 96a66ff (``build/signoff/kmb_join_revb.full3``)
     - 28 of 30, 1 more proved equivalent (1)
     - 16 of 20
     - 3, 30; 90, 92, 94, 100
   * - ``kmb_top_revb``
     - run 3, commit 2954ac2 (``build/signoff/kmb_top_revb.full3``)
     - 29 of 30, 2 more proved equivalent (7, 10)
     - 18 of 20, 1 more set aside (91)
     - 5; 97, 106

Revision B draws the same mutants as revision A, since the patch leaves their lines in place, and the only new survivor is the partition's mutant 3. Sign-off's own proof decided none of the survivors. At the top its Yosys was killed for memory (exit -9) before it tried them, and at the partition level the proofs were still open at their time limit.

Settling the survivors
~~~~~~~~~~~~~~~~~~~~~~

``make test-mutants`` settles each survivor on its own unit. It applies the change to a copy of the RTL under ``build/mutants_settle/NAME/rtl``, from the list in ``tests/cases/mutants/mutants.toml``, and then does one of two things:

- Test: a unit bench under ``tests/mutants/`` must pass on the RTL and fail, by its own ``FAIL`` line, on the copy. A bench that fails to build does not count as a kill.
- Proof: the mutated unit is synthesized, its netlist is first proved equal to the mutated RTL, and then proved against the original RTL from a reset, with the constants listed below (``tools/mutant_proof.sh``). Only an answer of the checker counts, so an undecided or timed-out proof is not a pass.

The target prints each verdict (killed, proved equivalent or open) with its time, and fails when any case ends other than the list expects. The whole target took 100 s on 4 threads, 67 s of it for the proof ``top-106-valid``. Set ``MUTANT_ONLY=NAME`` to run one case.

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 40

   * - Mutant
     - Change
     - Verdict
     - How
   * - ``kmb_join`` 30
     - Near row 1, group 3 of the list prefetch reads the row pick copy of group 1 (``kmb_join_prefetch``, ``row_pick[g]``)
     - proved equivalent
     - ``kmb_join_prefetch`` with the list's entry width (``BITS`` = 33), from a reset, no constants. Every copy of the row pick is reset, cleared and loaded alike.
   * - ``kmb_join`` 90
     - An end record may bypass the SRAM while the last SRAM read is still landing (``kmb_join_fifo``, ``in_order``)
     - killed
     - ``join_fifo_tb`` sends an end record in the cycle in which the last SRAM beat is being read and checks that ``fifo_hold`` is high in the next cycle, because the end record must wait in the SRAM. The mutant lets it bypass with the hold low. Beat order is unchanged.
   * - ``kmb_join`` 92
     - Compaction slot 81's clock gate no longer opens in reset (``kmb_clock_gate``, ``~rst_n``)
     - open
     - Not equivalent at the unit, see below.
   * - ``kmb_join`` 94
     - Compaction slot 28 is written in every cycle in which its row is written (``kmb_join_compact``, ``column_take[4]``)
     - killed
     - ``join_compact_tb`` fills the buffer with ``fifo_hold`` high while hits keep arriving for the four cycles after the first cycle of ``cp_hold``, the most that compaction allows for, in 150 rounds that start from varied write positions. The buffer then holds 112 of its 120 slots, and the extra write overwrites a couple that has not been sent. The pair check fails.
   * - ``kmb_join`` 100
     - Compaction column 11 is written in every cycle (``kmb_join_compact``, ``column_take[11]``)
     - killed
     - ``join_compact_tb``, as for 94.
   * - ``kmb_top`` 5
     - Partition 2 pulses ``stat_join_done`` for an empty chunk in the ``CLEAR`` state as well as in ``IDLE`` (``kmb_join_ctrl``, ``state == IDLE`` in ``empty_done``)
     - killed
     - ``join_ctrl_tb`` offers an empty chunk in the first cycle of every clear and in every run, drives ``cp_hold`` at random and holds it high over some empty chunks, predicts ``join_done`` one edge ahead (an empty chunk taken in ``IDLE`` closes at the first edge that samples ``cp_hold`` low) and counts one ``join_done`` per chunk taken. The mutant adds a pulse for each offer in ``CLEAR``.
   * - ``kmb_top`` 97
     - The first block choice of merge leaf 0 compares the two heads wrongly when they agree from x bit 1 (key bit 26) upward (``kmb_merge_node``, ``take_y_next``)
     - killed
     - ``merge_node_tb`` runs 200 merges through two run FIFOs, half of them with heads that agree from bit 26 up, checks the merged order and that the first block taken is the one with the smaller head. The mutant takes the wrong first block in 64 merges, and its merged order is right in all 200.
   * - ``kmb_top`` 106
     - Output stage entry 1 of partition 3 loads on every bypass while the stage keeps no beat (``kmb_join_fifo``, ``read_pending & bypass``)
     - open
     - Not equivalent at the unit, see below.
   * - ``kmb_join_revb`` 3
     - ``equal_enable`` stuck at 1 in stream decode replica 0 (``kmb_join_decode``, ``~equal_enable``)
     - proved equivalent
     - ``kmb_join_decode`` with ``OR_EQUAL`` = 0, with ``equal_enable`` held at 1.

Note that the kills of 90, 94, 100, 5 and 97 are made at the unit, by stimulus or checks that the top bench cannot make. At the partition level 94 and 100 stay unseen because, by the earlier argument (not checked again here), at most two windows of hits follow ``cp_hold``, well inside the allowance, 5 because the top broadcasts a chunk only to a partition that has reported the previous one done, and 90 and 97 because they change only when a beat leaves, which the specification leaves free within the goal.

Assumptions of the proofs
~~~~~~~~~~~~~~~~~~~~~~~~~

Every sequential proof starts from two cycles of ``rst_n`` low and then takes any input sequence, later resets included. The partition's reset is held far longer, so this covers it. Registers without a reset power up at any value (the checker's setting for them that lets nothing off). The constants are these:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Constant
     - Mutants
     - Why the design holds it
   * - ``equal_enable`` = 1
     - 3
     - In revision B every stream decode replica takes ``equal_enable`` from ``u_window.u_revb_tie``, whose cell ``eco/revb.patch`` changes to ``TIEHIx1_ASAP7_75t_R``. The runner checks that the patch still holds that cell, that ``kmb_join_window`` still connects it, and that the patch changes neither the decode nor the window. Without the constant the same proof finds the copies different (case ``join_revb-3-untied``).
   * - ``scan_en`` = 0
     - 92, 106
     - ``scan_en`` is the shift enable of the ``shift`` mode and is low in ``func``. In shift the flops take their scan inputs, so no functional output is defined there, and sign-off's own proof holds the clock gates' test pin at 0 too.

The proofs of 92 and 106 wrap the unit in registers on every input (``tests/cases/mutants/*_inputs_registered.sv``). Every input of these units comes from a flop on the core clock, and the reset synchronizer releases after an edge, so no input is low in the clock gates' latch phase and high at the edge. Without the registers the checker changes ``rst_n`` between the two and finds differences that the partition cannot show.

Open mutants
~~~~~~~~~~~~

Mutants 92 and 106 change an output of their unit, and the checker's traces were followed to the cause:

- 106: a core reset while the output stage holds exactly one beat copies entry 1 into entry 0 through the gates that the reset opens. The mutant has loaded entry 1 at the last bypass, so ``pair_data`` differs while ``pair_valid`` is low. A trial simulation of both copies side by side, not kept in the repository, shows it: after such a reset the first slot reads ``00000000`` in the RTL and ``21234567`` in the mutant. With ``pair_data`` masked by ``pair_valid`` the proof passes (case ``top-106-valid``), so no valid beat changes.
- 92: a core reset that starts while the read pointer is on beat 20 loads that beat into the output register through the gate that the reset opens. Where slot 81 has not been written since the previous reset, the RTL holds what it loaded in that reset and the mutant an older value, so ``beat_data`` differs while ``beat_valid`` is low. A trial simulation showed it as well, with slot 81 unknown in the mutant and defined in the RTL. The proof with ``beat_data`` masked by ``beat_valid``, with the window stopped as compaction allows for (case ``join-92-valid``), ended undecided after 540 s, so that claim is unproved. It runs only when named. ``join_compact_tb`` checks the property behind it in simulation: every slot that a sent beat shows has been written since the reset. That check fails on a copy that shows every slot of an end beat.

The interface leaves data free while valid is low, so no check of the bench can fairly catch either mutant. The earlier argument for 106 (entry 1 is loaded again before it is ever read) missed the copy that a reset makes.

Earlier draws
~~~~~~~~~~~~~

``make mutants`` on commit 2c2eeac of the earlier history drew the same lines with other numbers (the top's 6, 98 and 106 are 5, 97 and 106 above). Before the checks of commit 8a0edca of the earlier history the top caught 28 of 30 and 16 of 20. The bench now catches three of those survivors: 13 (``sparse``, the backlog rank), 102 (``workload``, ``chunk_cycles`` 5,139) and 109 (``edges``, 6 pairs lost at the far x face). The top's second whole run (commit cdfdcae) also left mutant 24, the test-mode inverter of reset copy 5 stuck at 1 (``kmb_reset_sync``, ``test_mode_n``). The run ``core_reset`` now adds a one-cycle core reset in test mode after the eight-cycle one (commit 494c302), and with the mutation applied by hand it fails with 142 pair differences. The fourth whole run catches 24 with that run.

Revision B
----------

Revision B's RTL is revision A's with ``eco/revb.patch`` applied to a copy. Its sign-off configurations (``signoff/kmb_join_revb.toml``, ``signoff/kmb_top_revb.toml``) run the same twelve runs with ``+revision=B`` added, so the scoreboard expects the walk that advances both windows on equal maxima, and the runs check ``STATUS.overflow`` against the Frostline-KMB interface (section Overflow status in revision B):

- ``repeat``: the bit and ``irq`` are clear before the first overlong beat and set from 8 fabric cycles after it, with ``CTRL.done_irq_en`` clear. A write of one while overlong beats arrive in consecutive core cycles leaves the bit set. A write of one that takes effect 13 fabric cycles after the last overlong beat, before the chunk completes, clears it, and the chunk's completion does not set it again. A following normal chunk leaves it clear.
- ``short``: the chunk of exactly 3,072 voxels leaves the bit clear.
- ``core_reset``: an overlong chunk sets the bit, and a core reset among its overlong beats leaves it and ``irq`` set. A write of one more than 12 fabric cycles later clears it, and the later core resets set nothing.
- ``fabric_reset``: a chunk of exactly 3,073 voxels sets the bit, a fabric reset clears it and ``irq``, and the chunk's completion after the reset sets nothing.
- ``regs``: the whole ``STATUS`` word is compared at the end.

In revision A the same stimulus must leave bit 3 at 0 and ``irq`` unaffected. The first version of these checks held the design to a hold of 12 fabric cycles after the last overlong beat, which an earlier wording of the interface promised. The design holds the bit only while the crossing's request is up, about 3 fabric cycles after the last beat, so ``repeat`` failed on revision B with 5 errors. The design follows the plan here (the sticky bit is set on the synchronized request), so the interface text was corrected, and the check of a write 6 cycles after the last beat, whose outcome the corrected text leaves open, was replaced by the check of a write 13 cycles after it. Both revisions pass all eleven runs with the final bench (commit edabfec).

The project's own checks
------------------------

Each of the project's own checks has a bad-input test that must see it fail, with the cause named, while the design as built passes. The inputs are in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad inputs
     - Command, record
   * - Scan trace and shift
     - Each cause of a broken chain that "Testing Lab Assignment II" lists in its Lab 2 answers (floating scan input, flop not on a scan clock, clear not held in shift, scan enable not steering the mux, loop, scan output not driven by a flop, clock gate not forced open, both as a kit clock gate and as an AND gate), planted one at a time in revision B's routed top netlist on the spare flops that joined chains 0 and 15
     - ``make test-scan-faults``, ``runs/scan-faults.rst``
   * - Four-state reset
     - Six RTL copies, and their synthesized netlists, that each lose the reset of one control output's register (``irq``, ``ingest_tready``, ``egress_tvalid``, ``stat_backlog`` among them)
     - ``make test-check-reset``, ``runs/check-faults.rst``
   * - Equivalence
     - The partition's routed netlist with one AND turned OR, with two inputs of a gate swapped, with a one-second budget, and missing
     - ``make test-check-equiv``, ``runs/check-faults.rst``
   * - Flow gate
     - Routed reports with negative slack, a router marker or an unconstrained endpoint, each listed and not listed in the open items, and reports missing, empty or cut short
     - ``make test-flow-gate``, ``runs/check-faults.rst``

The reset check runs two copies of each level in one simulation: the 16-cycle functional reset, and a test-mode copy in which each reset is low for one clock edge and the stream ready inputs stay unknown. The first copy alone missed three of the six lost resets, because the long reset flushed them before a port showed them. The shift simulation alone misses a scan enable tied low on a spare flop that revision B stitched in data order, since its SI and D carry the same net, so the trace must catch it.

Timing exceptions inside one clock
----------------------------------

One exception lies inside one clock: the top's ``set_false_path -setup -to [get_pins u_join*/scan_in*]`` (``constraints/kmb_top_func.sdc``, the functional mode), on the chain links into the partitions, all on ``core_clk``. Sign-off's ``exceptions`` check names it as in need of the project's proof. Its reason is that with ``scan_en`` low no partition register takes its scan input, so a late value at a partition's ``scan_in`` is never captured. The proof is the partition's equivalence with its RTL under ``scan_en`` = 0: the partition's RTL reads ``scan_in`` nowhere (it only joins it into an unused reduction), so in a routed netlist proved equal to that RTL, ``scan_in`` cannot change any compared output while ``scan_en`` is low, and a late value there has no effect that the partition's functional ports can show. Sign-off's ``equiv`` and ``rtl`` checks of the partition make that proof at each whole run, with ``scan_en`` = 0 and ``test_mode`` = 0 and the scan outputs left out (release run, ``runs/release.rst``), and the project's ``make check-equiv-kmb_join`` makes it again with ``scan_en`` held at 0. The proof covers the functional mode alone; in ``shift`` the path is timed for setup, and hold is timed in both modes. The other exceptions lie between the two clocks or start at the reset port, and each has its reason beside it in the constraints.

Open points
-----------

- Two survivors of sign-off's mutant draws stay open, 92 at the partition level and 106 at the top, because each changes data while its valid is low (section Open mutants). That 92 changes no valid beat is unproved.
- The eleven runs sit close to sign-off's guide of 40 s together on a loaded machine. With the revision B checks (commit edabfec), sign-off's ``rtl_simulation_s`` read 35.8 s for revision A and 31.2 s for revision B at a load average of about 8.5 on 15 cores, and 26.6 s for revision B on a quieter machine. The checks added 6.1% of simulated cycles. ``workload`` alone takes 13 to 16 s.
- A whole sign-off run of revision B at each level judges its bench, coverage and mutants on the patched RTL (``runs/revb.rst``). The partition's revision B run covered 400 of 400 lines and 125 of 125 branches, as revision A's, since the patch changes only the tie cell there. It left one new mutant alive, 3, which ``make test-mutants`` proves equivalent with the tie-high cell's constant (section Mutants).
- Coverage counts the RTL only as the bench reaches it in place. The partition's ports are driven only in the ways that the top drives them, so behaviour that the top never asks for, such as a broadcast during a join, is neither covered nor checked.
