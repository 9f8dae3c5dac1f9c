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

The 30-minute aim is not met on main: the chain of flows alone takes 40 min, and the top's mutants run beside it for 37 min. The 180-minute limit is met.
