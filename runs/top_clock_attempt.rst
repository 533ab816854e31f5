Top clock stage: balance and scan hold margin
=============================================

Route-10's top ended with 2,110 hold buffers among its 9,202 cells. The
clock stage put in 924 of them and the route stage's repair on global-route
parasitics 1,184 more, counted as the instances named ``hold*`` in
``clock.odb`` and ``grt.odb``. Of the 2,110, 1,460 feed scan inputs. This
attempt changes ``flow/pfu_top/clock.tcl`` and ``flow/pfu_top/route.tcl``
and was run on route-10's placed top and partition views.

Where the hold repair went
--------------------------

The clock stage with route-10's ``clock.tcl`` and the current
``flow/lib/tree.tcl`` reproduces route-10's log. Before its repair, at the margin of 15 ps and on
placement parasitics, 669 endpoints were under the margin. 444 of them were
scan inputs and 225 functional data inputs. 19 and 116 were below zero.

Scan inputs
~~~~~~~~~~~

Of the 444 scan inputs, 350 took their bit from a flop on the same leaf.
Their skew at FF, capture minus launch, had a median of 0.0 ps, and 22 of
them had more than +10 ps. Slack plus skew, the hold that a hop would keep
with no skew, is 16.3 ps at the median over all hops and 14.2 ps at the
10th percentile, after the 10 ps of hold uncertainty and the 5% early
derate. Hop slack before the repair, over all 1,932 hops:

==============  ===========
hold slack      scan hops
==============  ===========
below 0 ps               19
below 12 ps              49
below 15 ps             444
below 20 ps           1,414
==============  ===========

So the margins alone set the count. The clock stage's 15 ps took 444 hops,
and the route stage's 20 ps would have taken 1,414. In route-10's
final database 1,349 hops carry one hold buffer, 34 more than one, and 549
none. Their final hold at FF is 11.4 ps at the least and 26.9 ps at the
median.

The margin covers the change from the estimate to the extracted wires. For
the 465 hops that had under 30 ps at the clock stage and got no hold buffer,
route-10's extracted hold at FF differs from the clock stage's estimate by
-7.4 ps at worst, -4.9 ps at the 1st percentile and +0.5 ps at the median.
The hops' skew changed by -0.7 to +0.7 ps between the 5th and 95th
percentiles, since a hop within one leaf shares its clock path. Route-5's
10.5 ps miss, which set the 20 ps margin, came before the chains were
stitched by leaf, when a hop changed leaf every few flops.

Functional data
~~~~~~~~~~~~~~~

Of the 225 data inputs, 148 were the page records of slices 0 and 3 into
the skid registers of stations 0 and 3, and 42 the AHB address and write
data inputs. The skid gates of stations 0 and 3 and the bus gate of command
station 3 stood behind leaf repeaters, and their 257 registers came 43 to
97 ps after the mean of the other two-level gated registers (378.9 ps at
SS). The slices' page records then met a late capture.

Changes
-------

- The top's step that delayed the ungated tree against the gated one gives
  way to the partitions' ``balance_through_gates`` (``flow/lib/tree.tcl``),
  towards the median arrival at SS. Ahead of it each leaf repeater moves up
  the tree one level at a time, at most two, while its registers arrive more
  than 9 ps after the median. All four moved two levels.
- Each scan chain keeps its leaves together, but the leaves now go in clock
  tree order. The leaves under one driver stay together and siblings come
  latest first at FF (arrivals within 2 ps keep the placed snake order), so
  a hop between leaves shares most of its clock path and runs from a later
  arrival to an earlier one.
- Hold repair runs twice at the clock stage and at the route stage. The
  functional endpoints go first with the scan inputs' hold checks set aside
  (``set_false_path -hold`` to every SI pin, removed after), at the old
  margins of 15 and 20 ps. The scan inputs follow at 12 ps at both stages.
  With a worst change of -7.4 ps from the estimate, a hop repaired to 12 ps
  ends at about 4.6 ps or more, and ``route_fix.tcl`` repairs what is left
  under its 5 ps margin on the extracted wires.

The partition branch, the port groups, the sample clock, the falling-edge
flops inside chain 10, the rule that no chain ends on a synchronizer's first
stage and the scan ports are as before.

Clock stage
-----------

Both runs are ``make clock-pfu_top`` on the same placed database. The
spread is that of ``report_register_spread`` before the repair, on
placement parasitics. The old run's spread was read with the same
procedure in a session of its own.

=============================================  ======================  ======================
figure                                         route-10 clock.tcl      this change
=============================================  ======================  ======================
clk registers at SS, min / mean / max          344.4 / 387.0 / 476.1   371.1 / 387.0 / 422.9
spread at SS                                   131.7 ps                51.8 ps
spread at SS, rising-edge registers (1,842)    131.7 ps                31.8 ps
clk registers at FF, min / mean / max          226.3 / 259.4 / 330.4   237.0 / 261.4 / 285.7
hold below zero (``clock.hold_causes.txt``)    scan 19, data 116       scan 1, data 40
scan inputs under 15 ps / under 12 ps          444 / 49                405 / 11
data inputs under 15 ps                        225                     225
endpoints repaired (RSZ-0046)                  670                     228 at 15 ps, 11 at 12 ps
hold buffers (RSZ-0032)                        924                     320 + 12 = 332
register delay buffers at the clk port         7                       6
balance buffers below the port                 1 (ungated tree)        74, and 1 gate moved up
setup at the clock stage                       +0.6 ps                 +3.8 ps
=============================================  ======================  ======================

The log lines of the new run::

    clock: clock_leaf_repeater_0 up 2 levels, its registers 242.8 ps against the median 265.1 ps at ss
    clock: clock_leaf_repeater_1 up 2 levels, its registers 261.3 ps against the median 262.1 ps at ss
    clock: clock_leaf_repeater_2 up 2 levels, its registers 273.4 ps against the median 275.6 ps at ss
    clock: clock_leaf_repeater_3 up 2 levels, its registers 253.9 ps against the median 275.8 ps at ss
    clock: 74 balance buffers and 1 gates moved up towards 275.8 ps at ss
    clock: 6 register delay buffers; partition pins 171.2 ps, top registers 388.6 ps at ss (target pins + 193.1 ps + 16.0 ps)
    clock: 2 sample clock delay buffers, sensor clock pin 381.5 ps against registers 388.3 ps and control launch 376.7 ps at ss
    ss registers 1851, arrival 371.1 / 387.0 / 422.9 ps, skew 51.8 ps
    ff registers 1851, arrival 237.0 / 261.4 / 285.7 ps, skew 48.7 ps
    hold endpoints below zero before repair: scan 1, data 40, memory 0, other 0
    [INFO RSZ-0046] Found 228 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 320 hold buffers.
    [INFO RSZ-0046] Found 11 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12 hold buffers.

The nine falling-edge flops that launch the sensor's controls make the
whole spread 51.8 ps at SS. Measured on their falling edge they come 31 to
37 ps after the rising-edge registers of their own leaves (34 to 40 ps
before the change), and the balance judges a leaf by the mean of its
registers, most of them rising-edge ones. Without them the top's
registers lie from 371.1 to 402.9 ps at SS. The sensor's setup at this
stage is 3.8 ps (``enable_launch_reg``) against 0.6 ps before.

The scan nets grew from 18,670 to 20,325 um (half-perimeter of the SI nets),
with 11 of them over 100 um against 8, and the clock stage's slew report
lists 43 pins against 22. The route stage's repair of slew takes them, and
the first extraction of the routed top found 10 slew misses against 11 in
route-10.

Route stage
-----------

``make route-pfu_top`` ran once from the new clock stage to the final
reports, at four threads, in 106 minutes. Hold buffers are counted as the
instances named ``hold*`` in each stage's database. The route stage's log
line (RSZ-0032, 349 buffers) counts fewer than its database gained.

=============================================  ======================  ======================
figure                                         route-10                this change
=============================================  ======================  ======================
hold buffers in ``clock.odb``                  924                     332
added by the route stage (``grt.odb``)         1,184                   432
added by ``route_fix.tcl``                     2                       2
hold buffers in the final report               2,110 of 9,202 cells    766 of 7,907 cells
of them on scan inputs                         1,460                   12
setup after the global route's repair          +1.0 ps                 -3.7 ps
route fix round 1, extracted                   setup 9.4, hold -3.1    setup 12.0, hold -5.5
endpoints under 5 ps, route fix rounds 1 to 4  3, 18, 1, 0             1, 73, 0
final setup WNS at SS                          +43.1 ps                +51.7 ps
final hold WNS at FF                           +5.7 ps                 +8.2 ps
clk registers at SS, final                     319.4 to 464.0 ps       349.6 to 402.8 ps
rising-edge registers at SS, final             319.4 to 464.0 ps       349.6 to 389.5 ps
clk registers at FF, final                     208.3 to 322.0 ps       223.3 to 277.7 ps
scan hop hold at FF, least and median          11.4 / 26.9 ps          11.3 / 16.7 ps
=============================================  ======================  ======================

At the route stage the functional pass found 328 endpoints under 20 ps,
and the scan pass at 12 ps found none (RSZ-0033). Once extracted, no scan
hop kept less than 11.3 ps at FF, so the 12 ps margin left more than the
5 ps that ``route_fix.tcl`` repairs to. The final report's worst hold is
``replay1_ready`` into ``u_slice1`` at 8.2 ps.

The global route's repair left ``replay3_ready`` and ``replay2_ready`` into
slices 3 and 2 at -3.7 and -3.4 ps of setup. Routed and extracted, before
any change of ``route_fix.tcl``, the setup read +12.0 ps. Its first round
then set the partitions' clock pins one to two delay buffers later, as in
route-10. Its second round found 73 endpoints under 5 ps after that move
and repaired them, and its third round ended with none and no clock pin or
port group off balance::

    route fix: round 3, route_fix extracted, setup 12.2 ps, hold 8.3 ps, 0 slew and 0 capacitance misses, 0 partition pins over the slew limit, 0 endpoints under the 5.0 ps hold margin
    route fix: round 3, 0 clock pins and port groups to balance

The routed spread of the rising-edge registers at SS is 39.9 ps, and 53.2
ps with the nine falling-edge flops. At FF the port group of five
``u_registers`` link counters, behind 11 BUFx2, comes 24.9 ps before the
registers' mean. In route-10 the same group came first too, 18.1 ps before
the mean.

``flow/checks/scan_shift.sh`` passes on the new top's netlist with the
route-10 partition netlists. Chain 10 shifts 1,847 flops with a latency of
1,846 cycles, and chain 11 85 flops.

Open points
-----------

- Before the new repair, 32 of the 40 data inputs below zero are
  ``ahb_hwdata`` into ``u_ahb_slave.wdata_q``, short by up to 11.0 ps.
  Their input delay counts from hclk's mean arrival, and
  ``balance_through_gates`` balances clk only, so hclk's gated trees were
  left as they were.
- 90 of the data inputs under 15 ps run from the skid to the main registers
  of stations 1 and 2, with 5.6 to 13.8 ps of skew at FF. The balance works in steps of one BUFx2 at SS and leaves
  such differences.
- The falling-edge launch flops stay outside the 40 ps at SS.
- The figures were taken on route-10's partition views. The flat timing
  and the sign-off run were not run.

Route-11 partition views: hold margins
--------------------------------------

On the slice's route-11 views (its first build, whose inputs from the top's
flops count 10 ps of minimum delay) and the same placed top, the top's
functional endpoints took many more hold buffers. Two trials, each from the
same placed database, ran the clock and route stages of this change; the
first also ran ``route_fix.tcl``. The hold buffers are the RSZ-0032 lines of
each stage's log (the functional pass, then the scan pass).

====================================  ======================================  ===================
figure                                margins 15 / 20 ps                      margins 12 / 12 ps
====================================  ======================================  ===================
clock stage, functional + scan        786 + 17                                634 + 17
route stage, functional + scan        594 + 8                                 303 + 7
setup after the global route repair   -13.1 ps                                -13.1 ps
route fix round 1, extracted          setup 14.0, hold -3.9, 3 under 5 ps     not run
====================================  ======================================  ===================

The first column's routed and extracted top had three endpoints under the
5 ps that ``route_fix.tcl`` repairs to on extracted wires, so the functional
margins of the clock stage (15 ps) and the route stage (20 ps) were more
than the change from the estimate needs. Both now take 12 ps, the scan
inputs' margin. The second trial stopped after the route stage.
