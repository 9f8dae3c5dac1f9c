CI runs
=======

``.ci/run`` on a clean clone, with an empty HOME and nothing else running, on this machine (15 cores, 47 GB). Each run prints each step's time at its end and writes each step's log in ``build/ci``; the figures below come from those lines.

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Time
     - Notes
   * - 3178abe
     - 5 steps failed
     - \-
     - Lanes side by side raced on the layout settings stamp, and then built the top twice at once. Commit f0eed33 fixes both.
   * - f0eed33 (Release 1.0's tree)
     - 38 of 38 passed
     - 2,029 s (33.8 min)
     - Memory in use peaked at 40.3 GB, with no swap. The chain of flows took 1,079 s (partition 211 s, top 654 s, revision B's top 214 s; revision B's partition, 105 s, ran beside the top). The longest step was the top's mutants (``make mutants-kmb_top``, 2,028 s on six cores, started first), which ran from the first second to the last.
   * - 8927072
     - 1 step failed, ``make test-scan-faults``
     - \-
     - The scan fault cases named the routed netlist's own cell names, which revision B's new top layout had given to other cells. Commit 4eefaed names them by reference (``@INSTANCE/PIN``, ``@driver:NET``).
   * - 18b7bcb
     - 39 of 39 passed
     - 3,539 s (59 min)
     - The top's mutants took 2,234 s, and the chain of flows 2,403 s (partition 886 s, top 1,181 s, revision B's top 336 s).
   * - b782b82
     - passed
     - 3,834 s (64 min)
     - CI's own run of main at this commit; its step times are not kept here. Commits after 18b7bcb up to this record change documents only.
   * - 8b1b5b9
     - 39 of 39 passed
     - 2,197 s (36.6 min)
     - On a new machine of the same size (15 cores, 47 GB), with the build folder empty and nothing else running. The top's mutants took 2,047 s and were the longest step; the chain of flows took 1,671 s (partition 615 s, top 736 s, revision B's top 232 s; revision B's partition, 88 s, ran beside the top). Commits after b782b82 up to this one change documents and run records only.

The 30-minute aim is not met on main: the top's mutants, which run beside the chain of flows from the first second, take 34 to 37 min alone, and the chain of flows 28 to 40 min. The 180-minute limit is met.
