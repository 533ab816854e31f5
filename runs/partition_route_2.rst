Partition routing, second pass
==============================

Run route-2 took both partitions from synthesis to GDS with
``make final-pfu_slice final-pfu_log`` after two floorplan and grid fixes, and
the log through ``make views-pfu_log signoff-pfu_log RECORD=--record``.

Memory pins off the M4 tracks
-----------------------------

In route-1 the slice's detailed route stopped on six nets in one column of
router boxes beside the tracker memory::

  Failed to find a path between pin u_tracker.u_payload.u_mem/rd_out[7] and source aps:
  ( 506 289 1 ) (Idx) / ( 62361 3123 ) (coords)
  [ERROR DRT-0255] Maze Route cannot find path of net u_tracker.payload_read\[7\] in worker of routeBox ( 59850 0 ) ( 63840 3990 ).

and the log kept 7,158 markers at its memories' pin edges. The kit memories
put each M4 pin centre at 0.012 + 0.048k um from their origin, which is where
``make_tracks`` puts the M4 tracks, so a memory sits on the tracks only if its
origin's y is a multiple of 0.048 um. We checked all three masters (210, 139
and 521 signal pins, none off that rule) and the placed origins:

==========================  ==========  ==================
memory                      origin y    on the M4 grid
==========================  ==========  ==================
slice ways 0 and 2          63.600      yes
slice ways 1 and 3          30.000      yes
slice tracker               1.080       no, 0.024 um off
log filter way 0            51.720      no, 0.024 um off
log filter way 1            1.080       no, 0.024 um off
log staging                 38.520      no, 0.024 um off
==========================  ==========  ==================

Every memory that failed sat half a track off. ``place_block`` now moves a kit
memory's origin to the nearest multiple of 0.048 um inside the core, and
``check_macros`` fails a memory off that grid.

Rail without a via under the staging memory
-------------------------------------------

With the log routed clean, sign-off's IR check gave 0.558% on VDD (at most
0.5%). The worst instances form one row at y = 36.45 um, from x = 50 to 84 um,
all at the same voltage: the row just under the staging memory's halo. The core
M5 straps there ended at y = 35.93 um, where the memory grid's halo began, so
that row's upper VDD rail had no via to M5 and was fed only along the rail.
Halving the M5 pitch from 5.4 to 2.7 um had moved the figure only from 0.57% to
0.558%, so the via stacks were not the cause. The memory grid now stops 0.54 um
inside the placement halo (``memory_grid_halo``), the core straps run to
y = 36.47 um and cross that rail, and the drop fell to 0.380%.

Results
-------

=========================================  ===========  ===========
figure                                     log route-1  log route-2
=========================================  ===========  ===========
router markers after detailed route        7,158        0
setup WNS at SS, flow's extracted report   +123.8 ps    +147.0 ps
hold WNS at FF, flow's extracted report    -1.2 ps      -1.2 ps
mean clock latency at SS, routed           177 ps       177.5 ps
IR drop on VDD, sign-off                   0.57%        0.380%
LVS, DRC, gate simulation                  open         pass
=========================================  ===========  ===========

Slice
-----

The slice (the same two fixes) now routes without DRT-0255, but slowly, at a
fixed four threads. Its eighth pass, on stubborn tiles, ran past 40 minutes
and 20 GB at half its tiles, and the run was stopped there, so it wrote no
routed database. Its global route had no overflow (usage 27.9%) and setup
+4.6 ps after repair on global-route parasitics. Markers after each pass:

=====================  ========  =========
pass                   markers   time
=====================  ========  =========
first                  12,950    43 min
second                 2,524     55 min
third                  2,003     44 min
fourth                 98        27 min
fifth to seventh       16, 14,   7, 7 and
                       14        3 min
=====================  ========  =========

The first pass's markers were M2 end-of-line keep-out (3,222), rechecks (1,546)
and shorts (999), then M3 spacing and rechecks. Bins of 5 um reached 80 to 92%
of cells after the tree, repair and 1,157 hold buffers, against at most 74% at
placement. A global route at a layer adjustment of 0.5 kept overflow after 30
extra iterations, so the hot spots are real. One site of padding each side of
every cell, in placement and every legalization, at a density of 0.65, gave
7,473 markers at 80% of the first pass against 7,829 without, and the bins still
reached 88% after the tree; it was withdrawn. The last passes leave 14 markers
(M3 spacing 9, two M3 end-of-line keep-outs, one short each on M2 and M3).

The slice's route now stops after passes 0 to 6, on eight threads, and leaves
what remains as routing markers for sign-off to list, so that the slice reaches
GDS and its whole sign-off run.
