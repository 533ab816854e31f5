Route 6: the top again, on the partitions' route-5 views
========================================================

Run route-6 built the top from its floorplan to GDS on the routed partitions
of route-5 (slice and log, both SIGNOFF PASS), with the fixes that the top's
route-5 sign-off called for. The partitions were not rebuilt.

Fixes and what called for them
------------------------------

=================================================  ===========================================  ==========================================
route-5 miss                                       cause                                        change
=================================================  ===========================================  ==========================================
10 VSS shorts on M6 at x = 273.798 um (routing,    the M6 straps of the top strip end 0.17 um   ``pdn.tcl``: a pin whose shape, one track
LVS)                                               short of the notch's edge, where the AXI     around, meets a supply shape on its layer
                                                   pins stand on M6                             moves to the nearest free track (14 moved)
V8.AUX.1, 18 cuts at y = 174.08 um                 pdngen put an M8-M9 via array on a 45 nm     vias whose cuts are not inside both metals
                                                   overlap where a core M9 strap starts inside  go (5 removed on VSS)
                                                   an M8 strap's edge
V8.S.1-2, 2 markers at the sensor                  two sensor via arrays on one strap, 47 nm    the second array is cut back to the cut
                                                   apart (sensor pin and the core strap that    spacing of 74 nm
                                                   ends at it)
VSS drop 1.525% at the sensor                      the sensor's VSS straps ended 8 um under     they run down to the VSS pad below the
                                                   its keep-out and took VSS from the core      sensor (V8 cuts 6,795 -> 10,110)
                                                   straps alone
clk port skew 68.4 ps (9 of 14 over)               the link counters stand on the die's lower   the 12 ungated port registers leave the
                                                   edge; the register tree reached them         tree for a branch from the clk port, one
                                                   through two long-wire buffers (387 to        buffer a group, padded to the registers'
                                                   420 ps against a mean of 351 ps)             mean (within 8.6 ps at the clock stage)
scan_en slew, 31 pins, worst 1.015 ns              the repair on global-route parasitics ran    every repair_design of the top's route
                                                   with scan_en held constant                   stage lifts the case
shift removal at the hclk reset synchronizer,      the flow's repairs read the functional       two BUFx2 ahead of the synchronizer's
-13.5 ps at FF                                     constraints, where that pin has no hold      reset pins
hold -10.5 ps at FF on 22 scan hops                the global route's estimate was 15 ps        hold margin 15 ps at the tree, 20 ps at
                                                   better than the extraction                   the global route
57 slew and 1 capacitance misses on the routed     nets that the incremental global route sent  new stage ``route_fix``: repair on the
database (seen on this run's first final, below)   round detours after the last repair          routed database's own SPEF
=================================================  ===========================================  ==========================================

A make loop also came to light: with ``PARTITION_VIEWS`` the build folder,
the top's clock stage took ``build/pfu_*/reports/final_ss.txt`` as an input,
the top's own report included, and make dropped the loop and ran the route on
the old tree database. The run was stopped at once; ``level.mk`` now names
the partitions' files one by one.

Clock stage
-----------

The partitions' route-5 trees gave a latency target of 193.2 ps. Seven
register delay buffers brought the top's registers to 372.0 ps at SS against
the partition pins' 171.2 ps; the port-register groups and the sample clock
were then padded to the registers' mean::

  clock: 12 port registers in 4 groups on their own branch
  clock: port group clock_port_group_0, 3 registers, 7 delay buffers, 370.5 ps against registers 372.2 ps at ss
  clock: port group clock_port_group_1, 6 registers, 8 delay buffers, 366.0 ps against registers 372.7 ps at ss
  clock: port group clock_port_group_2, 2 registers, 5 delay buffers, 364.3 ps against registers 372.8 ps at ss
  clock: port group clock_port_group_3, 1 registers, 6 delay buffers, 375.0 ps against registers 372.9 ps at ss
  clock: 6 sample clock delay buffers, sensor clock pin 380.2 ps against registers 372.9 ps at ss

Hold repair at a 15 ps margin found 1,141 endpoints under it (worst -78.8 ps,
a scan input) and put in 1,558 buffers; setup +16.9 ps after the stage.

Route
-----

The global route ended without overflow (usage 5.24%). The repair on its
parasitics mended 35 slew nets (88 buffers); hold at the 20 ps margin stopped
at +13.0 ps with 3 buffers (RSZ-0064, the worst endpoint an input of slice 0).
The detailed route took 1 h 12 min on four threads (peak 15.0 GB), markers
4,296, 544, 276, 3, 2, 2, 0.

The chain as it then stood (no ``route_fix``) ran to a final database:
setup +18.4 ps at SS, hold +7.7 ps at FF on the flow's extraction, but 57
pins over the slew limit and one over the capacitance limit, worst
``_4487_/Y`` (an INVx1 on ``msg_valid`` into the log) at 729 ps and 56 fF:
the incremental global route after the last repair had sent that net round a
detour. That is why ``route_fix`` was added.

Route fix
---------

Its first version failed at once (``return`` outside a procedure ends an
OpenROAD script with an error); it now exits. On this run::

  route fix: before, setup 16.5 ps, hold 7.7 ps, 57 slew and 1 capacitance misses
  route fix: 13 cells new or resized, 22 nets routed again in 1 detailed routes

The detailed route re-checked the whole die (48 min, markers 624, 186, 196,
4, 2, 2, 0). The routing ECO found no marker; the timing ECO swapped nothing
(setup 16.4 ps, hold 6.0 ps). Final, on the flow's extraction
(``runs/pfu_top_route.txt``): setup +17.1 ps at SS, hold +6.0 ps at FF.

Tried first on the route-5 database, the stage repaired 16 slew nets and put
in 73 hold buffers (hold -10.5 to +5.0 ps on its estimate); its detailed
route stopped on ``u_registers.fb_base_low[9]_reg/D`` (DRT-1231), ripped up
that instance's nets and started again, as designed. That trial was stopped
in its second route to free the machine, so it is no evidence that a second
route ends clean.

Top sign-off
------------

A run of the physical checks alone (``--only``, into its own folder) came
first, since a pending row under which nothing fails fails its check. It
showed slack, routing and port skew passing, so those rows went, and gave the
figures of the rows that stay:

- electrical: 29 pins over 320 ps at SS, worst
  ``u_command_station1.key_q[8]_reg/D`` at 434 ps, and the scan-enable pins of
  the arbiter's output station (372 ps at FF);
- clocks: one clock pin, ``u_channel.u_station0.skid_data[96]_reg/CLK``, at
  102.3 ps at TT against 60 ps; port skew now passes;
- LVS: ``axi_awaddr[0]`` to ``[3]`` shorted. With the VSS shorts gone, this
  is what route-5's "VSS to axi_awaddr[0] to axi_awaddr[2]" also held: the log
  drives its low address bits from one tie cell, so the four top ports are one
  net in the layout;
- IR: VDD 2.83% and VSS 3.10% at slice 1 (171.2, 53.0 um). With the route-5
  partition views the run reads the partitions' own grids and currents; on the
  route-3 and route-4 views route-5 had read VSS 1.525% at the sensor.

The first whole run (``-j 14``, 55 min) ended SIGNOFF FAIL on two counts that
were the configuration's, not the layout's::

  FAIL  drc          3 of 4 items passed, 3238 s
          fail pending/*: nothing fails under the pending row pfu_top:drc: remove the row
          note: the deck ran on 212 of the die's 1058 windows; --seed draws others
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for pfu_top: run once with --record, and commit it

The deck found no marker outside the stock rules in its 212 windows. The DRC
row was removed and the run repeated with ``--record``.

The second whole run (``-j 14 --record``, 44 min) ended::

  SIGNOFF OPEN pfu_top (not signed off): 25 passed; open: ir, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

with setup +17.1 ps and hold +6.0 ps over both modes and all corners, DRC
0 markers outside the stock rules in its 212 of 1,058 windows (179,451 in
stock rules), routing clean, and mutants 28 of 30 and 19 of 20 in control
(``runs/pfu_top_signoff.txt``; figures in ``runs/signoff.csv``).

Own checks
----------

``make own-checks`` (``runs/own_checks.txt``): all pass but the flat timing's
shift sessions, which fail on 1,262 unconstrained endpoints, the clock gates'
test enables, that the shift constraints hold by case analysis; their timing
passes (hold +2.7 ps at FF). Flat timing in func: setup +2.8 ps at SS, hold
+2.7 ps at FF, the sensor interface included. The annotation check now
reports the three unread AHB inputs and the log's tie net apart, and still
fails on a SPEF with a net removed (``runs/flat_annotation_bad_input.txt``).
