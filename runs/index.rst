Runs
====

One row per run that reached a stage. Timing is at SS for setup and FF for
hold, in ps. A dash means the stage does not give the figure yet (no clock
tree, no routing).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - pfu_slice
     - detailed placement
     - +53.0
     - 0
     - \-
     - \-
     - \-
     - 3,415
     - partition_place.rst
   * - place-1
     - pfu_log
     - detailed placement
     - +69.2
     - 0
     - \-
     - \-
     - \-
     - 685
     - partition_place.rst
   * - ir-early
     - pfu_top
     - power grid
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - early_ir_top.rst
   * - place-1
     - pfu_top
     - detailed placement
     - +43.1
     - 0
     - \-
     - \-
     - \-
     - 1,367
     - top_place.rst
   * - place-2
     - pfu_top
     - detailed placement
     - +33.8
     - 0
     - \-
     - \-
     - \-
     - 1,368
     - top_place.rst
   * - route-1
     - pfu_log
     - detailed route, GDS, sign-off (OPEN)
     - +29
     - 0
     - +3
     - 0
     - 7,158
     - 3,704 with fill
     - partition_route.rst
   * - route-1
     - pfu_slice
     - global route (detailed route stopped, DRT-0255)
     - +9.0
     - 0
     - \-
     - 0
     - \-
     - \-
     - partition_route.rst
   * - route-2
     - pfu_log
     - detailed route, GDS, sign-off (PASS)
     - +43.2
     - 0
     - +4.7
     - 0
     - 0
     - 782
     - partition_route_2.rst
   * - route-2
     - pfu_slice
     - detailed route, 14 markers after seven passes; stopped in the eighth
     - +4.6 (global route)
     - 0
     - \-
     - 0
     - 14 router markers
     - \-
     - partition_route_2.rst
   * - clock-dev
     - pfu_top
     - global route on the slice's clock-stage views, stopped with overflow
     - -104.0 (clock tree)
     - -762
     - \-
     - not resolved
     - \-
     - 1,950
     - README, open items
   * - route-3
     - pfu_slice
     - detailed route, 14 markers after seven passes; GDS, views, whole sign-off (FAIL on routing and LVS, then OPEN with both listed)
     - +6.2
     - 0
     - +2.9
     - 0
     - 14 router markers
     - 3,754
     - route_3.rst
   * - route-3
     - pfu_log
     - rebuilt from its floorplan on route-2's files: reports, DEF and picture identical; sign-off PASS again
     - +43.2
     - 0
     - +4.7
     - 0
     - 0
     - 782
     - route_3.rst
   * - grt-diag-1
     - pfu_top
     - clock tree on the routed views, as planned; diagnostic global route
     - -59.6 (clock tree)
     - -459
     - \-
     - 6,748
     - \-
     - 1,530
     - route_3.rst
   * - grt-diag-2
     - pfu_top
     - the same, AHB ports on the upper edge
     - -2.4 (clock tree)
     - -2
     - \-
     - 5,095
     - \-
     - 1,523
     - route_3.rst
   * - grt-diag-3
     - pfu_top
     - the same, routability-driven placement
     - -8.1 (clock tree)
     - -34
     - \-
     - 3,700
     - \-
     - 1,508
     - route_3.rst
   * - grt-diag-4
     - pfu_top
     - the same, the log's register-side pins on its right edge (log views of its clock stage)
     - -72.6 (clock tree, AXI input into the log on clock-stage views)
     - -144
     - \-
     - 17
     - \-
     - 1,523
     - route_3.rst
   * - route-4
     - pfu_log
     - register-side pins on the right edge: detailed route, GDS, views; sign-off with one setup miss listed
     - -0.8
     - -0.8
     - +5.5
     - 0
     - 0
     - 779
     - route_3.rst
   * - route-4
     - pfu_top
     - global route on the routed views without overflow; after repair the incremental global route kept congestion (GRT-0116) and the stage stopped
     - -182.7 (global route)
     - -240
     - \-
     - 0
     - \-
     - 1,499 (clock tree)
     - route_3.rst
   * - route-5
     - pfu_log
     - timing ECO on the routed database (23 cells to SLVT); whole sign-off PASS
     - +61.5
     - 0
     - +5.5
     - 0
     - 0
     - 779
     - route_5.rst
   * - route-5
     - pfu_slice
     - routing ECO (14 markers to 0) and timing ECO (9 cells to SLVT); whole sign-off PASS
     - +28.0
     - 0
     - +2.7
     - 0
     - 0
     - 3,754
     - route_5.rst
   * - route-5
     - pfu_top
     - placed to GDS on the route-3 slice and route-4 log views, 0 router markers; whole sign-off: 19 checks pass, 6 open on the pending list, DRC and mutants unfinished at landing
     - -0.3
     - -0.3
     - -10.5
     - 0
     - unfinished
     - 1,576
     - route_5.rst
   * - route-6
     - pfu_top
     - placed to GDS on the route-5 partition views, route_fix stage, 0 router markers; whole sign-off OPEN (25 pass; IR, LVS, clock-pin slew and slew on the pending list)
     - +17.1
     - 0
     - +6.0
     - 0
     - 0 (212 windows)
     - 1,450
     - route_6.rst
   * - route-7
     - pfu_slice
     - rebuilt from a clean build folder, same figures as route-5; whole sign-off PASS with its committed views
     - +28.0
     - 0
     - +2.7
     - 0
     - 0
     - 3,753
     - route_7.rst
   * - route-7
     - pfu_log
     - a tie cell per constant output, placed to GDS; whole sign-off PASS with its committed views
     - +7.8
     - 0
     - +7.0
     - 0
     - 0
     - 780
     - route_7.rst
   * - route-7
     - pfu_top
     - fifth run of the flow changes for IR, LVS, slew and clock; global route without overflow, then the hold repair at 1,777 endpoints overflowed the incremental route (GRT-0232) and the stage stopped
     - -165.7 (global route)
     - -2,193
     - \-
     - 0
     - \-
     - 1,512 (global route)
     - route_7.rst
   * - route-8
     - pfu_top
     - clock stage to GDS on the route-7 partition views, route_fix with slew mended on the extracted wires and delay buffers for reset removal in shift, 0 router markers; whole sign-off OPEN (29 pass; port skew of one falling-edge flop on the pending list); flat timing -15.0 ps at SS on ``replay1_ready``
     - +17.4
     - 0
     - +9.9
     - 0
     - 0
     - 1,454
     - route_8.rst
   * - route-9
     - pfu_top
     - new clock stage (chain 10's falling-edge flops inside the chain, repeaters before the balance, 16 ps routing allowance) to GDS on the route-7 partition views, 0 router markers; whole sign-off PASS with an empty pending list; flat timing fails on hold (-19.5 ps at SS, -11.2 ps at FF) from the link inputs
     - +3.8
     - 0
     - +5.0
     - 0
     - 0
     - 1,406
     - route_9.rst
   * - release-1.0
     - all levels
     - clean checkout to GDS, ``signoff run --release`` at every level: SIGNOFF PASS, each within 2% of the record; partitions byte-identical to route-7; own checks 8 of 9 (flat timing fails on hold)
     - +5.9 (top)
     - 0
     - +6.2 (top)
     - 0
     - 0
     - 1,406 (top)
     - release_1_0.rst
   * - route-10
     - pfu_top
     - route-9's route stage to GDS with the clock balanced on the routed, extracted top (delay buffers beside each partition pin to the top's register mean, port-group chains reset), hold under the repair's margin counted as a miss, and the stream with the partitions merged in; whole sign-off PASS with an empty pending list; flat timing passes in all four sessions (setup +1.7 ps at SS, hold +2.7 ps at FF)
     - +43.1
     - 0
     - +5.7
     - 0
     - 0
     - 1,406
     - route_10.rst
   * - tree-1
     - pfu_log
     - clock stage balanced through the gates, memories 60 ps ahead, to GDS; the routing ECO stopped on DRT-1231 and, once it ripped up that net too, ended with 55 router markers; 880 hold buffers
     - +16.3
     - 0
     - +7.2
     - 0
     - 55
     - 3,704
     - route_11.rst
   * - tree-2
     - pfu_log
     - tree-1 with 10 ps minimum delay on the inputs that the top's flops launch and scan leaves in tree order, to GDS; 595 hold buffers; whole run FAIL on ``sdc`` (the configuration still declared no minimum delay), ``rebuilt`` and ``record``
     - +22.5
     - 0
     - +7.9
     - 0
     - 0
     - 3,704
     - route_11.rst
   * - route-11
     - pfu_log
     - tree-2 with a second balance on the placed tree and BUFx4 root delays beside the root, to GDS; 576 hold buffers, register skew 12.7 ps at SS; whole sign-off PASS, recorded
     - +41.6
     - 0
     - +8.6
     - 0
     - 0
     - 3,704
     - route_11.rst
   * - route-11
     - pfu_slice
     - route-11's trees (first build, route stage repairing hold to 5 ps) to GDS, 0 router markers; own hold -0.6 ps at FF from ``scan_in[0]``; 695 hold buffers, register skew 44.8 ps at SS
     - +15.1
     - 0
     - -0.6
     - 0
     - 0
     - 7,347
     - route_11.rst
   * - route-11
     - pfu_slice
     - second build, route stage repairing hold to 10 ps, routing ECO through DRT-1231 to 0 markers; own hold -1.2 ps at SS and -0.7 ps at FF on the same path; 733 hold buffers, register skew 42.2 ps at SS; not signed off
     - +5.8
     - 0
     - -0.7
     - 0
     - 0
     - 7,347
     - route_11.rst
   * - route-12
     - pfu_slice
     - route-11's second build through the routed repair (30 clock delay buffers behind their nodes, 27 hold buffers, one round) and the timing ECO, to GDS; 760 hold buffers, register skew 34.3 ps at SS, power 50.19 mW; whole sign-off PASS, recorded
     - +17.1
     - 0
     - +5.6
     - 0
     - 0
     - 3,747
     - route_12.rst
   * - route-12
     - pfu_log
     - route-11's layout, passed through the routed repair unchanged (no miss); whole sign-off PASS again, recorded
     - +41.6
     - 0
     - +8.6
     - 0
     - 0
     - 755
     - route_12.rst
   * - route-12
     - pfu_top
     - rebuilt from the clock stage on the route-12 partitions with functional hold margins of 12 ps, to GDS; 967 hold buffers; whole sign-off PASS, recorded; flat setup -12.4 ps at SS, flat hold -2.2 ps at FF and the unit's register skew 86.4 ps at SS miss their own checks
     - +47.9
     - 0
     - +4.9
     - 0
     - 0
     - 1,327
     - route_12.rst
   * - route-13
     - pfu_top
     - rebuilt from the clock stage on the route-12 partitions, with a buffer beside each partition pin at the clock stage, the balance to the views' latency behind the pin and a register-tree step in the routed repair, to GDS; 853 hold buffers, unit register skew 46.4 ps at SS; whole sign-off PASS, recorded; flat setup -22.6 ps at SS misses its own check, flat hold +1.4 ps at FF
     - +10.8
     - 0
     - +5.2
     - 0
     - 0
     - 1,320
     - route_13.rst
   * - route-14
     - pfu_slice
     - route-13's leaf-buffer trial build (BUFx6f SLVT leaves, no dummy loads) taken over as the committed layout; 739 hold buffers; whole sign-off PASS, recorded
     - +20.3
     - 0
     - +5.8
     - 0
     - 0
     - 3,652
     - route_14.rst
   * - route-14
     - pfu_log
     - route-13's leaf-buffer trial build taken over as the committed layout; 574 hold buffers; whole sign-off PASS, recorded
     - +9.1
     - 0
     - +8.6
     - 0
     - 0
     - 742
     - route_14.rst
   * - route-14
     - pfu_top
     - rebuilt from the floorplan on the route-14 partitions, with hold buffers taken out in the routed repair where they keep 8 ps without their delay, to GDS; 215 hold buffers, unit register skew 49.4 ps at SS, 233.90 mW; whole sign-off PASS, recorded; flat setup +13.5 ps at SS, flat hold -5.2 ps at FF misses its own check
     - +43.1
     - 0
     - +5.8
     - 0
     - 0
     - 1,273
     - route_14.rst
   * - route-15
     - pfu_slice
     - rebuilt from synthesis at 8 threads on the route-14 scripts; final report and slow and typical views the same as route-14's; fast view with each output's earliest clock-to-output path; 739 hold buffers; whole sign-off PASS, recorded
     - +20.3
     - 0
     - +5.8
     - 0
     - 0
     - 3,652
     - route_15.rst
   * - route-15
     - pfu_log
     - rebuilt from synthesis at 6 threads with the AXI writer's move rule; 534 hold buffers; whole sign-off PASS, recorded
     - +13.4
     - 0
     - +7.2
     - 0
     - 0
     - 747
     - route_15.rst
   * - route-15
     - pfu_top
     - rebuilt from synthesis on the route-15 partitions with the AHB slave's reset register and the AHB pins on the notch's lower edge, to GDS; 382 hold buffers, 233.88 mW; whole sign-off OPEN on one clock pin's slew at TT (60.446 ps against 60); flat hold +4.1 ps func, +0.7 ps shift at FF, flat setup -0.1 ps at SS, unit register skew 82.7 ps at SS
     - +26.3
     - 0
     - +6.9
     - 0
     - 0
     - 1,282
     - route_15.rst
   * - route-16
     - pfu_top
     - route-15's top with a last routed ECO step (a clock repeater moved, one register moved to a leaf, one hold buffer taken off a slice input, 156 delay buffers from a flat survey), to GDS; 537 hold buffers, 233.88 mW; whole sign-off PASS, recorded; every own check passes: flat setup +10.6 ps at SS, flat hold +5.8 ps at FF in both modes, unit register skew 54.1 ps at SS
     - +39.8
     - 0
     - +8.1
     - 0
     - 0
     - 1,293
     - route_16.rst
