Partition routing: the 58% start
================================

The partition was taken through the clock tree, global and detailed routing, a routed hold repair at each corner, GDS and its timing views (commits b4bd5d2, 66f4076, 09705c9, 48f54bb of the earlier history).

At the specification's 58% starting utilization, global route put 12% of the die over what detailed routing can fill, worst at the mouths of the SRAM pin channels beside the six list SRAMs. Detailed routing then cycled between 157 and 230 markers for 20 iterations (15 minutes) and was stopped. With the core sized at 55% it routed with no marker in 70 s.

.. list-table::
   :header-rows: 1

   * - Stage (55% core)
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - clock tree, estimated wires
     - +33.6 / 0
     - +29.3
     - +298
     - +7.0
   * - global route
     - +17.8 / 0
     - +28.8
     - +294
     - +6.1
   * - routed, func
     - +8.9 / 0
     - +31.8
     - +276
     - +6.7
   * - routed, revision B pass
     - +8.9 / 0
     - +31.8
     - \-
     - \-

Sign-off on the routed 55% layout (``--only slack,electrical,clocks,placement,routing,antenna,grid,macros``): slack, electrical, clocks, placement, routing, grid and macros pass; antenna has nothing to judge, since the kit has no antenna rules. Its setup slack at SS is +15.6 ps, skew 37.6 ps, the worst port register 22.9 ps from the mean arrival against 45.5 ps, clock slew at TT 47.8 ps against 60 ps. An earlier run failed ``electrical`` on three input ports (``bcast_last``, ``bcast_valid``, ``pair_ready``) without a port buffer, which the routed repair now inserts.

Lowering the start to 55% relaxed the specification's 58%, so the flow was taken back to 58% (commit b5627c3 of the earlier history). Heat maps and a cell-density map on a 5 um grid showed the logic above the SRAM row at 95 to 99% density and the channels at 20 to 60%, with the hot spots at the channel mouths, where every wire from an SRAM's pins leaves. Each channel is now held to 20, 45 and 75% cell density from its mouth to its closed end, in place of 40% throughout.

.. list-table::
   :header-rows: 1

   * - Run at 58%
     - Die above routing capacity
     - Detailed route
     - SS setup WNS / TNS (ps)
     - FF hold (ps)
   * - 40% channel density, netlist of f20f806 of the earlier history
     - 10.1% (125% at the tightest)
     - 0 markers after 12 iterations (337 s), through 187, 126, 142, 142, 71
     - +11.7 / 0
     - +6.3
   * - placement density 0.78
     - stopped: the placer raised the target again and the placement was unchanged
     - \-
     - \-
     - \-
   * - graded channel density (committed)
     - 9.3% (122%)
     - 0 markers after the first pass (55 s)
     - +6.5 / 0
     - +6.2
   * - graded density and 8.5 um channels
     - 9.6% (120%)
     - not run
     - +14.2 at global route
     - +6.0 at global route

The earlier failure at 58% (09705c9 of the earlier history) came from an older netlist; on today's netlist the 40% version also routes, with more setup slack but several iterations near the marker counts at which the earlier run kept cycling. The graded version is kept for its routing headroom. Sign-off's slack check on the rebuilt 58% layout passes with setup +10.2 ps at SS and hold +6.0 ps at FF (434 s). Utilization is 57.9% at the floorplan, 63.6% with scan flops and 73.8% in the final layout. The outline is 195.750 x 134.460 um.

Not run on this layout: KLayout DRC and LVS, power and IR drop after routing, and a whole sign-off run. The fakeram macro has no GDS in the kit, so its cell is empty in the partition's GDS.
