Top routing: the columns run out of vertical tracks
===================================================

The top was taken through the clock tree, global route and a bounded detailed route (commits 3fda943, 57e89b6, 82dbd43 of the earlier history), on the partition's routed views.

.. list-table::
   :header-rows: 1

   * - Stage (82dbd43 of the earlier history, netlist of 15:05)
     - SS setup WNS / TNS (ps)
     - Hold (ps)
     - Notes
   * - placement
     - -31.5 / -39
     - +29.7 (SS, ideal clock)
     - ``egress_tready`` +126.8 ps
   * - clock tree and repair
     - -44.4 / -218
     - +19.6 (SS), +2.9 (FF)
     - insertion 464 ps mean at SS, skew 90 ps, port registers within 22.2 ps of the mean
   * - global route and repair
     - -98.0 / -339
     - +15.7 (SS), +3.4 (FF)
     - 1 crowded grid edge, 108 slew violations, ``egress_tready`` -5.7 ps
   * - detailed route, two passes
     - \-
     - \-
     - 53,536 markers: 19,681 shorts, 15,831 end-of-line, 6,680 cut spacing; 70% in the front-end column, 30% in the egress column, mostly M3 and M5

A 30-pass route went 188k, 1.0M, 625k, 118k, 270k and 146k markers after nine passes and was stopped. Sign-off's slack check on the unconverged layout gave -43.5 ps setup (``u_egress.g_input[1].u_slice.in_ready`` into ``u_join1/pair_ready``, where the partition's view asks 417 ps of setup) and -2.7 ps hold at SS; ``electrical`` failed on 93 pins, the worst the spare cells' tied inputs.

Cause. The global route ran with no layer adjustment, so it saw more capacity than the detailed router has. Routed again from the same database with the platform's 0.25 (0.30 on M3 and M5), the overflow is 12,832 (M3 7,744, M7 1,809, M5 1,440, M6 1,222): 8,001 in the front-end column, half of it in the 7 um strip of broadcast stages beside the partitions, and 4,423 in the egress column around ``u_join2``'s input slice. Both columns are about 560 um tall and carry mostly vertical wires.

Trial, not committed. With the die 16 um wider at exactly 2:1 (296.46 x 592.92 um, front end 71.5 um, egress 26 um) the first global route had 55 crowded edges, and the detailed route fell from 22,860 to 263 markers in nine passes, none of them M3 or M5 shorts (the rest at the partitions' pin edges). It was not taken, because placement then missed by 93 ps on scan links across the die and global route still ended with 557 crowded edges after the flow's second, incremental route.

The committed RTL of the front end (commits 70705a0, 6d6953a, 8d16b68 of the earlier history, which register the merge tree and every sorter layer) placed at -466 ps in the present floorplan, because timing-driven spreading carried front-end cells into the egress column. Commit a2815e1 of the earlier history takes them back to their column, and placement then gives -211.6 ps, the worst path now ``egress_tvalid``.

Next steps: widen the die as in the trial, reorder the egress-column chains, mend the second global route, and free pin access at the partitions' M4 and M6 pin edges.
