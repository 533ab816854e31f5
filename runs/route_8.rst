Route 8: the top routed on the route-7 partitions
==================================================

Run route-8 took the top from its clock stage to GDS with the two settings
that route-7's last trial found (global-route layer adjustment 0.10, and 30%
of the cells allowed as hold buffers), then mended what its first sign-off
run found. The partitions are route-7's, unchanged.

Route stage
-----------

The clock stage ran again on the committed scripts, with the dummy-load fix
of route-7, and gave the fifth run's figures: setup +1.8 ps on the placement
estimate, partition pins at 171.2 ps and the top's registers at 370.9 ps at
SS (target pins + 193.1 ps), four register delay buffers, and 9 to 12 BUFx2
on each port-register group.

===========================================  ======================
route stage (``logs/route.log``)             route-8
===========================================  ======================
global route, usage and overflow             4.10%, none
setup before repair, global-route estimate   -27.2 ps, TNS -72.5 ps
slew repair                                  21 buffers on 9 nets
setup after repair                           +0.2 ps
hold endpoints under the 20 ps margin        1,452
hold buffers                                 1,974 (RSZ-0064)
detailed route, four threads                 38 minutes, 0 markers
===========================================  ======================

Against the route-7 trial on the fifth run's clock database (setup -31.8 ps
before repair, -4.6 ps after, 1,627 hold buffers), this clock database gave
a better setup after repair and 347 more hold buffers.

Route fix
---------

The first extraction read setup +18.3 ps, hold +2.0 ps and 11 slew misses at
SS, ten on the inverters that drive slice 0's ``cmd_key`` inputs from command
station 0 across 90 um, and one on ``u_command_station3.key_q[8]_reg/D``.
The stage's ``repair_design`` on the extracted database finds no estimate for
routed wires and falls back on wire load (EST-0027): in its first pass it
counted the ten misses and changed no cell, so the stage would have repeated
three rounds for nothing. It now mends slew on the extracted wires itself:

- a driver whose own output slew is 60% or more of the worst load's is sized
  up one drive step a pass (INVx1 to INVx2, BUFx2 to BUFx3), against 288 ps,
  90% of the 320 ps limit;
- a long wire gets repeaters at most 100 um apart on the straight line from
  its driver to its far loads, moved out of any partition that covers them.

The partitions' input pins have no slew limit in their Liberty, so the timer
did not count them, but 19 were over 320 ps at SS: the scan inputs of slices
2 and 3, which run 326 um from the left edge (437 ps at
``u_slice2/scan_in[0]``), and most of slice 0's ``cmd_key`` inputs. The stage
now holds them to the same limit and counts them in its misses. A single
repeater halfway along the scan input left 364 ps at the pin, so repeaters go
at most 100 um apart.

Figures of the stage's rounds (SS setup, worst hold over SS and FF):

=====  =================================================  =====================================
round  extraction                                         repair
=====  =================================================  =====================================
1      setup +18.3 ps, hold +2.0 ps, 11 slew misses,      31 drive steps, 7 repeaters on 4
       19 partition pins over 320 ps, 4 reset pins        nets, 20 removal delay buffers, hold
       under 40 ps of removal in shift                    repair; 56 cells new or resized, 61
                                                          nets routed again
2      setup +14.9 ps, hold +8.6 ps, no slew miss,        2 repeaters on slice 3's scan input
       1 partition pin over 320 ps, no reset pin short    (197 um), no hold buffer; 3 cells
                                                          new, 5 nets routed again
3      setup +15.0 ps, hold +8.5 ps, no slew miss, no     (none: the stage ends)
       partition pin over 320 ps, no reset pin short
=====  =================================================  =====================================

Each repair round's detailed route took about 25 minutes on four threads and
ended with no marker. The router-marker stage then had no signal net to
mend, and the timing ECO made no cell SLVT (setup +15.0 ps, hold +8.5 ps).

Reset removal in shift
----------------------

The first whole sign-off run (on the database before this stage's slew and
removal changes) failed ``slack`` on one class only::

  fail removal/shift/FF: -0.018156 ns (at least 0), rst_n to u_reset_control.u_clk_reset.stage2_reg/RESETN; 2 of 4 endpoints miss

In shift the resets are clocked inputs whose budgets count from the register
nearest the mean clock arrival. The clk reset synchronizer's two flops sit on
a leaf that the clock reaches 47 ps after that register at FF, and rst_n
reached them through one BUFx12f. The flow repairs hold in the functional
mode only, where rst_n has a false path, and OpenSTA leaves recovery and
removal out unless asked, so no stage had seen the check. ``route_fix`` now
has a session that reads the shift constraints at FF with the check enabled
and tries delay buffers (BUFx2) ahead of each reset pin under 40 ps, in
memory; the repair session puts them in next to their flops. The session's
reference register is not sign-off's: on the same pin it read +11.0 ps where
sign-off read -18.2 ps, so the 40 ps target covers that. It put six buffers
ahead of each clk synchronizer flop and four ahead of each hclk one. The
second whole run passed ``slack`` in both modes at every corner.

IR at the sensor
----------------

The first whole run also failed ``ir`` on VSS, 1.61% (11.3 mV) at the
sensor, against 1.5%. Its power table gave the sensor 4.2 mW: the 2.1 mW
leakage of the sensor's Liberty plus the specification's 2.1 mW for the
macro, which sign-off adds to each instance. The sensor draws 3 mA once, so
its Liberty files now carry no leakage, and the project's own check of the
sensor's pins sets the 3 mA itself. Its figures did not move (VSS 6.30 mV,
0.90%, at the sensor's pins, against 1%; VDD_SENSOR 0.01 mV). The second
whole run passed ``ir``: 1.02% (7.17 mV) worst over the rails.

Sign-off
--------

The second whole run (``-j 10 --record``, both modes) gave SIGNOFF OPEN:
29 checks pass and ``clocks`` is open on one item, the port skew of a
falling-edge flop (``runs/pfu_top_signoff.txt``):

====================================  ======================================
figure                                route-8
====================================  ======================================
setup at SS, func                     +17.4 ps
hold at FF, func                      +9.9 ps
setup and hold, shift                 +309.6 ps (SS), +9.9 ps (FF)
IR, worst rail                        1.02%, 7.17 mV
DRC                                   0 judged markers
LVS, routing, electrical, slack       pass
clock-pin slew at TT                  53.4 ps against 60 ps
port skew                             67.7 ps at FF against 50 ps (open)
placed cells, hold buffers            9,881, 2,810
mutants, top draw                     29 of 30, 19 of 20 in control
====================================  ======================================

The port register over the limit is
``u_sensor_interface.alarm_level_launch[0]_reg``, one of the falling-edge
flops that launch the sensor's controls. It stands at a scan chain's port
end, so sign-off counts it as a port register, and its falling edge comes
64.8 ps after the port registers' mean at SS (65.5 ps in the second run).
The route-6 pending rows for IR, LVS, slew and clock-pin slew are gone: the
second run passes all four.

Own checks
----------

``make own-checks`` on these databases passed eight of its nine checks
(``runs/own_checks.txt``). Flat timing failed at SS in the functional mode::

  FAIL flat ss  func  setup -15.0 / -275.2  hold 21.1 / 0.0  ...  boundary -15.0 / 38.6

Every path under zero runs from ``replay1_ready`` into slice 1's tracker
(``u_slice1/u_tracker.out_record[4]_reg`` and nine more). The top's own
timing, with the slice as its Liberty view, gives that path +16.9 ps. Of
the 31 ps between the two, 15 ps come from the reference of the port
budgets: the flat design counts them from the register nearest the mean over
every register, the partitions' included, which comes 15 ps later than the
top's own registers. The other 16 ps lie between the slice's Liberty view at
that pin and its own netlist and parasitics, which we have not traced. The
top's registers stand 23.6 ps before the partitions' registers at SS
(``runs/clock_spread.rst``, *The top*), which is why the mean moves, and the
same offset put two hold buffers on each ``replay_ready`` input. The other sessions pass: shift at SS, and both
modes at FF (hold +2.7 ps).

Three more draws of the top's DRC windows (``signoff run ... --only drc
--seed 1``, ``2`` and ``3``, 212 windows each) passed with no judged marker,
and 183,402, 184,518 and 171,402 markers of rules that stock blocks break
too. ``flow/checks/drc_windows.py`` could not map them onto the die's grid:
window 173 of seed 1 fits one 10 um cell with no shape outside it and
another with 96, under its 100-shape rule, so the script stops. How many of
the 1,058 windows the four draws cover together is therefore not known.

The flat boundary slacks of every port group are in ``doc/budgets.rst``
(``runs/budget_slacks.csv``, from ``make timing-budget-slacks RUN=route-8``).

What is open
------------

- Port skew at ``u_sensor_interface.alarm_level_launch[0]_reg`` (pending).
  Chains that begin and end on rising-edge flops near the mean would take
  the falling-edge flops off the ports, and that needs the clock stage and
  the route again.
- Flat timing at SS, -15.0 ps on ``replay1_ready``. The clock stage balances
  the top's registers before ``repair_clock_nets`` adds repeaters that take
  17.5 ps off them, and routing takes more; balancing after the repeaters is
  the change that the record of the spread points to.

