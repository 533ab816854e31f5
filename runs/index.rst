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
