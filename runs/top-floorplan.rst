Top floorplan: SRAM columns, one egress block and wider columns
===============================================================

The top had missed placement by 211.6 ps on ``egress_tvalid`` and detailed routing had not converged (runs/top-routing.rst). These trials were run from the same partition views in build folders of their own, each through placement, clock tree and global route, and judged there. Slack is at SS with 5% OCV; crowded edges are counted after the first global route.

Causes found
------------

* ``egress_tvalid``: synthesis merges the egress copy's test-mode bypass of the core reset (an ``OA222`` on ``test_mode``, ``core_rst_n`` and the copy's flop) into the port's gate. The gate voted for the front-end column through the two inverters on the west edge, so the path ran 200 um west and back (-211.6 ps). The floorplan now gives no vote through ``test_mode``, ``core_rst_n`` or their inverters, and puts the copy's loads and the gates in front of the egress ports into the egress output region.
* Merge paths: with the six run SRAMs in one stack of 504 um, a leaf FIFO read bank A's northern macro from 300 um away (eleven repeaters, -76.1 ps). The SRAMs now stand in two columns of three, 252 um tall, with the merge logic beside them.
* Egress arbiter: with each input slice beside its partition, the grant and the 256-bit multiplexer spanned the column (-113.9 ps at placement). The whole egress now sits in one block in the middle of the egress column.
* Congestion at that block: the block gathers 4 x 241 pair wires and the output multiplexer. It needed a wider egress column, a block that spans the pair pins of ``u_join1`` and ``u_join2``, a cap of 40% on its density while cells are spread, and M5 straps at 2.16 um in place of 1.08 um (static drop 0.38% / 0.46% at placement, against 1%).
* ``egress_tready``: a clock gate is clocked 216 ps ahead of its flops at the output slice, so the ready missed the gate's enable by 103.7 ps. The output slice's registers now take their enables on the data path, in ten groups of 32 bits with their own copies of the slice's occupancy, and load whenever they are free.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (um)
     - Front / egress column (um)
     - Egress block
     - Placed WNS (ps)
     - After the tree (ps)
     - Crowded edges
   * - before (CI, 6ee7704 of the earlier history)
     - 280.4 x 560.8
     - 62.4 / 19
     - slices beside the partitions
     - -211.6
     - -254.3
     - 0 (global route unadjusted; detailed route did not converge)
   * - 1 (8e84537 of the earlier history)
     - 298.2 x 596.4
     - 72.3 / 28
     - 27 x 77, density 0.45
     - +2.6
     - -39.2
     - 12,269
   * - 2
     - 304 x 608
     - 65 / 40
     - density 0.3
     - +53.1
     - -62.1
     - 8,648 (11,589 after repair, -265.7 ps)
   * - 3
     - 301 x 602
     - 68 / 34
     - density 0.35
     - +54.0
     - -43.2
     - 11,824
   * - 4
     - 308 x 616
     - 66 / 44
     - gap between the pair pins
     - +53.3
     - -49.6
     - 4,900 (10,805 after repair, -218.6 ps)
   * - 5
     - 308 x 616
     - 66 / 44
     - spans the pair pins
     - -7.3
     - -6.3
     - 5,396
   * - 6
     - 308 x 616
     - 66 / 44
     - as 5, M5 straps 2.16 um
     - -23.5
     - -104.0
     - 3,285
   * - 7
     - 308 x 616
     - 66 / 44
     - as 6, spread at 45%
     - -85.9
     - -124.2
     - 2,192
   * - 8
     - 313.2 x 626.4
     - 65.3 / 50
     - as 6, spread at 40%
     - +3.2
     - -103.7 (``egress_tready`` into the output gate)
     - 346
   * - 9
     - 313.2 x 626.4
     - 65.3 / 50
     - as 8, output gates of 32 bits, tree skew bound 80 ps
     - \-
     - -42.5 (output registers 77 ps after the mean)
     - \-

Trial 8's outline and block were taken into the flow's defaults. Trial 9's gate groups were dropped for the ungated output registers above, and its skew bound of 80 ps was kept: with 25 ps the tree builder kept nothing back for routing and left 190 ps of skew, with 80 ps 133 ps.

The clock tree
--------------

With the egress slices ungated, the tree still spread the registers over 225 to 250 ps, and the egress input slices were clocked 200 ps after the rest (910 ps against a median of 711 ps). Their leaf buffers drove 32 flops each over 60 to 80 um of wire (leaf slew 200 to 330 ps): the placement regions were still in force, the egress block was one of them, and the tree builder's buffers, which belong to no region, were kept out of it. Neither a bound on the sinks' slew nor on a cluster's span helped (skews of 204 to 271 ps). With every region freed before the tree is built (commit c6c4abd of the earlier history):

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew of the tree (ps)
     - Largest register slew (ps)
     - Setup after the tree (ps)
     - Port registers from the mean (ps)
   * - regions kept
     - 238.3
     - 331.3
     - -187.3
     - 168.3
   * - regions freed
     - 53.8
     - 37.8
     - -2.7
     - 8.1

Detailed routing
----------------

With the strips at 30 um (die 313.2 x 626.4 um, merge strip 20.9 um) the router fell from 47,647 markers to 779 by the 13th pass and then rose again (981), nearly all of them in the merge strip beside ``u_join2``'s broadcast pins and bank B's SRAM pins (x 40 to 80 um, y 160 to 320 um). With strips of 40 um (die 323.2 x 646.4 um, merge strip 30.9 um) it fell to 77 by the 6th pass and stayed between 74 and 106. Of those, 91 stood at the partitions' east edge, at the pitch of the top's M6 straps: shorts and end-of-line keep-outs between the wires to the pair pins on M6 and VDD straps that ran up to the edge. The columns' straps now stop 1 um short of the partitions' sides.

Routed top
----------

With the strips at 40 um and the straps held back (commits 6779b36 to 6063430 of the earlier history), the flow ran from floorplan to GDS on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - Hold (ps)
     - Notes
   * - placement
     - +46.4
     - +25.6 (SS, ideal clock)
     - \-
   * - clock tree and repair
     - -46.6
     - met at SS and FF
     - skew 114.7 ps at SS, port registers within 22.3 ps of the mean
   * - global route and repair
     - -70.7
     - met
     - no crowded grid edge, no slew violation
   * - detailed route
     - \-
     - \-
     - 47,647 markers after the first pass, 4 after the ninth and to the end: M4 spacing at SRAM pins where two run SRAMs abut
   * - repair at SS, FF, then SS again (30 s each)
     - -6.9
     - +10.9 (SS), +4.4 (FF)
     - extracted wires; the same 4 markers after their nets were taken up and routed again

One setup miss is left, the reset copy of ``u_join1`` into the partition's ``core_rst_n`` (-6.9 ps, total -6.9 ps); the egress ports, which missed by up to 15.5 ps after the first two repairs, meet after the third. The routed figures come from the flow's own reports, which read the extracted wires from a SPEF; until commit 66b88ab of the earlier history the top's report extracted without reading the SPEF back and timed bare wires (hold -28.5 ps at FF that was not there).
