Route 14: smaller leaf buffers and hold buffers taken out on routed wires
========================================================================

Route-14 takes in two changes:

- The partitions' tree stage removes the tree builder's dummy loads and
  swaps every leaf buffer (a tree buffer whose loads are all register or
  gate clock pins) to a BUFx6f in SLVT (``flow/lib/tree.tcl``). These are
  the layouts that route-13's trial built to GDS in a checkout of its own
  (``runs/route_13.rst``). Their stamps matched the committed scripts, so
  the builds were taken over as they stood, their views were committed under
  ``handoff/``, and each level's whole sign-off was run again with
  ``--record``.
- The top's routed repair takes out hold buffers that the routed wires have
  left without a use (``flow/pfu_top/route_fix.tcl``), before its hold
  repair. A hold buffer comes out where every path through it keeps 8 ps of
  hold at both corners once its own delay is gone: the extraction session
  lists them in func, most spare first, each judged with the ones before it
  taken out in memory; the shift session drops those that shift needs at FF;
  the repair session judges the rest again with the clock balance in, takes
  them out, routes their input nets again, and then repairs hold to 5 ps.

The top was rebuilt from its floorplan on the new partition views.

Partitions
----------

Both whole runs gave SIGNOFF PASS with ``--record`` (``runs/signoff.csv``):

==============================  ============  ============  ============  ============
figure                          slice r-12    slice r-14    log r-12      log r-14
==============================  ============  ============  ============  ============
power_mw (whole run)            50.19         49.54         31.85         31.64
setup WNS at SS                 +17.1 ps      +20.3 ps      +41.6 ps      +9.1 ps
hold WNS at FF                  +5.6 ps       +5.8 ps       +8.6 ps       +8.6 ps
register skew at SS (check)     34.4 ps       36.1 ps       12.7 ps       17.1 ps
hold buffers (final report)     760           739           576           574
cells                           16,788        16,356        4,987         4,941
latency behind the pin, SS      209.2 ps      195.8 ps      201.9 ps      213.6 ps
latency behind the pin, FF                    126.2 ps                    
==============================  ============  ============  ============  ============

The clock network's power and the hold buffers by cause are in
``runs/hold_power_route14.txt``.

Top: clock stage and route
--------------------------

The clock stage put seven register delay buffers ahead of the top's tree, to
the partition pins' 184.8 ps plus the partitions' mean latency of 199.4 ps
and the 16 ps routing allowance (408.0 ps at SS on placement parasitics),
and 552 functional and 13 scan hold buffers (route-13: 288 and 13). It found
123 data endpoints below zero hold before repair (route-13: 51). The route
stage added 31 and 1.

Routed and extracted, the partitions' registers came within 4.4 ps of the
top's at SS (382.2 to 390.1 ps against 385.8 ps), so the routed repair moved
no partition pin and took one delay buffer off port group 2. Each round,
from the route fix's log lines:

=====  ===============  ==============  =====================  ==============  ===========
round  extraction:      endpoints       hold buffers without   taken out,      hold
       setup, hold      under 5 ps      a use (func, shift)    put in          buffers
=====  ===============  ==============  =====================  ==============  ===========
1      +12.6, +1.9 ps   26              407 of 597, 406        406, 26         217
2      +12.6, +4.8 ps   1               7 of 217, 5            5, 3            215
3      +12.3, +6.0 ps   0               3 of 215, 1            (no repair)     215
=====  ===============  ==============  =====================  ==============  ===========

Round 1 also mended five slew misses (27 drive steps) and put 22 delay
buffers ahead of the reset synchronizers for removal in shift. With the
buffers out in memory, the extraction session read hold at -7.3 ps: the
moved loads have no extracted wire in that session, and the hold repair then
put in 26 buffers where the next extraction read +4.8 ps.

Results
-------

==========================================  ==================  ==================
figure                                      route-13            route-14
==========================================  ==================  ==================
setup WNS at SS (final report)              +10.8 ps            +43.1 ps
hold WNS at FF (final report)               +5.2 ps             +5.8 ps
top registers at SS (final report)          386.3 to 439.0 ps   365.5 to 425.5 ps
cells, hold buffers                         7,994, 853          7,358, 215
unit clk register skew at SS                46.4 ps             49.4 ps
unit clk insertion at SS, min/mean/max      386.3 / 413.7 / 432.7 ps  365.5 / 390.6 / 414.8 ps
unit clk insertion at FF                    248.7 / 285.7 / 308.9 ps  236.0 / 269.2 / 293.1 ps
flat setup at SS, func                      -22.6 ps (TNS -619.8)     +13.5 ps
flat hold at FF, func                       +1.4 ps             -5.2 ps (TNS -60.6)
==========================================  ==================  ==================

The top's whole run gave SIGNOFF PASS with ``--record``: power 233.90 mW
(clock network 1.46 mW), port skew 24.8 ps at SS, IR 0.90% on VSS, DRC
clean on 212 of its 1,058 windows. Hold buffers by cause and power are in
``runs/hold_power_route14.txt``: of the top's 215, 154 are on functional
data, 54 at logic gate inputs only and 7 on scan stitches (route-13: 755, 83
and 14 of 853).

Own checks pass 8 of 9 (``runs/own_checks_route14.txt``). Flat setup now
meets its +10 ps target: the hold buffers on the replay ready inputs came out.
Flat hold fails, on ten paths from the slices' ``u_queue.out_entry[*]``
registers of slices 0 and 3 into the top's ``u_channel.u_station*.skid_data``
registers, at FF in both modes. The worst, flat::

    249.8  249.8   clock network delay (propagated)
     31.3  281.1 ^ u_slice3/u_queue.out_entry[79]_reg/QN (SDFHx1_ASAP7_75t_L)
      9.0  290.1 v u_slice3/_15279_/Y (INVx1_ASAP7_75t_L)
     18.6  308.7 v u_slice3/output2312/Y (BUFx4_ASAP7_75t_L)
      1.3  310.0 v u_channel.u_station3.skid_data[79]_reg/D (SDFHx1_ASAP7_75t_L)
    298.8  298.8   clock network delay (propagated)
     -5.2   slack (VIOLATED)

and in the top's own analysis on the slice's Liberty view::

    135.4 ^ u_slice3/clk (pfu_slice)
    185.7  321.2 v u_slice3/page_record[79] (pfu_slice)
      6.7   slack (MET)

The view gives each output one clock-to-output table, indexed by load only,
which serves the early and the late path alike and carries the late one:
185.7 ps behind the pin where the flat path takes 174.6 ps. Hold on a path
that a partition launches therefore reads about 12 ps better at the top than
flat. The route stages' hold buffers had covered this until route-13; the
recovery took them out on the view's figures.

Trial: recovery in the partitions, and a top that keeps the buffers after a partition output
-------------------------------------------------------------------------------------------

In a checkout and build folder of its own, the partitions' routed repair
(``flow/lib/route_fix.tcl``) was given the same recovery, with a shift
session of its own in the repair loop, and the first repair round runs for
it even when the route has no skew or hold miss. The procedures moved to a
file that both levels source. Results, from each level's final reports and a
whole sign-off run without ``--record``:

==============================  ============  ============  ============  ============
figure                          slice r-14    slice trial   log r-14      log trial
==============================  ============  ============  ============  ============
hold buffers (final report)     739           533           574           392
taken out (rounds)                            146 + 82                    184
put in by the repair                          12 + 22                     2
setup WNS at SS                 +20.3 ps      +21.2 ps      +9.1 ps       +7.4 ps
hold WNS at FF                  +5.8 ps       +6.2 ps       +8.6 ps       +6.7 ps
power_mw (whole run)            49.54         49.54         31.64         31.64
sign-off items                  all pass      27 of 29      all pass      27 of 29
==============================  ============  ============  ============  ============

The trial runs fail only ``rebuilt`` and ``record``, which hold a build to
the committed views and recorded figures. Both trial partitions meet their
hold-buffer targets (660 and 452). The
slice's second extraction read setup -4.2 ps; its second repair round and
the timing ECO's 17 SLVT swaps brought it to +21.2 ps.

The same checkout then built the top on the trial partitions, with one more
rule in its recovery (``flow/pfu_top/route_fix.tcl`` there): a hold buffer
whose fan-in reaches a partition output stays, since the view's hold figure
there is the late one. Its first extraction found 482 of its 685 hold
buffers after a partition output, and 64 of the other 203 without a use.
Its second and third extractions read setup +0.5 ps and hold +0.5 and
+4.8 ps, with 53 and 4 endpoints under the 5 ps margin, after a register
delay step and pin steps that its routed balance needed. That build had not
finished its routed repair when this record was written, and was not
signed off.

The top's routed repair was run a second time from the same routed database,
in a checkout and build folder of its own at the same four threads: its
rounds printed the same lines, and its ``route_fix.odb`` after round 2 has
the same MD5 as this build's (``7cbbb90ad8b0a53e61cb6a4bc8782792``).

Not run on route-14: the route stage and the stages after the routed repair
a second time, the DRC draws with ``--seed`` (the layouts are not the
release's), ``make handoff``.

Next
----

- Give the top's analysis the partitions' early clock-to-output delay: the
  views carry one delay per output, the late one. Until they do, keep the
  hold buffers that a partition output reaches (the trial above).
- Bring the partitions' recovery into the committed scripts with the
  partitions' rebuild, and build the top on them.
