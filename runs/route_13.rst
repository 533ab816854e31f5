Route 13: the partition pins' buffers at the top's clock stage
==============================================================

Route-12's top put a BUFx2 beside every partition clock pin in its routed
repair, after the tree had been balanced, and the slices' registers ended
25 to 43 ps after the top's (``runs/route_12.rst``). Route-13 rebuilds the
top from its clock stage on the same route-12 partition views, with three
changes:

- The clock stage gives each partition pin its own buffer (a BUFx12 in
  SLVT) beside the pin, ahead of the early pins' delay buffers, so that the
  balance and the route both see it (``flow/pfu_top/clock.tcl``).
- The clock stage balances the top's registers to the latency behind each
  partition's pin, from the view's ``*_ss.latency.txt``, as the routed
  repair does. It read the final report's mean latency until route-12,
  which counts the port driver too (about 19 ps at SS in the slice).
- The routed repair puts its pin steps ahead of the clock stage's chain, so
  that a BUFx2 never drives a partition pin, and a partition that stays late
  without removable steps delays the top's register tree by a BUFx12 ahead of
  its first delay buffer (``flow/pfu_top/route_fix.tcl``).

The partitions and their views are route-12's, unchanged.

Clock stage
-----------

Three clock-stage runs were judged on the placed top before the route, each
against route-12's clock stage (``reports/clock.latency.txt``,
``clock.spread.txt`` and ``clock.hold_causes.txt``):

=================================  ==========  ==========  ==========  ==========
figure at the clock stage          route-12    BUFx2 LVT,  BUFx12      BUFx12
                                               report      SLVT,       SLVT, view
                                               latency     report      latency
                                                           latency
=================================  ==========  ==========  ==========  ==========
partition pins, SS                 170.6 ps    203.6 ps    182.5 ps    182.5 ps
partition pins, FF                 129.2 ps    140.0 ps    132.5 ps    132.5 ps
register delay buffers             7           9           8           7
top registers, mean SS             406.6 ps    445.8 ps    426.1 ps    406.6 ps
top registers, mean FF             274.3 ps    300.2 ps    287.2 ps    274.3 ps
data endpoints below zero hold     57          199         128         51
hold buffers, functional + scan    307 + 13    734 + 15    546 + 11    288 + 13
=================================  ==========  ==========  ==========  ==========

An LVT BUFx2 beside each pin took 33 ps at SS but 11 at FF, so that the
balance made at SS left the top's registers 15 ps later at FF against the
partitions' than before, and 199 hold endpoints fell below zero. The SLVT
BUFx12 scales with the register tree's SLVT delay buffers. With the
report's mean latency the stage then put in an eighth register delay buffer
and 546 hold buffers, and with the view's latency it put in seven, the
committed version (last column). Two runs of the committed clock stage on
the same placed top gave byte-identical databases.

Route and routed repair
-----------------------

Routed, the branch to slices 0 and 1 came out slower than its estimate. The
wire from the strip's middle buffer to the left group buffer (113 um)
arrives with 141 ps of slew at SS, and the pins of slices 0 and 1 read 201
ps against 177 ps for slices 2 and 3, where the estimate had all within 2
ps. The top's registers came 21 ps earlier than estimated. The first route
fix stopped with::

    route fix: u_slice0/clk registers at 410.5 ps, after the top's 386.9 ps even without its delay buffers

The committed route fix then delayed the top's register tree by one BUFx12
and stepped slices 2 and 3 and the log::

    route fix: 1 register delay buffers ahead of clock_register_delay_6, the top's registers from 386.9 to about 406.3 ps at ss
    route fix: u_slice0/clk at 201.3 ps, registers 410.5 ps against the top's 406.3 ps at ss, 1 buffers beside it, +0
    route fix: u_slice2/clk at 177.5 ps, registers 386.7 ps against the top's 406.3 ps at ss, 1 buffers beside it, +1

and the second extraction read every partition within 6.3 ps of the top's
registers (409.5 to 412.8 against 406.5 ps). Round 2 put in 31 hold
buffers, round 3 one, and the routing ECO found no marker.

Hold buffers by stage, from the RSZ-0032 lines and the final report:

====================================  ==========  ==========
stage                                 route-12    route-13
====================================  ==========  ==========
clock stage, functional + scan        307 + 13    288 + 13
route stage, functional + scan        114 + 1     520 + 1
route fix                             64 + 387    0 + 31 + 1
final report                          967         853
====================================  ==========  ==========

The route stage repairs hold on global-route parasitics before any routed
balance, when slices 0 and 1 already came about 20 ps after the top's
registers, and put 520 buffers on the top's paths into the slices. The
route fix's register step then moved the top's registers 19.6 ps later. On
the final database, 761 of the 853 hold buffers each keep 6 ps of hold at
both corners with their own delay taken off the worst path through them (a
count of each buffer alone, not of removing them together).

Results
-------

==========================================  ==================  ==================
figure                                      route-12            route-13
==========================================  ==================  ==================
setup WNS at SS (final report)              +47.9 ps            +10.8 ps
hold WNS at FF (final report)               +4.9 ps             +5.2 ps
top registers at SS (final report)          366.2 to 425.7 ps   386.3 to 439.0 ps
cells, hold buffers                         8,106, 967          7,994, 853
unit clk register skew at SS                86.4 ps             46.4 ps
unit clk insertion at SS, min/mean/max      366.3 / - / 452.7   386.3 / 413.7 / 432.7 ps
unit clk insertion at FF                                        248.7 / 285.7 / 308.9 ps
flat setup at SS, func                      -12.4 ps            -22.6 ps (TNS -619.8)
flat hold at FF                             -2.2 ps             +1.4 ps
==========================================  ==================  ==================

The worst flat path is the same as on route-12, ``replay1_ready`` into
``u_slice1/u_tracker.out_record[4]``::

    443.8  443.8   clock network delay (propagated)
    550.0  993.8 v input external delay
     22.2 1017.1 v hold2888/Y (BUFx2_ASAP7_75t_L)
     30.3 1047.4 v input1729/Y (BUFx4_ASAP7_75t_L)
     23.8 1071.3 v hold2889/Y (BUFx2_ASAP7_75t_L)
     21.9 1093.1 v u_slice1/hold2840/Y (BUFx2_ASAP7_75t_L)
    ...
    380.3 1380.3   clock network delay (propagated)
    -22.6   slack (VIOLATED)

The port's reference is the unit's late mean register arrival, which the
route fix's register step made 19.6 ps later, and the two hold buffers at
the top take 46 ps at SS. The same input reads +23.9 ps of hold at FF in
the top's own analysis and +23.8 ps in the flat one, and each buffer gives
about 10 ps of it at FF, so one of the two would keep about 14 ps of hold
and gain about 23 ps of setup, still short of the +10 ps target. Of the
four buffers on ``replay0_ready`` and ``replay1_ready``, three were put in
at the route stage and ``hold2454`` at the clock stage. Flat hold is short only
by the target: +1.4 ps at FF from ``u_command_station2.key_q[18]`` into
``u_slice2/u_replay.key[18]``.

Not run on route-13: a second build of the route and later stages, the DRC
draws with ``--seed`` (the layout is not the release's), ``make handoff``.

Trial: smaller leaf buffers in the partitions
---------------------------------------------

The slice's clock network took 2.48 mW on route-12 against route-10's
2.19, and its 132 leaf buffers, all BUFx12 in SLVT, took 1.30 mW of it,
most of that internal power. In a build folder and checkout of its own,
the tree stage (``flow/lib/tree.tcl``, not committed) was changed to:

- swap every tree buffer whose loads are all register or gate clock pins
  to a BUFx6f in SLVT right after the tree builder (472 in the slice);
- remove the tree builder's dummy loads (347 in the slice), since the
  balance sets the arrivals itself.

Passing ``BUFx4f`` and ``BUFx6f`` to the tree builder's buffer list first
changed nothing: the slice's clock stage came out as before (skew 34.4 ps,
695 hold buffers). With the swap, the clock stage read skew 33.9 ps at SS,
334 balance buffers (427) and 637 hold buffers (694), and a tool estimate of
the clock network at TT with default activity fell from 3.08 to 2.19 mW.
Both partitions were then built to GDS and run through a whole sign-off
without ``--record``. Each gave every item but ``rebuilt`` and ``record``,
which hold the build to the committed views and recorded figures:

==============================  ============  ============  ============  ============
figure                          slice r-12    slice trial   log r-12      log trial
==============================  ============  ============  ============  ============
power_mw (whole run)            50.19         49.54         31.85         31.64
clock network (sign-off group)  2.48 mW       1.83 mW       0.74 mW       0.54 mW
leaf buffers                    1.30 mW       0.83 mW       0.46 mW       0.25 mW
setup WNS at SS                 +17.1 ps      +20.3 ps      +41.6 ps      +9.1 ps
hold WNS at FF                  +5.6 ps       +5.8 ps       +8.6 ps       +8.6 ps
registers at SS                 213.8-248.1   211.7-247.9   201.9-214.5   210.2-227.4
register skew at SS (check)     34.4 ps       36.1 ps       12.7 ps       17.1 ps
clock-pin slew at TT (check)    56.4 ps       55.1 ps       24.7 ps       25.1 ps
hold buffers                    760           739           576           574
cells                           16,788        16,356        4,987         4,941
==============================  ============  ============  ============  ============

The slice meets its power target (49.90 mW) in this trial, and the top's
would follow with four slices. The log's setup falls to +9.1 ps on an AXI
input (``axi_awready`` into ``u_writer.issue[8]``), since its registers come
11.7 ps later on the mean. The slice's views change (clock pin capacitance
10.5 to 16.5 fF at SS, latency behind the pin), so the change needs the
partitions' and the top's whole rebuild, a new hand-off and a new sign-off
record, and is not in this build.

Next
----

- Build the partitions with the smaller leaf buffers (above), and the top
  on them.
- Repair hold at the route stage against a balance closer to the routed
  one. The global-route parasitics do not give it: read on this build's
  global route (a trial of a balance there, stopped on a script error
  before it changed anything), the top's registers came at 418.9 ps on
  the mean against 386.9 ps routed, the pins of slices 0 and 1 at 217.9
  and 221.6 ps against 201.3 and 201.5, those of slices 2 and 3 at 181.9
  and 176.9 against 177.5 and 176.1, and the log's at 207.1 against 187.4.
- Take out hold buffers whose hold keeps the margin without them, in the
  routed repair and checked on the next extraction. A dry run on the final
  databases, in a session that saved nothing, took them out one at a time,
  best first, while the worst hold path through each kept 8 ps at both
  corners less the buffer's own delay, timing again after each. The moved
  loads had no extracted wire, and the hold WNS that it left shows what a
  hold repair would then have to mend:

  ==================  ==========  =======  =====================  ==============
  database            hold        taken    hold WNS before,       setup WNS
                      buffers     out      after                  before, after
  ==================  ==========  =======  =====================  ==============
  pfu_slice (trial)   739         275      +5.8, +1.3 ps          +20.4, +28.4
  pfu_log (trial)     574         199      +8.6, -2.9 ps          +7.2, +7.2
  pfu_top route-13    853         438      +5.5, -0.3 ps          +6.3, +9.4
  ==================  ==========  =======  =====================  ==============

  The slacks are as that session read them, with both corners loaded from
  the SS extraction, and differ from the final reports'.
- A repeater on each long group wire of the partition branch, so that the
  routed branch follows its estimate.
