Route 11: partition trees balanced through the clock gates
==========================================================

Route-10's partitions built the main tree and each large gated net as
separate trees, and nothing balanced one gated tree against another
(``runs/clock_spread.rst``). Registers arrived by their gate's fan-out, from
146 to 246 ps at SS in the slice and from 128 to 203 ps in the log, and the
clock stage's hold repair paid for the spread. Route-11 rebuilds both trees
and the partitions' hold budget, and routes the top on the new partitions.

Before figures
--------------

Route-10's databases, read by the project's scripts on their routed and
extracted parasitics (``runs/clock_skew_route10.txt``,
``runs/hold_power_route10.txt``):

=========  ================  =============  ============  ==========  ==============
level      register skew SS  hold buffers   clock power   power_mw    hold FF (own)
=========  ================  =============  ============  ==========  ==============
pfu_slice  100.3 ps          1,321          2.19 mW       49.90       +2.7 ps
pfu_log    74.1 ps           905            0.76 mW       31.86       +7.0 ps
pfu_top    144.6 ps (flat)   2,110          1.36 mW       235.47      +5.7 ps
=========  ================  =============  ============  ==========  ==============

By cause, route-10's hold buffers are mostly functional data in the
partitions (slice 757, log 698) and scan stitches at the top (1,460).

Where the hold buffers come from
--------------------------------

The clock stage's repair works to a 10 ps margin at both corners. We read
every endpoint under that margin before the repair on route-10's placement,
with the route-10 tree, and summed what each lacks:

=========  ========================  =========  ===============
level      endpoints                 count      deficit (ps)
=========  ========================  =========  ===============
pfu_slice  scan inputs               208        2,306
pfu_slice  data, registers           310        6,639
pfu_slice  memory inputs             14         185
pfu_log    scan inputs               21         300
pfu_log    data (mostly ports)       396        4,778
pfu_log    memory inputs             85         857
=========  ========================  =========  ===============

Three causes stand out:

- Skew. In the slice the worst scan hops run from the tracker's link entries
  (a gate drives their eight registers, the earliest sinks) into the lookup's
  m stage (three levels below its gate, the latest), 52 to 62 ps short.
- Input ports. Each input that a register captures directly lacks 20 to 33
  ps, since its budget counts no minimum delay from the registers' mean,
  while the capture clock carries the hold uncertainty and 5% of its whole
  latency as derate. The log's ports (``msg_record``, ``clr_key``,
  ``fb_base``, ``fb_get``, ``fb_size``) hold most of its deficit.
- Scan hops between leaves, which see both the skew and the derate of the
  clock path that the two leaves do not share.

Trials at the clock stage
-------------------------

Each idea was judged on route-10's placement with the clock stage's own
steps, reading the register spread on placement parasitics at SS and the
hold buffers that the stage's repair inserts:

==============================================  =========  =========  =============  ============
tree                                            slice SS   log SS     clock buffers  hold buffers
                                                skew       skew       (slice)        (slice, log)
==============================================  =========  =========  =============  ============
route-10 (gated nets apart, ungated delayed)    102.9 ps   80.4 ps    553            1,321, 872
tree builder alone, ``-balance_levels``         64.9 ps    24.0 ps    1,360          1,483, 1,013
balance through the gates, memory lead 60 ps    38.5 ps    13.3 ps    851            959, 844
==============================================  =========  =========  =============  ============

The tree builder on its own, through the gates, balanced better but put in
807 more clock buffers in the slice and more hold buffers, so the
route-10 structure was kept and balanced afterwards.

Balance through the gates (``flow/lib/tree.tcl``, ``balance_through_gates``)
measures each register's arrival and walks each register's chain of tree
drivers. Each pass gives the highest driver whose registers all still
arrive a step (15 ps) before the target a BUFx2 delay buffer, below a gate
where the driver is one, since there it toggles only while the gate is
enabled. A tree buffer that drives four gates or more takes their common
delay ahead of it. In the first pass a gate whose registers arrive a step
late moves onto the net above its driver. The target is the registers'
median arrival. A first version moved gates in every pass, and the load that
each move put on the upper tree made the rest later, so that 1,280 gates had
moved and the skew reached 601 ps; moves are now made once.

Memory lead (``lead_macro_clocks``) moves each memory's clock buffer up the
tree until the memory leads the registers' mean by 60 ps at SS. The
memories' inputs need 50 ps of hold at every corner, and their read paths
have time to spare (``runs/clock_spread.rst``). The slice's memory deficit
fell from 185 ps to none, the log's from 857 to 261 ps.

Attempts
--------

Attempt 1, tree-1 (balance and memory lead). The log routed with 880 hold
buffers and a register skew of 26.8 ps at SS, but its routing ECO stopped
on DRT-1231 (a pin of an untouched net without access point). The ECO now
rips up that net too and routes again (``flow/lib/route_eco.tcl``); on this
layout it then ended with 55 markers, so tree-1's log is not a usable
layout. The slice's clock stage inserted 1,128 hold buffers (1,320 in
route-10's) at a placed skew of 45.8 ps, and its route was stopped for
tree-2.

Attempt 2, tree-2, added two changes:

- The page and command inputs of the slice and the channel and register
  inputs of the log count 10 ps of minimum delay against the registers'
  mean. The top's flops launch them there, and a scan flop's clock to output
  alone is 22.9 ps or more at FF (SDFHx1, SLVT, least slew and load), so
  the budget leaves about 12 ps for the top's registers standing before the
  mean. The unit's own ports, the AXI port, the test ports and the reset
  keep none. The constraints and the sign-off configurations say so (its
  ``sdc`` check failed tree-2's first log run, where only the constraints
  had changed).
- Scan chains are stitched leaf by leaf in the order of a walk down the
  clock tree, so that a hop between leaves mostly joins two leaves of one
  driver. A walk that took the nearest leaf and charged a later arrival
  (4 um of wire a ps) made the slice's scan deficit worse (1,789 to 2,663 ps
  before repair); the tree walk took it to 311 ps, and the log's from 181 to
  11 ps.

Tree-2's log routed with 595 hold buffers, register skew 28.1 ps at SS,
setup +22.5 ps and hold +7.9 ps at FF, and 31.884 mW in a whole sign-off run
(clock network 0.780 mW), against route-10's 31.86 mW. Its root had four
BUFx12 delay buffers to reach the common latency target. The slice's clock
stage inserted 773 hold buffers at a placed skew of 45.8 ps.

Route-11 keeps tree-2 and adds:

- a second balance on the placed tree, after the repeaters and legal
  places, without gate moves, which takes the slice's placed skew from 45.8
  to 34.4 ps for 92 more balance buffers;
- BUFx4 root delay buffers, each beside the buffer that it drives. BUFx4s
  at the port left the root's long wire to a small buffer, the repeaters
  mended it, and the log's mean fell from 228.1 ps to 198.0 ps after the
  measure.

The log
-------

Route-11's log, ``make final-pfu_log`` and a whole ``signoff run --record``
(SIGNOFF PASS, 29 checks), read by ``make timing-clock`` and the final
reports:

=============================  ===========  ==========  ==========
figure                         route-10     tree-2      route-11
=============================  ===========  ==========  ==========
register skew at SS            74.1 ps      28.1 ps     12.7 ps
register arrival at SS         128.4-202.5  210.1-238.2 201.9-214.5
memories' lead at SS           35.1 ps      \-          73.3 ps
hold buffers                   905          595         576
hold at FF (own)               +7.0 ps      +7.9 ps     +8.6 ps
setup at SS                    +7.8 ps      +22.5 ps    +41.6 ps
power_mw                       31.86        31.884      31.849
clock network power            0.76 mW      0.780 mW    0.745 mW
latency behind the clock pin   180.5 ps     \-          201.9 ps
=============================  ===========  ==========  ==========

Hold buffers by cause (``make hold-power``, route-10 against route-11):
scan stitches 43 to 7, functional data 698 to 499, memory inputs 120 to 56,
resets 3 and 3, others 41 to 11. Their area fell from 66.0 to 42.0 um2 and
their leakage from 1.04 to 0.65 uW.

The register skew meets the 40 ps limit at every corner (18.2 ps at FF),
and power is under route-10's. The hold buffers are 124 over half of
route-10's. What is left lies on the input ports: on route-10's placement with
tree-2's clock stage, the log's channel and register inputs still lacked
5,547 ps over 264 bits before the repair, which is the uncertainty, the
repair's margin and the capture clock's derate less the 10 ps of budget.

The slice
---------

Route-11's slice has no signed-off layout. Its first build on route-11's
trees, with the route stage's hold margin at 5 ps as before, routed with no
marker, but:

=============================  ===========  ======================
figure                         route-10     route-11, first build
=============================  ===========  ======================
register arrival at SS         146.0-246.3  205.0-249.8
register skew at SS            100.3 ps     44.8 ps
register skew at FF            69.1 ps      43.3 ps
placed skew at SS (clock)      \-           34.4 ps
hold buffers                   1,321        695
hold at FF (own)               +2.7 ps      -0.6 ps
setup at SS                    +28.0 ps     +15.1 ps
mean latency at SS, FF         195.1, 124.2 226.6, 143.2
=============================  ===========  ======================

The hold miss is ``scan_in[0]`` into ``u_ingress.ingress_valid_reg/SI``. The
tree walk made that flop the chain's first, and it arrives 10 ps after the
registers' mean at FF, so the port's path (no minimum delay, a port buffer
and 16 ps of wire) ends 0.6 ps short. The route stage had found no hold
endpoint under its 5 ps margin on global-route parasitics, and the detailed
route took the rest. The route stage now repairs to 10 ps. The second
build put in 38 hold buffers there (733 in all); its routing ECO met DRT-1231, ripped up that
net too and ended with no marker. It misses in the same place:

=============================  ======================  =======================
figure                         route-11, first build   route-11, second build
=============================  ======================  =======================
register arrival at SS         205.0-249.8             205.9-248.1
register skew at SS, FF        44.8 ps, 43.3 ps        42.2 ps, 40.3 ps
hold buffers                   695                     733
hold at SS, FF (own)           -0.5 ps, -0.6 ps        -1.2 ps, -0.7 ps
setup at SS                    +15.1 ps                +5.8 ps
router markers                 0                       0
=============================  ======================  =======================

``u_ingress.ingress_valid_reg`` is the slice's latest register, 40 ps after
the mean at SS once routed, and the repair at global route did not reach
its scan input, which the port drives through its port buffer alone. Neither
build is a signed-off layout, and the slice's whole sign-off was not run on
either.

The routed skew grew from 34.4 ps placed to 44.8 ps: the earliest
registers came 16 ps earlier once routed, while the latest moved 6 ps. The
second balance judges placement parasitics only.
