Testbench: first runs on the full RTL
=====================================

The bench was run by sign-off (``--only lock,design,bench``) on the top level at commit 3c49d8f of the earlier history.

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 560 s
           pass run/test=workload: BENCH PASS
           fail run/test=random,seed=1: BENCH FAIL: 1 errors, after: ERROR at core cycle 1675: chunk 1 random_1: 118 pair differences
   figures: bench_chunk_cycles=3842 bench_min_chunk_cycles=3842 bench_max_chunk_cycles=3842 rtl_simulation_s=160.3

The 118 missing pairs all involved arrival indices 528 to 535 of a 536-voxel chunk whose last beat carried no coordinate. The run sorter counted only the words of a beat that arrived with the chunk's end, so when the end came on an empty beat it launched the open run as empty. The merge then read bank words that the sorter had never written for this chunk: zeros in Verilator, unknown in Poppy, where the run stopped on its watchdog. The same fault showed in the sparse run's 40-voxel chunk that ends on an empty beat. Commit 544db99 of the earlier history keeps a flag for an open run, and commit de7603f of the earlier history adds the case to the front end's unit bench. After the fix every run passes in both simulators, and ``chunk_cycles`` stays 3,842.

Run time. The eleven runs took 160 s (262 s on a loaded machine) against the 40 s that sign-off's gate-level and mutant checks assume. The profile put 88% of the time in the partitions' combinational logic and 11% in signed division at run time. Commit e2bc708 of the earlier history gives the compare trees constant loop bounds and splits the window and prefetch multiplexers by select group; synthesis gives a byte-identical netlist, and the runs take 75 s of CPU in all. The bench's Verilator build still takes about 25 minutes.

Workload figures: stretch averages of 3,842 cycles (spread chunks), 3,518 (walls of constant x), 3,449 (walls of constant y) and 3,770 (alternating); the longest single interval, a spread chunk right after a wall, is 4,669 cycles and is printed for information.
