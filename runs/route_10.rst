Route 10: the top's clock balanced on its routed wires
=====================================================

Run route-10 took the top from its route stage (route-9's ``route.odb``) to
GDS again, with a clock balance on the routed and extracted top in
``route_fix``, and then ran the top's sign-off and the flat timing check. The
partitions are route-7's; their databases and views were rebuilt
byte-identical in this build (the views' Liberty and LEF have the same
digests as route-9's).

Cause
-----

Route-9's flat timing failed on hold from the link inputs (-19.5 ps at SS
into five port registers of ``u_registers``, -11.2 ps at FF into slice 1's
tracker), where the top's own sign-off passed the same paths. Its record
traced the miss to clock arrival: the clock stage balanced the partitions'
clock pins within 3.9 ps on its placement estimate, and routed they came
35.5 ps apart, with 62 to 104 ps of slew at the slices' pins. Two of the
five port groups, balanced to the registers' mean on the same estimate, came
21 and 26 ps after it once routed, because the register tree's wires came
out faster than estimated and the groups' delay chains did not.

Two more causes were found in this run:

- The clock stage set the top's registers against each partition's mean
  latency from its final report (193.1 ps at SS). That figure counts the
  port driver of the partition's constraints (``set_driving_cell`` BUFx4),
  about 19 ps at SS in the slice (16.3 and 21.8 ps at the two loads of its
  ``clk`` port). Behind the pin, with an ideal edge there, the slice's
  registers arrive 173.3 ps later and the log's 180.5 ps.
- ``flow/lib/abstract.tcl``, the views script, was listed among every
  stage's setup scripts, so a change to it would have rebuilt every level
  from its floorplan. It is now only an input of the views.

Change
------

- ``flow/lib/abstract.tcl`` writes ``views/NAME_CORNER.latency.txt``: the
  mean clock latency behind the clock pin, from the same session and
  constraints (without the port driver) as the Liberty view.
- ``flow/pfu_top/route_fix.tcl`` has a clock session in each round. On the
  extracted SPEF at SS it takes the top's register mean and, for each
  partition, its pin arrival plus its latency behind the pin. Each
  partition pin gets delay buffers (BUFx2) beside it until its registers
  arrive within 10 ps of the top's mean, and at least one, so that the pin
  is no longer driven from the end of a 57 um branch wire. Each port group's delay chain gains or loses buffers
  until the group arrives within 10 ps of the top's mean. The repair
  session applies the list ahead of its hold repair. The session stops the
  stage if a partition's registers arrive after the top's mean by more than
  its own delay buffers could take back.
- The rounds also repeat while the extraction finds hold under the repair's
  5 ps margin (see *Second run*).
- The top's GDS is streamed with the kit cells alone, and
  ``flow/lib/merge_gds.py`` then puts the partitions' own streams in place
  of their empty cells. Streamed among the cell libraries as before, each
  partition's stream brought its own copy of every kit cell it shares with
  the top, and the reader added the copies' shapes and labels up (INVx1:
  156 shapes against the kit's 52), so the hand-off's merge copied 67 kit
  cells under the prefix ``pfu_top_``. On route-9's DEF the two ways give
  the same geometry on every layer (a KLayout XOR of the flattened layouts
  found no difference); the new stream holds 147 cells and the merge copies
  none.

First run
---------

``route_fix`` rounds (``logs/route_fix_clock_N.log``), at SS:

==============  ===========  ===========  ===========  ============
pin             round 1      round 2      round 3      buffers
==============  ===========  ===========  ===========  ============
``u_slice0``    174.2 ps     211.1 ps     211.1 ps     1
``u_slice1``    173.9        203.5        203.5        1
``u_slice2``    142.7        230.3        212.5        3, then 2
``u_slice3``    152.9        204.5        204.5        2
``u_log``       157.1        193.1        193.0        2 and 2 more
==============  ===========  ===========  ===========  ============

Their registers then arrive at 384.4, 376.8, 385.8, 377.8 and 373.5 ps
against the top's 368.8 ps. The first buffer beside a slice's pin adds
about 37 ps, not the 21 ps estimated from the log's pair, since its input
is the far end of the 57 um branch wire; the later ones add 18 to 29 ps.
One buffer is the least step, so slices 0 and 2 stayed 15.6 and 17.0 ps
late. Port groups 2 and 3 each lost one delay buffer (394.3 to 375.6 ps and
389.6 to 369.2 ps).

The stage ended after round 3's extraction at setup +13.0 ps and hold
+1.0 ps. Its final report read hold +0.4 ps at FF on ``replay2_ready`` into
slice 2, the latest slice.

The whole sign-off of this database (``signoff run signoff/pfu_top.toml -D
partition_views=build --out build/signoff/pfu_top-route10a -j 8 --record``)
gave **SIGNOFF PASS pfu_top: 30 passed**: setup +42.0 ps at SS (route-9
+3.8 ps), hold +15.6 ps at SS and +0.4 ps at FF, port skew 25.3 ps, IR drop
0.88%, LVS clean on the new stream, DRC with no judged marker.

Flat timing (``make timing-flat``) passed three sessions of four:

  PASS flat ss  func  setup 0.9 / 0.0  hold 20.3 / 0.0  ...  boundary 0.9 / 20.3
  PASS flat ss  shift setup 356.0 / 0.0  hold 18.4 / 0.0  ...  boundary 2422.5 / 18.4
  PASS flat ff  func  setup 167.2 / 0.0  hold 0.5 / 0.0  ...  boundary 167.2 / 0.5
  FAIL flat ff  shift setup 605.2 / 0.0  hold -1.0 / -1.0  ...  boundary 2589.9 / -1.0

The miss is ``replay2_ready`` into ``u_slice2/u_tracker.spare_valid_reg``,
the same path that the top's hold repair had left at +0.4 ps. The flat setup
of +0.9 ps is ``replay0_ready`` into slice 0's tracker. The slices' input
budget is 600 ps with 0 ps minimum and leaves the slice 370 ps, so these
links have little room either way at the slice's own ports.

Second run
----------

The first run's stage ended with hold at +1.0 ps on its extraction, under
the repair's own 5 ps margin, because only slew, capacitance, removal and
clock misses counted. Such hold endpoints now count too, and ``route_fix``
was run again from the same ``route.odb`` on the committed scripts. Rounds 1
and 2 repeated the first run's exactly (73 and 1 cells new or resized). The
extraction of round 3 found one endpoint under the margin
(``u_slice1/replay_ready``, +1.0 ps), round 3 put one hold buffer ahead of
it, and round 4 found none:

  route fix: round 4, route_fix extracted, setup 12.9 ps, hold 6.3 ps, 0 slew and 0 capacitance misses, 0 partition pins over the slew limit, 0 endpoints under the 5.0 ps hold margin

The partitions' registers, as the clock session reckons them (pin arrival
plus the latency behind the pin, SS):

============  ===============  ===============  =============  ===============
partition     route-9 pin      route-10 pin     buffers        registers
============  ===============  ===============  =============  ===============
``u_slice0``  174.2 ps         211.1 ps         1              384.4 ps
``u_slice1``  173.9            203.5            1              376.8
``u_slice2``  142.7            212.6            2              385.9
``u_slice3``  152.9            204.5            2              377.8
``u_log``     157.1            193.1            4 (2 before)   373.6
top           \-               \-               \-             369.0
============  ===============  ===============  =============  ===============

(The route-9 column is the route stage's database, before ``route_fix``;
route-9's own record gives its sign-off figures.) The pins now lie 19.5 ps
apart and every partition's registers within 17 ps of the top's, all of
them after it, against 52.6 ps apart before.

The final report (``reports/final_ss.txt``, ``final_ff.txt``): setup
+43.1 ps at SS, hold +17.2 ps at SS and +5.7 ps at FF, 9,202 cells of which
2,110 hold buffers, no router marker.

Flat timing
-----------

``make timing-flat`` on this database passes in all four sessions for the
first time since route-6 (``runs/flat_timing_paths.txt``)::

  PASS flat ss  func  setup 1.7 / 0.0  hold 26.0 / 0.0  sensor in 185.3 / 427.5  out 171.1 / 630.1  boundary 1.7 / 38.5
  PASS flat ss  shift setup 356.0 / 0.0  hold 26.0 / 0.0  ...  boundary 2422.5 / 35.7  held 1262
  PASS flat ff  func  setup 167.4 / 0.0  hold 2.7 / 0.0  sensor in 240.7 / 390.6  out 713.0 / 172.8  boundary 167.4 / 6.2
  PASS flat ff  shift setup 605.2 / 0.0  hold 2.7 / 0.0  ...  boundary 2589.9 / 4.4  held 1262

===========================  ==================  ==================  ==================
flat, worst                  route-9             route-10 first      route-10
===========================  ==================  ==================  ==================
setup, SS func               +10.1 ps            +0.9 ps             +1.7 ps
hold, SS func                -19.5 ps            +20.3 ps            +26.0 ps
hold, FF func                -11.2 ps            +0.5 ps             +2.7 ps
hold, FF shift               -11.4 ps            -1.0 ps             +2.7 ps
boundary hold, FF shift      -11.4 ps            -1.0 ps             +4.4 ps
===========================  ==================  ==================  ==================

The worst setup is ``replay0_ready`` into slice 0's tracker (+1.7 ps). The
worst hold at FF, +2.7 ps, lies inside the slices
(``u_queue.u_entries.g_entry[14].value[11]`` to ``g_entry[6].value[63]``),
the slice's own worst hold in its sign-off; the worst path across a
boundary is +4.4 ps in shift, ``replay1_ready`` into slice 1's tracker
(``spare_valid_reg``), where the repair's hold buffer went in round 3.
Setup on the link inputs into slice 0 and hold on those into slice 1 are
what is left of the margin, because the
slices' budget for those inputs (600 ps, 0 ps minimum, 370 ps inside) leaves
them little either way, and slices 0 and 2 stand 15 to 17 ps after the
top's registers.

Sign-off
--------

The views script's change made every partition's hand-off views newer than
their sign-off runs, so ``make signoff-pfu_slice`` and ``make
signoff-pfu_log`` ran their whole sign-off again on the unchanged route-7
databases: SIGNOFF PASS, 30 passed each, with the record check against
``runs/signoff.csv`` among them. The top's whole run (``make signoff-pfu_top
RECORD=--record``) gives **SIGNOFF PASS pfu_top: 30 passed; not applicable:
frozen, antenna, faults, record** (``runs/pfu_top_signoff.txt``), with an
empty pending list.

============================================  ==================  ==================
item (whole run)                              route-9             route-10
============================================  ==================  ==================
verdict                                       PASS                PASS
setup, SS                                     +3.8 ps             +43.1 ps
hold, SS                                      +5.0 ps             +17.2 ps
hold, FF                                      +8.4 ps             +5.7 ps
port skew of clk, SS                          25.6 ps             25.4 ps
clock-pin slew, TT                            49.2 ps             49.2 ps
IR drop, VDD / VSS / VDD_SENSOR               0.69% / 0.88% /     0.69% / 0.88% /
                                              0.05%               0.05%
DRC (212 windows)                             pass, 177,160       pass, 177,196
                                              stock-rule markers  stock-rule markers
LVS, routing, electrical, mutants             pass                pass (mutants 29 of 30, 19 of 20)
cell area                                     1,405.6 um2         1,406.0 um2
============================================  ==================  ==================

The first run's database gave SIGNOFF PASS as well (30 passed, setup
+42.0 ps, hold +0.4 ps at FF, port skew 25.3 ps); its figures were recorded
and then replaced by the second run's.

Four more draws of the DRC deck on this layout (``signoff run
signoff/pfu_top.toml -D partition_views=build --only drc --seed N``, N = 1
to 4, each with its own ``--out``) passed with no judged marker, and
183,927, 184,146, 171,010 and 166,988 markers of rules that stock blocks
break too (route-9's draws: 183,888, 184,729, 170,982 and 167,354).
``flow/checks/drc_windows.py`` placed all 1,060 windows of the five draws,
506 distinct; 552 of the 1,058 were never drawn, 198 of them wholly in the
notch (``runs/drc_windows.txt``). On route-9's draws it had placed 505 and
left two unplaced; eight windows of seeds 2 to 4 came out on different grid
cells on the two layouts, so the placement by shapes is not exact for every
window.

Own checks
----------

``make own-checks`` passes all nine (``runs/own_checks.txt``). The flat
clock report reads the top's clk from 319.4 to 464.0 ps at SS over 29,657
sinks, mean 388.1 ps, skew 144.6 ps (route-9: 276.7 to 463.8 ps, 187.0 ps),
and 207.4 to 322.0 ps at FF. The mean over every sink is 19.1 ps after the
top's own registers' at SS, while the clock session reckoned the partitions'
registers 4.6 to 16.9 ps after them; the latency behind a pin that the views
state, taken with an ideal edge at the pin, is that much under what the
flat netlists give. The BUFx2 beside each slice's pin still leaves 72.1 to
74.9 ps of slew there at SS (route-9: 61.8 to 104.0 ps from the branch
buffers), against 14.7 ps at the log's pin, which is the likely cause; a
stronger buffer beside the slices' pins was not tried. IR at the sensor's
pins: VSS 0.90%, VDD_SENSOR 0.00%.

What was not done
-----------------

- No ``signoff run --release`` was made on this build. A clean checkout of
  these scripts ran the release's commands (*Clean checkout* below) and
  failed an own check.
- The log line ``nets routed again`` of the repair sessions counts only the
  wires that the script took off itself; in rounds 2 and 3 it reads 0,
  although the router ran and every net of the saved database has its wire
  (checked on the first run's round-3 database).
- The step of the balance is a BUFx2 beside the pin; finer steps (another
  drive or threshold voltage) were not tried.
- ``runs/drc_windows.csv`` now holds route-10's rows for the top; route-9's
  are in the repository's history.

Clean checkout
--------------

A clean checkout of 03decb5, route-10's record commit, with an empty build
folder and the lock beside it ran ``make -j3 -k signoff RECORD=--release
THREADS=4`` in about 5.5 hours. Its three ``signoff run --release`` gave
SIGNOFF PASS with ``lock`` and ``record`` passing (top setup +38.2 ps, hold
+4.6 ps at FF), and ``make handoff`` wrote its 38 files, but the own check
``timing-flat`` failed with setup -3.1 ps (TNS -13.3 ps) at SS in func, from
``replay1_ready`` into ``u_slice1/u_tracker.out_record[*]``, where this
record's incremental build reads +1.7 ps. That top's ``route_fix`` ended
after round 3 where this build's ended after round 4. ``runs/top_repeat.rst``
gives the likely cause: the clock stage removed dead buffers in an order
that changed from session to session, so later objects took other database
ids. Every figure above comes from the incremental build.

Figures in this record come from ``build/pfu_top/logs/route_fix_*.log``,
``reports/final_*.txt``, ``build/signoff/pfu_top-full`` and
``build/signoff/pfu_top-route10a`` (the first run's whole sign-off), and
``build/checks``.
