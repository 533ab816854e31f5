Route 12: repair on the routed partitions, and the top on route-12's views
==========================================================================

Route-11's slice routed clean but missed its own hold by 1.2 ps at SS from
``scan_in[0]``, and its register skew grew from 34.4 ps placed to 42.2 ps
routed (``runs/route_11.rst``). Both come from the change between the
estimates that the clock and route stages work on and the extracted wires.
Route-12 adds a stage between the detailed route and the routing ECO that
works on the routed database's own parasitics (``flow/lib/route_fix.tcl``,
settings in ``flow/LEVEL/fix.tcl``), and rebuilds the top on the new slice
views with lower functional hold margins.

The routed repair
-----------------

Each round has two sessions. The first extracts the routed database and
counts the registers that arrive more than ``fix_skew_goal`` (34 ps) before
the latest at SS, once the skew is over the goal by more than
``fix_skew_slack`` (2 ps), and the endpoints under ``fix_hold_margin`` (6 ps)
at either corner. The second reads that SPEF, and:

- gives each early register one delay buffer behind the highest node of its
  clock chain (a tree buffer or a gate) whose registers all stay 2 ps under
  the latest after a step of 20 ps; the buffer takes over the node's loads
  beside it (a twin of a tree buffer's master, or a BUFx2 behind a gate of up
  to eight loads and a BUFx4 above that);
- repairs setup, then hold to 6 ps at both corners;
- legalizes the new cells with every other cell locked, takes the wires off
  their nets and routes them again with the rest in place, at the level's
  pinned thread count, ripping up the nets of a pin that the router finds
  no access point for (DRT-1231) and routing again.

Rounds repeat until an extraction finds no miss, at most two repairs. A
route with no miss passes through unchanged. The routing ECO
(``flow/lib/route_eco.tcl``) then reads the stage's own router report, and
the timing ECO's Vt swaps may not take hold under 6 ps any more (3 ps
before), so that they keep the +5 ps of own hold at FF.

First trial: the buffer ahead of the node
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version put each delay buffer (a BUFx2) ahead of the node's input,
on route-11's second slice build. Thirty buffers went in: ahead of
``clkbuf_3_1_0_clk``, five main-tree leaves, and 24 gates (19 of them
``u_tracker.u_links`` entries with eight registers each). The second
extraction read::

    route fix: round 2, route_fix extracted, setup -12.6 ps, hold -10.0 ps, registers from 218.5 to 267.2 ps at SS (skew 48.7 ps), 1433 registers more than 34.0 ps before the latest, 35 endpoints under the 6.0 ps hold margin

A buffer ahead of a node moves the node's input pin to a new net, so the
node's input net lost its wires and was routed again. For
``clkbuf_3_1_0_clk`` that net is an upper net of the main tree, and every
register below it came about 20 ps later, the latest among them. The run was
stopped, and the stage's database was lost with it (make deletes a target
whose recipe is interrupted).

Second version: the buffer behind the node
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The committed version puts the buffer behind the node, so that only the
node's own output net is routed again. The same 30 nodes were chosen: 6
tree buffers got a BUFx12 or BUFx12f twin and 24 gates a BUFx2. The repair
then found 87 hold endpoints and put in 27 hold buffers; 57 cells were new
and 61 nets routed again, the second detailed route after DRT-1231 on
``u_ingress.u_buffer.g_entry[1].value[99]_reg/SE``. The log lines::

    route fix: round 1, route extracted, setup 5.9 ps, hold -2.1 ps, registers from 205.0 to 247.1 ps at SS (skew 42.1 ps), 808 registers more than 34.0 ps before the latest, 3 endpoints under the 6.0 ps hold margin
    route fix: round 1, 57 cells new or resized, 61 nets routed again in 2 detailed routes; before, setup 5.9 ps, hold -2.1 ps
    route fix: round 2, route_fix extracted, setup 0.6 ps, hold 5.6 ps, registers from 213.8 to 248.1 ps at SS (skew 34.4 ps), 0 registers more than 34.0 ps before the latest, 0 endpoints under the 6.0 ps hold margin
    timing eco: 22 cells made SLVT (SLVT 4.6%), setup WNS 0.6 -> 16.4 ps, hold WNS 5.6 -> 5.6 ps

The first make of this version counted the two registers 0.3 ps early at
round 2 as misses and began a second repair. It was stopped, the skew
slack of 2 ps was added, the round-2 extraction was run again with it (the
line above), and the round-1 database was kept, since the added slack
changes no step before that extraction.

The log's route has no miss (skew 12.7 ps, hold +8.6 ps), so the stage
passes it through and its later stages and views are unchanged:

    route fix: round 1, route extracted, setup 4.0 ps, hold 8.6 ps, registers from 201.9 to 214.5 ps at SS (skew 12.7 ps), 0 registers more than 34.0 ps before the latest, 0 endpoints under the 6.0 ps hold margin

Partition results
-----------------

Final reports (``build/LEVEL/reports/final_*.txt``) and whole sign-off
runs, both with ``--record`` (``runs/signoff.csv``); hold buffers and power
from ``make hold-power RUN=route-12`` on the partitions
(``runs/hold_power_route12.txt``):

==================================  =================  =================  =================
figure                              slice route-10     slice route-12     log route-12
==================================  =================  =================  =================
whole sign-off                      PASS               SIGNOFF PASS       SIGNOFF PASS
setup WNS at SS                     +28.0 ps           +17.1 ps           +41.6 ps
hold WNS at FF (own)                +2.7 ps            +5.6 ps            +8.6 ps
hold WNS at SS                                         +20.2 ps           +28.6 ps
register skew at SS                 100.3 ps           34.3 ps            12.6 ps
registers at SS, final report                          213.8 to 248.1 ps  201.9 to 214.5 ps
registers at FF, final report                          128.0 to 163.0 ps  114.9 to 133.1 ps
hold buffers (final report)         1,321              760                576
scan / functional / memory / reset  377 / 757 / 9 / 1  126 / 607 / 0 / 1  7 / 499 / 56 / 3
clock network cells                 1,202              1,659              209
clock network power                 2.19 mW            2.48 mW            0.74 mW
power_mw                            49.90              50.19              31.85
hold buffers' area                  96.3 um2           55.4 um2           42.0 um2
hold buffers' leakage               1.41 uW            0.80 uW            0.65 uW
router markers                      0                  0                  0
latency behind the clock pin, SS                       209.2 ps           201.9 ps
latency behind the clock pin, FF                       136.9 ps           120.6 ps
==================================  =================  =================  =================

The slice's power misses route-10's by 0.29 mW, all of it in the clock
network (2.48 against 2.19 mW). By name in the sign-off run's
``instances.tsv``: the 427 BUFx2 that route-11's balance put ahead of gates
and leaves take 0.28 mW, the route fix's six BUFx12 twins 0.08 mW, the 132
leaf buffers 1.30 mW, the 413 upper tree buffers 0.44 mW and the five memory
clock buffers 0.15 mW; the tree builder's 347 dummy loads take 0.07 mW. Not tried: fewer
balance buffers ahead of free-running leaves, smaller twins, and a tree
without dummy loads, each a new clock stage and route.

The top on route-12's partitions
--------------------------------

``make final-pfu_top`` rebuilt the top from its clock stage on the route-12
views (the placement was unchanged), with the functional hold margins at 12
ps (``runs/top_clock_attempt.rst``, section *Route-11 partition views: hold
margins*). Hold buffers by the RSZ-0032 lines of each log, and the final
report's count:

======================================  ==========================================
stage                                   figure
======================================  ==========================================
clock stage, functional + scan          307 + 13 hold buffers (data 57 below zero
                                        before the repair)
route stage, functional + scan          114 + 1
route fix round 1, extracted            setup +13.1 ps, hold +5.3 ps, no endpoint
                                        under 5 ps; 4 reset pins, 5 partition pins
                                        and 2 port groups to change
route fix round 1, repair               64 hold buffers after the clock changes
route fix round 2, extracted            setup +13.3 ps, hold -11.9 ps, 270
                                        endpoints under 5 ps
route fix round 2, repair               387 hold buffers; 70 router markers left
route fix round 3, extracted            setup +13.3 ps, hold +5.0 ps, none under
                                        5 ps
routing ECO                             77 nets routed again, 70 markers to 0
final report                            8,106 cells, 967 hold buffers; setup
                                        +47.9 ps at SS, hold +4.9 ps at FF
whole sign-off (``--record``)           SIGNOFF PASS, 236.66 mW, port skew 24.6 ps
======================================  ==========================================

Every partition pin gets a buffer beside it in the route fix's first round
(``flow/pfu_top/route_fix.tcl``, clock balance). The slices' registers came
7 to 17 ps before the top's (366.5 to 376.0 against 383.4 ps at SS), and
their BUFx2 took them to 407.9 to 426.0 ps, 25 to 43 ps after, where the
balance counts 21 ps a step. Read on the first round's database with the
second round's SPEF, the BUFx2 beside ``u_slice0/clk`` took 27 ps with 48
ps of slew at its input from the branch, its wire to the pin's 10.5 fF
another 17 ps, and the branch buffer's own output came 10 ps later than
before, its net having been routed again. The balance adds delay only, so
the slices stayed late, and the top's inputs into them then fell under the
hold margin: the 451 hold buffers of the route fix's repairs, and the 70
markers among them at the slices' fault inputs on the lower left, follow
from that step.

Own checks on this build (``make timing-flat``, ``make timing-clock``):

- Flat setup at SS in func -12.4 ps (TNS -259.9 ps), from ``replay1_ready``
  and ``replay0_ready`` into ``u_slice1`` and ``u_slice0``'s
  ``u_tracker.out_record[*]``: the port's reference arrival is 453.1 ps and
  the capture register's clock 399.9 ps, and the path passes four hold
  buffers (two at the top, one in the slice, ``input1729`` between them).
- Flat hold at FF -2.2 ps in both modes, from ``u_command_station2.key_q``
  into ``u_slice2/u_replay.key``, the late capture of slice 2.
- The unit's clk register skew 86.4 ps at SS (366.3 to 452.7 ps), against
  70 ps; 75.1 ps at FF. The slice alone reads 34.4 ps and the log 12.7 ps.

Trial: a BUFx12 beside each partition pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the same routed top, the route fix was run again with a BUFx12 as the
first buffer beside a partition pin (15 ps counted a step), in a build
folder of its own. Its first round set the same five pins, and its second
extraction read::

    route fix: round 2, route_fix extracted, setup 13.3 ps, hold -12.6 ps, 0 slew and 0 capacitance misses, 0 partition pins over the slew limit, 234 endpoints under the 5.0 ps hold margin
    route fix: u_slice0/clk at 194.9 ps, registers 404.1 ps against the top's 383.0 ps at ss, 1 buffers beside it, +0
    route fix: u_slice2/clk at 178.6 ps, registers 387.8 ps against the top's 383.0 ps at ss, 1 buffers beside it, +0

The step is 28 ps for slices 0 and 1 and 21 ps for slices 2 and 3, against
42 to 49 ps with a BUFx2: slices 0 and 1 still come 21 ps after the top's
registers. The step is still the buffer plus the branch net's new route,
so a pin's first buffer belongs in the clock stage, where the route and
its estimate see it, rather than in the routed repair.

The trial then ran to its final reports (routing ECO: 58 nets routed
again, 56 markers to 0)::

    ss  setup  WNS    50.2 ps  TNS       0.0 ps
    ss  clock  mean latency 383.3 ps, registers from 366.2 to 425.7 ps
        cells  7873 (hold buffers 734), cell area 32325 um2, utilization 78.1%
    ff  hold   WNS     5.2 ps  TNS       0.0 ps

Its repairs put in 299 cells in the second round against 468, and the top
ended with 734 hold buffers against 967. Flat timing, the clock report and
a sign-off run were not made on it, and the change is not in
``flow/pfu_top/route_fix.tcl``: the signed-off route-12 top is the build
above.
