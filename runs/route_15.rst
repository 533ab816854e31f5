Route 15: the writer's move rule, one reset register for the AHB slave, AHB pins on the notch and early clock-to-output in the fast views
========================================================================================================================================

Route-15 rebuilds every level from synthesis on a new machine, with these
changes:

- RTL, ``pfu_log``: the AXI writer keeps every answered entry below PUT while
  FB_ENABLE is 0. Only a change of FB_BASE or FB_SIZE while FB_ENABLE is 0
  moves the buffer, after which PUT and the issue pointer follow GET whenever
  nothing is outstanding, until FB_ENABLE is set (``rtl/log_axi_writer.v``).
- RTL, ``pfu_top``: the AHB slave takes its reset from one register on hclk,
  the synchronizer's second stage, so every flop and gate enable of the slave
  sees one assertion edge (``rtl/top_reset_control.v``, ``rtl/reset_sync.v``).
- Top floorplan: the AHB pins, ``hclk``, ``hresetn`` and ``irq`` stand on the
  notch's horizontal inner edge from x 275.158 to 329.158 um, and the
  floorplan check holds them there.
- Partition views: the fast view's clock-to-output arcs take each output's
  earliest path (``flow/lib/early_view.py``).
- Hand-off SDC: every port budget names its reference register's clock pin,
  so the SDC reads without the sign-off installation
  (``flow/lib/handoff_sdc.tcl``).

The repair of the two RTL faults and the tests that catch them are in
``doc/verification.rst`` and the commit that made them.

Partitions
----------

Both partitions were built from synthesis in a clean build folder,
``pfu_slice`` at 8 threads and ``pfu_log`` at 6, and both whole runs gave
SIGNOFF PASS with ``--record`` (``runs/signoff.csv``). The slice's RTL and
scripts are those of route-14, and it came out the same: its final report,
its slow and typical views and its LEF are byte-identical to route-14's. The
log's first whole run compiled the bench before a task refactor that changes
no stimulus; a second whole run on the final bench gave the same figures.

==============================  ============  ============  ============  ============
figure                          slice r-14    slice r-15    log r-14      log r-15
==============================  ============  ============  ============  ============
power_mw (whole run)            49.54         49.54         31.64         31.63
setup WNS at SS                 +20.3 ps      +20.3 ps      +9.1 ps       +13.4 ps
hold WNS at FF                  +5.8 ps       +5.8 ps       +8.6 ps       +7.2 ps
register skew at SS (check)     36.1 ps       36.1 ps       17.1 ps       23.6 ps
hold buffers (final report)     739           739           574           534
cells                           16,356        16,356        4,941         4,940
synthesized cells               14,484        14,484        3,881         3,960
==============================  ============  ============  ============  ============

The log's routed repair found no miss at its first extraction (setup +13.7
ps, hold +7.1 ps, registers 195.9 to 220.4 ps at SS), and the route eco
routed 4 nets again for its 7 markers. The slice's repair took one round
(835 registers more than 34 ps early; its second extraction read setup -5.5
ps and skew 33.9 ps), the route eco cleared 724 markers on 307 nets, and
the timing eco made 19 cells SLVT (setup -1.7 to +20.4 ps).

Early clock-to-output in the fast views
---------------------------------------

Route-14's flat hold missed by 5.2 ps at FF on paths that the slices launch
into the top, where the top's own analysis read about 12 ps more. OpenSTA's
``write_timing_model`` sets the derates aside and writes each
clock-to-output arc from the latest path to the output
(``MakeTimingModel::findClkedOutputPaths``, with ``min_max_`` fixed at max).
A first attempt wrote a copy of the fast view with the late derates set to
the early factors; it came out byte-identical, since the derates are set
aside. Measured without derates, on the clock and the case analysis alone,
each output's earliest path at FF comes 5.3 to 11.4 ps before its latest in
the log and 4.0 to 10.3 ps in the slice, so the top read 4 to 11 ps too much
hold on every path from a partition output::

    page_record[79] rise 178.61150 188.31144      (slice, earliest and latest, ps)
    fb_put[0] rise 200.26665 207.36494            (log)

The views stage now writes these arrivals in a session of its own, and
``flow/lib/early_view.py`` moves each clock-to-output table of the fast
view down by its output's spread. The slow and typical views keep the latest
path, which setup needs.

Top
---

The top was built from synthesis on the route-15 partitions with
``make final-pfu_top THREADS=8``; its detailed route and the routed
repair's routes now run at 8 threads. With the AHB pins on the notch's
lower edge the global route found no overflow (4.22% usage at layer
adjustment 0.10, as on the placed top before it).

The clock stage found 430 endpoints under its hold margin and put in 623
functional and 18 scan hold buffers (route-14: 552 and 13), most of them on
the paths from the partitions' outputs that the fast views now give their
earliest arrival. The route stage added 394 and 5. The routed repair's
rounds, from its log lines::

    route fix: round 1, route extracted, setup 13.7 ps, hold 5.9 ps, 6 slew and 0 capacitance misses, 17 partition pins over the slew limit, 0 endpoints under the 5.0 ps hold margin
    route fix: round 1, 726 of 1040 hold buffers keep the 8.0 ps recovery margin in func without their delay, then setup 13.7 ps, hold 5.9 ps, 6 slew and 0 capacitance misses
    route fix: round 1, 646 of 726 hold buffers keep the 8.0 ps recovery margin in shift at ff too
    route fix: round 1, 58 cells new or resized, 74 nets routed again in 3 detailed routes; before, setup 13.7 ps, hold 5.9 ps, 6 slew and 0 capacitance misses
    route fix: round 2, route_fix extracted, setup 13.9 ps, hold 5.9 ps, 0 slew and 0 capacitance misses, 1 partition pins over the slew limit, 0 endpoints under the 5.0 ps hold margin
    route fix: round 2, 12 of 12 listed hold buffers taken out, then setup 13.9 ps, hold 5.9 ps, 0 slew and 0 capacitance misses
    route fix: round 3, route_fix extracted, setup 13.6 ps, hold 6.9 ps, 0 slew and 0 capacitance misses, 0 partition pins over the slew limit, 0 endpoints under the 5.0 ps hold margin

Round 1's detailed route stopped three times on a pin without an access
point (``u_channel.u_station1.skid_data[62]_reg/SI``,
``u_bridge_target.wdata_q[8]_reg/SE``, ``u_ahb_slave.hrdata_q[6]_reg/SE``);
each time that instance's nets lost their wires and the route ran again.
The route eco found no marker, and the timing eco changed nothing (setup
+13.6 ps, hold +6.9 ps). The final report::

    ss  setup  WNS    26.3 ps  TNS       0.0 ps
    ss  clock  mean latency 387.6 ps, registers from 335.9 to 422.0 ps
        cells  7505 (hold buffers 382), cell area 32325 um2, utilization 78.1%
    ff  hold   WNS     6.9 ps  TNS       0.0 ps
    ff  clock  mean latency 261.9 ps, registers from 226.7 to 290.7 ps

The top keeps 382 hold buffers (1,040 before the routed repair, route-14
215, target 1,055).

Sign-off and own checks
-----------------------

The top's first whole run (``signoff run signoff/pfu_top.toml --record``,
8 jobs, 1,482 s) passed 29 checks and failed ``clocks`` on one pin::

    FAIL  clocks       14 of 16 items passed, 440 s
            fail slew/func/TT: 60.446 ps (at most 60), u_channel.u_station3.skid_data[96]_reg/CLK; 1 of 1946 pins over
            fail slew/shift/TT: 60.446 ps (at most 60), u_channel.u_station3.skid_data[96]_reg/CLK; 1 of 1946 pins over

That register hangs alone on ``clock_leaf_repeater_9``, a BUFx12f in SLVT
at x 302 um, over 71 um of wire (18.9 fF) to the register at x 231 um. The
driver is already SLVT, so a twin swap cannot help, and a stronger buffer
leaves the wire. The fix is an ECO that moves the repeater beside its
register and routes its two nets again; it was not written in this run, and
the item stands in ``signoff/pending``. The whole run was then made again
with that row, and gave
``SIGNOFF OPEN pfu_top (not signed off): 29 passed; open: clocks``.

==============================  ==================  ==================
top                             route-14            route-15
==============================  ==================  ==================
whole run                       PASS                OPEN (clocks)
setup WNS at SS                 +43.1 ps            +26.3 ps
hold WNS at FF                  +5.8 ps             +6.9 ps
port skew at SS (limit 50)      24.8 ps             33.8 ps
power_mw                        233.90              233.88
hold buffers                    215                 382
cell area                       1,273 um2           1,282 um2
==============================  ==================  ==================

``make own-checks`` on this build (``runs/own_checks_route15.txt``):

- floorplan checks of both partitions and of the routed top (the AHB pins on
  the notch's lower edge), IR at the sensor's pins (VSS 0.90%), four-state
  simulation, the reset-skew run and the SLVT share pass.
- ``scan-shift`` failed first on the check's own synchronizer pattern,
  which missed ``u_hclk_reset`` once that instance set a parameter; with the
  pattern mended, all 12 chains of the top and both of each partition pass.
- ``timing-clock`` fails: the unit's register skew at SS is 82.7 ps against
  70 (route-14 49.4 ps), from ``u_registers.u_count_faults.count_q[25]`` at
  335.9 ps to ``u_channel.u_station0.main_data[35]`` at 418.6 ps, and the
  pin above reads 60.4 ps at TT. The early counter register was not traced
  further in this run.
- ``timing-flat`` fails on setup by 0.1 ps (one endpoint) at SS in func, on
  ``replay0_ready`` into ``u_slice0/u_tracker.out_record[0]``. The path
  passes a hold buffer at the top (``hold3417``) and one in the slice
  (``u_slice0/hold2817``), and its input budget counts from a register at
  418.6 ps. Flat hold now passes in both modes:

==========================  ==================  ==================
flat at FF                  route-14            route-15
==========================  ==================  ==================
hold WNS / TNS, func        -5.2 / -60.6 ps     +4.1 / 0.0 ps
hold WNS / TNS, shift       -5.2 / -270.6 ps    +0.7 / 0.0 ps
setup WNS at SS, func       +13.5 ps            -0.1 ps
==========================  ==================  ==================

Route-14's failing endpoints were not counted; that build is gone. The
worst shift hold of route-15 is ``fault2_record[95]`` into
``u_slice2/u_ingress.ingress_record[95]_reg`` (+0.7 ps); the removal check
of ``hresetn`` at ``u_reset_control.u_hclk_reset.stage1_reg``, which heads
the check's report as the first path group, keeps +42.3 ps. (The first
version of this record named the removal check as the worst; route-16's
survey read every endpoint.) In shift, 1,262 endpoints lie
behind clock gates whose SE is held at 1, through which OpenSTA passes no
edge; the flat check lists them apart and does not time them, and neither
does the top's routed repair, which reads the shift constraints with
``test_mode`` at 1.
