Faults in the reset, equivalence and flow-gate checks
=====================================================

Three of the project's own checks had only ever passed: the four-state reset simulation (``make check-reset``), the equivalence driver (``make check-equiv``) and the gate that CI applies after each level's flow (``scripts/flow_gate.py``). Each was fed bad inputs, and two of them were changed until every bad input failed. The cases are in ``tests/cases/reset``, ``tests/cases/equiv`` and ``tests/cases/flow_gate``, and ``make test-checks`` runs all three sets (``test-check-reset``, ``test-check-equiv``, ``test-flow-gate``). Outputs go to ``build/check_faults``. Every figure below comes from one run of ``make test-checks`` on commit 378d8ce (5 min 21 s), on this machine while a whole sign-off ran beside it, unless the text names another run.

Reset check
-----------

Each case is a patch of the RTL that takes the reset away from the register behind one control output, so that the register loads its next value in every cycle. The runner applies it to a copy of ``rtl/``, simulates the copy with ``scripts/reset_x_tb.sv``, then synthesizes the copy with the flow's own synthesis script and simulates that netlist. Before the patched copies, it runs the design as it is in both forms, which must give the closing lines that ``make check-reset`` looks for (``2 passed, 0 failed`` and ``6 passed, 0 failed``).

With the testbench of commit 0a878f9, three of the six patched RTL copies passed:

- ``stat_backlog`` was not among the partition's checked outputs.
- The egress output slice's valid register reloads from its own inputs in every cycle. With ``egress_tready`` held high, it read 0 after one cycle of the 16-cycle reset, long before ``egress_tvalid``, which the synchronized reset gates, could show it.
- ``ingest_tready``'s register is loaded in the reset from registers that the reset has already cleared, and the port is gated by the reset, so nothing was left to see once the reset ended.

The testbench now runs two copies of each level in one simulation (commit 1f66838). The first is the old sequence, with both resets held for 16 core cycles. The second is in test mode, where the synchronizer is bypassed, and gives each reset a single edge of its clock. Every register with a synchronous reset takes its value at that edge, while a register that lost its reset loads from the unknown state. The stream ready inputs (``egress_tready``, ``pair_ready``) are now unknown throughout, and the ingest valid until the reset ends, so a valid register that lost its reset can no longer be cleared by a value that the testbench happens to drive. The partition also checks ``stat_backlog``. To keep the closing line of the partition at two items, its outputs are judged as the pair port (``pair_valid``) and the status outputs (``stat_join_done`` and ``stat_backlog``), and each fault line still names its output.

.. list-table::
   :header-rows: 1

   * - Case
     - Testbench of 0a878f9, RTL
     - Testbench of 1f66838, RTL
     - Testbench of 1f66838, netlist
   * - ``join_pair_valid``
     - fails, 80 of 80 samples unknown
     - fails
     - fails
   * - ``join_stat_backlog``
     - passes
     - fails
     - fails
   * - ``join_stat_join_done``
     - fails, 1 sample
     - fails
     - fails
   * - ``top_egress_tvalid``
     - passes
     - fails, in both copies
     - fails, in both copies
   * - ``top_ingest_tready``
     - passes
     - fails, test-mode copy, 1 sample
     - fails, test-mode copy, 1 sample
   * - ``top_irq``
     - fails, 1 sample
     - fails, in both copies, 1 sample each
     - fails, in both copies, 1 sample each
   * - The design as it is
     - passes
     - passes
     - passes

A failing run prints each output's first unknown samples and its verdict, for example::

    reset: irq is x at 2800 ps (functional reset)
    reset: irq is x at 2800 ps (test-mode reset of one edge)
    reset: irq 1 faulty samples in the functional reset, 1 in the test-mode reset: FAIL
    5 passed, 1 failed

and for the partition::

    reset: stat_backlog is xxxxxxxxxx at 910 ps (reset of 16 cycles)
    reset: status (stat_join_done, stat_backlog): FAIL
    1 passed, 1 failed

``make test-check-reset`` passed 16 of 16 in 126 s. Each RTL simulation takes about a second, each netlist simulation up to three, and each synthesis of a patched level 14 to 27 s on four threads.

What the check still leaves open:

- It reads the ports alone. ``ingest_tready`` and ``irq`` are caught by a single unknown sample, in the cycle after the reset edge, and a lost reset whose register the reset clears before any port shows it is still not caught in the functional copy.
- In the test-mode copy the core gets its reset edge four core edges after the fabric's, because the ingest handshake reads ``CTRL.halt`` through a synchronizer. With the core reset first, ``ingest_tready`` of the design as it is reads unknown until the fabric domain has been reset. The specification keeps the register file through a core reset, so this is expected, and the check does not cover that order.
- Data outputs (``egress_tdata``, ``pair_data``, ``ahb_hrdata``) are not checked, and the netlist form is the synthesized netlist, not the routed one.

Equivalence driver
------------------

The cases change one gate of a copy of the partition's routed netlist (``build/checks/kmb_join/6_final/netlist.v``) with ``tests/checks/mutate_netlist.py``. A case names a register prefix, a gate kind, and the change. The script takes the first register of that prefix, by name, whose data input comes straight from a gate of that kind. The driver (``tools/equiv.sh``) then runs with the settings of ``make check-equiv``, one proof at a time on four threads, into ``build/check_faults/equiv``. It now prints the first failing point and the suspect cell that the checker reports (commit 3213126).

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
     - Time
   * - ``compact_and_to_or``
     - AND2 before ``u_compact.out_pair[0][25]`` becomes OR2
     - not equivalent, failing point ``u_fifo.u_sram_low.u_ram.wd_in[25]``, suspect ``u_compact.out_pair[0][25]``
     - 23 s
   * - ``window_swapped_inputs``
     - inputs A1 and B of the AO21 before ``u_window.stream_window[42]`` swapped
     - not equivalent, failing point ``u_fifo.u_sram_low.u_ram.wd_in[114]``, suspect ``u_compact.out_pair[3][18]``
     - 116 s
   * - ``wall_budget``
     - none, wall budget of 1 s
     - exit 2, ``kmb_join undecided, no answer: FAIL``
     - 3 s
   * - ``missing_netlist``
     - no netlist file
     - ``no netlist``, fails before any proof
     - 0 s
   * - ``routed_netlist``
     - none
     - ``kmb_join equivalent: PASS``
     - 50 s

The driver's lines for the first case::

    equiv: exit 1 after 20 s
    equiv: failing point u_fifo.u_sram_low.u_ram.wd_in[25]
    equiv: suspect cell u_compact.out_pair[0][25]$_DFF_P_
    equiv: kmb_join not equivalent: FAIL

``make test-check-equiv`` passed 5 of 5 in 192 s. In an earlier trial of the first case, outside make, the proof peaked at 0.65 GB of memory. The unchanged netlist took 50 s here, against 16 s in the last run of ``make check-equiv`` (``build/checks/kmb_join/6_final/run_times.txt``). For the swapped inputs, the checker's suspect is the compaction register downstream of the change, not the window register itself, so the suspect cell is a hint only.

Not covered: the top's proof, which needs a second synthesis run for its hints, was not given a changed netlist. The driver relies on the checker's own wall budget, and a checker that hung past it would only be stopped by CI's time limit.

Flow gate
---------

``scripts/flow_gate.py`` takes ``--build`` for the report folder and ``--pending`` for the open-item list. CI's call (``python3 scripts/flow_gate.py LEVEL``) reads ``build/LEVEL`` and ``signoff/pending`` as before (commit 087769e). Each case in ``tests/cases/flow_gate`` lays its own files over the partition's or the top's base reports, may remove some, and may bring its own open-item list. ``case.txt`` gives the level, the expected verdict and a line that the gate must print.

The old gate (commit 0a878f9) was run on the same folders as a level named after the folder, so its listed cases could not match and only its failures tell:

.. list-table::
   :header-rows: 1

   * - Case
     - Old gate
     - New gate
   * - Negative setup, negative hold, revision B setup, router markers, antennas, ``check_setup FAILED``
     - fail
     - fail, and pass when ``signoff/pending`` lists ``LEVEL:slack``, ``routing``, ``antenna`` or ``constrained``
   * - One corner report missing (``missing_corner``)
     - passed on the other three
     - fails
   * - ``final_summary.txt`` missing, or a line with no value
     - stopped on a Python error
     - fails with the file and line named
   * - Report cut after its hold lines, a top report without its scan-link lines, a partition report without its revision B hold
     - passed
     - fails
   * - Slack of ``nan``
     - passed
     - fails
   * - Top timing on estimated wires (``parasitics estimated_placement``)
     - passed
     - fails unless ``kmb_top:parasitics`` is listed
   * - No routed report, ``--routed`` given
     - passed on the global route's report
     - fails

A missing, empty or cut report fails whatever the open-item list holds, for example::

    gate: FAIL, report not usable: final_func_slow.txt has no scan_out_of_partitions_hold_slack_ps, so it was cut short
    gate: FAIL, not listed as kmb_join:slack: final_func_slow.txt: setup_wns_ps -3.2
    gate: listed as open, kmb_join:routing: final_summary.txt: router_markers 4

``make test-flow-gate`` passed 24 of 24 in 3 s, and the gate still passes the four levels' own reports in ``build/``. The gate does not check that the reports are newer than the level's database, and without ``--routed`` it still falls back to the global route's or the placement's report of a level that has no routed report at all.
