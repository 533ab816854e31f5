Droop and thermal sensor
========================

The droop and thermal sensor (``droop_thermal_sensor``) is a hard macro inside
the top, instance ``u_sensor``. The RTL holds it as a black box with ports only.
The top's ``u_sensor_interface`` makes its sample clock, launches its control
inputs and captures its readings, and the driver sees it through SNS_CTRL and
SNS_DATA (*Page-fault unit interface*, section Sensor). None of its pins reaches
a port of the block, so the chip connects only its supply.

Pins and keep-out
-----------------

The macro is 20 x 12 um (240 um2) and stands in R0 with its origin at
(248.832, 119.07). Signal pins are 0.032 x 0.4 um shapes on M7 at the lower edge
(inputs, y 0 to 0.4) and the upper edge (outputs, y 11.6 to 12.0). Positions are
pin centres in um. Each supply pin is two horizontal M8 bars from x 0.4 to 19.6,
written as abutting 0.8 um pieces so that an IR analysis spreads the load.

===================  =========  =====  =========================  ===========================
Pin                  Direction  Layer  In the macro               On the die
===================  =========  =====  =========================  ===========================
``clk_sample``       input      M7     x 2.064                    x 250.896
``enable``           input      M7     x 3.600                    x 252.432
``alarm_level[n]``   input      M7     x 5.136 + 1.536 n          x 253.968 + 1.536 n
``temp_code[n]``     output     M7     x 1.040 + 0.896 n          x 249.872 + 0.896 n
``droop_code[n]``    output     M7     x 10.000 + 0.896 n         x 258.832 + 0.896 n
``alarm``            output     M7     x 17.168                   x 266.000
``VDD_SENSOR``       power      M8     y 3.6 to 5.2, 9.6 to 11.2  y 122.67 to 124.27, 128.67 to 130.27
``VSS``              ground     M8     y 0.8 to 2.4, 6.8 to 8.4   y 119.87 to 121.47, 125.87 to 127.47
===================  =========  =====  =========================  ===========================

The LEF obstructs M1 to M5 over the whole footprint. The keep-out is the
footprint with the specification's 4 um halo, from (244.832, 115.07) to
(272.832, 135.07). It holds no cells, no M1 to M5 signals and no core straps.
Signals may cross it on M6 and M7, and the sensor's own nets reach its pins
there. The floorplan holds it with a hard placement blockage and M1 to M5
obstructions. The 1.3 um strip between the keep-out and the notch gets no strap
above M2, so it takes no cells either.

Placement
---------

The top's floorplan puts the sensor at the notch's inner corner (274.158, 114.48),
with its keep-out 0.5 um clear of the channel below and of the notch's upright
edge. It takes x = 274.158 - 0.5 - 4 - 20 = 249.658 down to the 1.728 um step
common to the sites and the M7 tracks, which gives 248.832, and
y = 114.48 + 0.5 + 4 = 118.98 up to the 0.27 um row, which gives 119.07. Run
place-2 placed it there (*Page-fault unit plan*, section Floorplan). From these
numbers the inner corner lies 7.0 um from the footprint's nearest corner
(268.832, 119.07), 18.6 um from its centre (258.832, 125.07) and 1.5 um from the
keep-out's nearest corner (272.832, 115.07). The top floorplan check holds the
centre within the specification's 30 um. The 256-bit AXI path from the log
crosses the keep-out on M6 and M7.

Supply
------

``VDD_SENSOR`` is the sensor's own net at core voltage. It draws 3 mA and joins
no other net. The power-grid stage connects it to ``u_sensor`` alone, as a
secondary supply of the core domain, and VSS is the core's ground, shared and
joined in metal. The bumps are 16 um pads on the 40 um VDD and VSS
checkerboard, whose origin is the sensor's first pad.

=============================  ======================  ========================================
Pad                            Centre (um)             Feeds
=============================  ======================  ========================================
First ``VDD_SENSOR`` pad       (258.832, 125.07)       over the keep-out, M9 straps down to the
                                                       sensor's M8 pins
Second ``VDD_SENSOR`` pad      (258.832, 165.07)       over the top strip, one site above,
                                                       through a 16 x 4 um M8 bar at its lower edge
VSS pad below the sensor       (258.832, 85.07)        the sensor's VSS straps, from their lower end
=============================  ======================  ========================================

Seven M9 straps of 1.43 um, 1.0 um apart, fill the pads' width from x 250.832 to
266.832, ``VDD_SENSOR`` and VSS in turn (four and three). The ``VDD_SENSOR``
straps run from the sensor's lower edge (y 119.07) to the second pad's upper
edge (y 173.07), and the M8 bar joins them under the second pad at the end
nearest the sensor. The VSS straps run from the VSS pad's lower edge
(y 77.07) to y 173.07, and the core M8 VSS straps that they cross land on them.
V8 arrays at the kit's 0.114 um cut pitch take each strap onto the sensor's M8
pins of its net. While the grid is built, no core strap may run on M6 to M8
from the keep-out to the notch, on M9 in the column from x 244.832 to the notch
between y 77.07 and 173.07, or on M8 around the bar.

The top's ``VDD_SENSOR`` pins are the pieces of those M9 straps under the two
pads, where the bumps land. Sign-off's source points lie on the four
``VDD_SENSOR`` straps (x 251.546, 256.404, 261.260 and 266.118) at each pad's
lower edge, centre and upper edge. The flow's IR run writes them, and a flow
script copies them into sign-off's power table. The limit is 1% of the supply at the sensor's supply pins (7 mV at 0.7 V), so at
3 mA the path from a bump to the pins must stay under 2.3 ohm.

Timing
------

The Liberty files hold the data sheet's figures as follows. Constraints and
delays are flat over the input transitions (5 to 320 ps) and the output load
(0.72 to 46.08 fF), and only the output transition grows with the load.

======  ===============  ======  ======  ============  =======================
Corner  Conditions       Setup   Hold    Output delay  Output transition
======  ===============  ======  ======  ============  =======================
SS      0.63 V, 100 C    200 ps  100 ps  600 ps        30 ps to 160 ps
TT      0.70 V, 25 C     200 ps  100 ps  375 ps        20 ps to 110 ps
FF      0.77 V, 0 C      200 ps  100 ps  150 ps        15 ps to 80 ps
======  ===============  ======  ======  ============  =======================

- ``enable`` and ``alarm_level[7:0]`` (1.5 fF each) carry ``setup_rising`` and
  ``hold_rising`` arcs to ``clk_sample`` (2.0 fF), rise and fall alike.
- ``temp_code[9:0]``, ``droop_code[7:0]`` and ``alarm`` carry non-unate
  ``rising_edge`` arcs from ``clk_sample``, rise and fall alike, up to 46.08 fF.

The Liberty files carry no leakage. The sensor's 3 mA enter the power and IR
analysis once, as the specification's 2.1 mW for this macro, which sign-off
adds to each instance. With the same figure in the Liberty as well, the top's
IR run counted 6 mA and read 11.3 mV (1.61%) on VSS at the sensor (route-8).

Each corner takes one figure
of the 150 to 600 ps output window. SS takes the slow end for setup and FF the
fast end for hold, and TT takes the middle for power runs. Hold on the captured
readings binds at FF's 150 ps.

sns_clk is the clk pulse that ``u_sensor_interface.u_sample_gate`` passes once
in eight cycles. The functional constraints define it at the gate's output
(``u_sensor_interface.u_sample_gate.u_icg/GCLK``) as a clock generated from clk
on edges 1, 2 and 17. It is clk divided by 8 (8.000 ns, 125 MHz) and
synchronous to it, so the paths to and from the sensor are ordinary timed paths
with no exception. Nine falling-edge scan flops of ``u_sensor_interface`` launch
``enable`` and ``alarm_level`` 500 ps before the sample edge, and the readings are
captured at the first clk rising edge after it. The sample gate takes its
clock from the leaf of those launch flops, and the clock stage delays the
sensor's clock pin to within 10 ps of the later of the registers' mean arrival
and the launch flops' at SS. In shift
sns_clk is not defined. The gate's output is held at 0 by case analysis, and the
control inputs stay at 0 while ``test_mode`` is 1.

Views
-----

We wrote all the sensor's views ourselves from the data sheet figures that the
specification states:

- the pins and their widths, and the sample clock of 125 MHz,
- 200 ps setup and 100 ps hold of the control inputs at ``clk_sample`` rising,
- outputs that change 150 to 600 ps after ``clk_sample`` rising,
- its own supply at core voltage, drawing 3 mA,
- the 20 x 12 um footprint and its 4 um halo.

The specification gives no pin positions, transitions or pin capacitances, so
those figures in the views are ours.

=================================  ==================================================
View                               Written from
=================================  ==================================================
LEF                                footprint and pin list, with the pin order,
                                   pitches, M7 signal pins, M8 supply bars and
                                   M1 to M5 obstruction chosen for the top's
                                   floorplan
Liberty at SS, TT and FF           setup, hold and the output window, at the kit's
                                   corner conditions
Behavioural model                  samples only while ``enable`` is 1, ``alarm`` when
                                   ``droop_code`` is at or above ``alarm_level``,
                                   outputs 300 ps after the sample edge and unknown
                                   until the first sample
=================================  ==================================================

The model's readings come from a 16-bit LFSR as bench stimulus, and
``+test=sensor`` compares every valid SNS_DATA read with them.

Layout figures
--------------

Run route-7 did not route the top, so every figure below is route-6's, from
the own checks on its routed top (``make own-checks``). The early run on
route-7's placement reads 0.01 mV (0.00%) on ``VDD_SENSOR`` and 6.18 mV
(0.88%) on VSS at the sensor's pins, and 2.03 ohm from the second pad.

===========================================  ==========  ==============================  =========
Figure                                       Limit       Measured                        Run
===========================================  ==========  ==============================  =========
Sensor position and 20 x 12 um footprint     30 um       check passed, distances not     route-6
                                                         recorded
Keep-out cells, M1 to M5 signals, core       empty       check passed, counts not        route-6
supply shapes, blockage and obstructions                 recorded
IR at ``VDD_SENSOR`` pins                    1%          0.01 mV (0.00%)                 route-6
IR at the sensor's VSS pins                  1%          5.98 mV (0.85%)                 route-6
``VDD_SENSOR`` from the second pad alone     2.3 ohm     2.03 ohm                        route-6
sns_clk insertion at ``clk_sample``                      408.6 ps at SS, 260.4 ps at FF  route-6
Control inputs, flat timing in func                      setup +142.6 ps at SS,          route-6
                                                         hold +398.4 ps at FF
Readings, flat timing in func                            setup +242.6 ps at SS,          route-6
                                                         hold +130.1 ps at FF
===========================================  ==========  ==============================  =========

The distances that the floorplan's numbers give are under Placement. The IR
figures at the sensor's pins come from the flow's IR run on the routed top.
Route-6's sign-off record gives no figure at the sensor's pins, and its IR
check stays open on the rails at ``u_slice1`` (VDD 2.83%, VSS 3.10%).
