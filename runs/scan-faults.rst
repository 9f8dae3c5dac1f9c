Scan check against planted faults
=================================

The scan check (``make check-scan``, ``make check-scan-revb``) traces the 16 chains of each level's routed netlist with ``scripts/scan_chains.py`` and, where the trace passes, shifts a pattern through all of them at gate level. It had passed on every level and revision but had never been seen to fail. This record plants the usual causes of a broken chain, as the reference "Testing Lab Assignment II" lists them in section "Lab 2 – Debugging Broken Scan Chains – Answers", one at a time in a copy of revision B's routed top netlist, and runs the check on each copy.

The faults are listed in ``tests/cases/scan/top_revb_faults.txt`` and planted by ``tests/scan/plant_faults.py`` into the netlist that ``make check-scan-revb`` writes (``build/checks/kmb_top_revb/6_final/netlist.v``). They sit on the spare flops that revision B put into chains 0 and 15 (``build/kmb_top_revb/revb_changes.txt``) or on those two chains. ``make test-scan-faults`` runs them (``tests/scan/run_tests.sh``). It first traces the partition and the top as built, which must trace clean and shift 16 of 16, then expects each planted copy to fail the trace with its cause named.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Cause
     - Where it is planted
     - Message of the trace
   * - ``floating_scan_input``
     - floating scan input
     - ``spare_8_2`` (chain 0, place 695), SI on a net with no driver
     - ``chain 0: scan input of spare_8_2: net scan_fault_open has no driver``
   * - ``unclocked_flop``
     - flop not on a scan clock
     - ``spare_37_1`` (chain 15, place 20), CLK on a net with no driver
     - ``chain 15: spare_37_1: clock net scan_fault_clock_open has no driver``
   * - ``uncontrolled_clear``
     - clear not held in shift
     - ``spare_8_1`` (chain 0, place 697) as ``DFFASRHQNx1`` behind a scan mux of an inverter and an ``AO22``, its RESETN on the fabric acknowledge
     - ``chain 0: spare_8_1 (DFFASRHQNx1_ASAP7_75t_R): clear or preset not held inactive in shift (RESETN=x)``
   * - ``enable_tied_off``
     - scan enable not steering the mux
     - ``spare_37_20`` (chain 15, place 22), SE on its spare tie-low
     - ``chain 15: spare_37_20: SE is 0 in shift and 0 in capture, so scan_en does not steer its mux``
   * - ``chain_loop``
     - loop
     - ``spare_37_2`` (chain 15, place 21), SI from ``spare_37_21``, two places further on
     - ``chain 15: spare_37_21/QN is reached twice``
   * - ``undriven_scan_out``
     - scan output not driven by a flop
     - output buffer of ``scan_out[15]`` on a net with no driver
     - ``chain 15: scan_out[15]: net scan_fault_out_open has no driver``
   * - ``clock_gate_closed``
     - clock gate not open in shift
     - ``u_regs.u_chunks_gate.u_icg``, which clocks the 16 chunk-counter flops at the start of chain 15, SE on the spare tie-low
     - ``chain 15: u_regs.chunks[1]$_DFF_P_: clock passes ICGx8DC_ASAP7_75t_SL u_regs.u_chunks_gate.u_icg, which shift does not hold open (ENA=x, SE=0, CLK=x)``, once for each of the 16 flops
   * - ``clock_and_gate``
     - clock gate not open in shift
     - ``spare_8_20`` (chain 0, place 696) clocked through an ``AND2`` whose other input is the request logic
     - ``chain 0: spare_8_20: clock passes AND2x2_ASAP7_75t_R scan_fault_clock_and, which shift does not hold open (A=x, B=x)``

ASAP7's scan flops have no clear or preset pin, so the clear case needs a flop of another cell and a scan mux of kit gates. Each message is followed by the cause's summary line, for example ``scan: reset: clear or preset not held inactive in shift (answer for DATA[18]): 1 found: FAIL``, and the trace exits with status 1.

Trace before and after
----------------------

The first trace, at commit 652d8b2, failed on all eight copies but named the wrong cause on three. It told cells apart by the start of their names. A flop that was not an ``SDF`` cell ended the walk as a scan path driven by logic, a break behind the scan output's buffer counted as a floating scan input, and any cell in a clock path other than a buffer, inverter or kit clock gate counted as a missing clock. Its code also passed a clear tied to an active constant and took a scan enable only straight from ``scan_en`` through buffers. A broken chain made every flop of that chain count as left out as well (1,117 lines for chain 0).

The trace at commit 90910bc reads every kit cell's function from the kit's Verilog models, which it already reads for pin directions: the primitive gates and the table primitives of the flops and latches. It evaluates nets in two states, shift (``scan_en`` and ``test_mode`` high) and capture (``scan_en`` low, ``test_mode`` high), with every other input unknown. A chain or clock path may pass a cell only where one input alone decides the output in shift. A clock path ends at a clock port, and a cell with more inputs that does not pass the clock is a clock gate not forced open. A clear or preset must evaluate inactive in shift. A kit scan flop's SE must be 1 in shift and 0 in capture. Any other flop must have a gate between it and the previous element that passes the scan path in shift and blocks it in capture. Breaks before the first flop are named as an undriven scan output. Flops of a broken chain are no longer counted as left out.

.. list-table::
   :header-rows: 1

   * - Case
     - Trace at 652d8b2
     - Trace at 90910bc
     - Shift alone
   * - ``floating_scan_input``
     - floating
     - floating
     - no testbench (chain broken)
   * - ``unclocked_flop``
     - unclocked
     - unclocked
     - 15 passed, 1 failed
   * - ``uncontrolled_clear``
     - floating (wrong cause)
     - reset
     - 15 passed, 1 failed
   * - ``enable_tied_off``
     - enable
     - enable
     - **16 passed, 0 failed**
   * - ``chain_loop``
     - loop
     - loop
     - no testbench (chain broken)
   * - ``undriven_scan_out``
     - floating (wrong cause)
     - undriven_out
     - no testbench (chain broken)
   * - ``clock_gate_closed``
     - gate
     - gate
     - 15 passed, 1 failed
   * - ``clock_and_gate``
     - unclocked (wrong cause)
     - gate
     - 15 passed, 1 failed

The shift column comes from ``SHIFT_ALL=1 make SCAN_FAULTS_DIR=build/scan_faults/shift_all test-scan-faults`` at commit cd29887, which also runs the shift where the trace fails. The shift alone passes the enable case. Revision B stitched its fabric spare flops in data order, so ``spare_37_20`` has the same net on SI and D, and with its scan enable tied low it still shifts correctly. Capture would be wrong, which only the trace sees.

On the netlists as built, the new trace passes at all four levels and revisions, and writes chain tables and testbenches identical to those in ``build/checks``. Run into ``build/scan_faults/real``, their shifts gave 16 passed, 0 failed at each.

Run time
--------

``make test-scan-faults`` at commit cd29887 passed 9 of 9 (the top as built and the eight faults) in 76 s: 4 s for the partition's trace, 13 s for the top's trace and shift, and 7 to 8 s for each case. It shifts only where the trace passes, which is no planted case. With ``SHIFT_ALL=1`` the run took 968 s, because two shifts (``unclocked_flop`` and ``enable_tied_off``) took 441 s and 455 s, against 11 to 13 s for the other three. The same shifts had taken 435 s and 10 s in an earlier run, so the time is not tied to the fault.

The runner was seen to fail on bad cases of its own, in a copy outside the repository: a case whose edit reconnects a pin to the net it already has (the trace passes and the shift gives 16 of 16), a case expecting the wrong cause, and a case naming an instance that does not exist. Each was reported as FAIL and the run ended ``2 passed, 3 failed`` with status 1.

Not checked
-----------

- Faults are planted only in revision B's top netlist. At the top, a partition's chains are taken from the partition's own trace table, so a fault inside a partition is seen only by the partition's check, which runs the same code but had no planted case.
- The trace stops at the first break in a chain. A second break upstream of it is reported only once the first is fixed.
- Reset ports are unknown in both states. A clear taken from ``core_rst_n`` would fail the trace even though the shift testbench holds that port high. No chain flop has such a clear today.
- Clock polarity is not checked, so a flop on an inverted clock passes the trace.
- For a flop with a scan mux of gates, a mux select of the wrong polarity sends the walk into the functional logic. By reasoning, it would be named as a floating scan input or a difference from the chain file, not as a scan enable fault. No case plants it.
- Capture is not simulated. The capture state only shows that ``scan_en`` steers each scan mux.
