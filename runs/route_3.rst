Route 3: the slice routed, the log rebuilt, the top's global route read
======================================================================

Run route-3 took the slice from its clock stage to GDS, views and a whole
``signoff run``, rebuilt the log from its floorplan, and took the top to its
clock stage on the routed partitions' views, where its global route was read.

Slice detailed route
--------------------

``make -f flow/flow.mk final-pfu_slice views-pfu_slice picture-pfu_slice``,
detailed route on eight threads, passes 0 to 6:

=====  ========  ========
pass   markers   elapsed
=====  ========  ========
0      12,950    18 min
1      2,524     24 min
2      2,003     19 min
3      98        12 min
4      16        6 min
5      14        6 min
6      14        3 min
=====  ========  ========

The counts are those of route-2 on four threads; the route took 1 h 28 min in
all. Routed and extracted (``runs/pfu_slice_route.txt``): setup +6.2 ps at SS,
hold +2.9 ps at FF, mean clock latency 194.8 ps at SS, 16,890 cells with 1,321
hold buffers.

The 14 markers, as the router wrote them::

  Metal Spacing            9   M3, each a signal beside a VDD or VSS via landing
  Lef58EolKeepOut          2   M3, VDD and net3705; VSS and net3758
  Lef58SpacingEndOfLine    1   M3, VDD and net3705
  Short                    2   _03703_ and net2005 on M2 at (47.507, 90.297);
                               VDD and _00253_ on M3 at (47.428, 79.650)

The M3 markers lie on the columns of the grid's via stacks from the M2 rails
to the M5 straps (x = 20.4, 25.8, 28.4, 34.0, 36.5, 44.6 um).

Slice sign-off
--------------

``make signoff-pfu_slice RECORD=--record`` first stopped at once::

  SIGNOFF ERROR: /var/cache/pfu-build/signoff/pfu_slice-full holds files that signoff did not write; give another --out

The rule's content stamp lived inside the folder that ``signoff run`` empties
and owns. The stamp now sits beside it (``build/signoff/NAME-full.inputs.md5``)
for all three levels. The whole run then gave::

  FAIL  lvs          6 of 7 items passed, 186 s
          fail shorts: 2 shorts: VDD to _00253_, _03703_ to net2005
  FAIL  routing      4 of 10 items passed, 1100 s
  SIGNOFF FAIL pfu_slice (not signed off): 25 passed; failed: routing, lvs

and every other check passed: setup +6.2 ps, hold +2.9 ps, gate simulation,
IR, power, equivalence, coverage and mutants. The two failures are the
router's 14 markers; its figures are in ``runs/signoff.csv``.

Routing ECO
-----------

``flow/route_eco.tcl`` is a stage of its own between ``route.odb`` and
``finish.tcl`` at every level: it reads the router's report, rips up every
signal net that a marker names (supply nets are never touched), and runs the
detailed router again with the rest of the routing in place, four threads, at
most ten passes. A route without markers passes through unchanged (the log).

On the slice it ripped up the 11 signal nets of the 14 markers. The router's
pin access took 6.5 minutes, and its pass 0 then went over the whole die
rather than the ripped nets alone: it ended with 547 markers after 31
minutes (M2 spacing 237, M3 shorts 38, end-of-line keep-outs 66), and pass 1
stood at 511 halfway. The trial was stopped there to free the machine for the
log and the top, so the slice's markers stay on the pending list. Rerouting a
few nets this way costs about as much as the route's later passes; a repair
confined to the marked windows is the next thing to try.

Log rebuilt
-----------

A flow file that the log's stamps cover had changed since route-2, so the log
was rebuilt from its floorplan. Its route ended with 0 markers, and its
reports, DEF and picture came out byte for byte as in route-2 (setup +43.2 ps,
hold +4.7 ps): the flow repeats exactly at a fixed thread count.

Log with its register-side pins on the right edge (route-4)
-----------------------------------------------------------

With ``fb_*``, ``err_*`` and ``evt_*`` on its right edge the log was built
again from its floorplan (``make final-pfu_log views-pfu_log``). Its detailed
route went 2,184, 491, 61 and 0 markers. Routed and extracted
(``runs/pfu_log_route.txt``): setup -0.8 ps at SS, hold +5.5 ps at FF, mean
clock latency 185.7 ps at SS, 5,308 cells with 905 hold buffers, 0 overflow
at 16.4% global-route usage. The one failing endpoint::

  Startpoint: axi_awready (input port clocked by clk)
  Endpoint: u_writer.issue[15]_reg
   450.0  648.7 ^ input external delay
    32.0  690.8 ^ hold1715/Y (BUFx2_ASAP7_75t_L)
    98.9  997.4 ^ _3900_/Y (OR3x1_ASAP7_75t_L)
         -0.8   slack (VIOLATED)

Sign-off reads the same (``fail setup/func/SS: -0.0008 ns``, 1 of 2,295
endpoints), so the row is on the pending list until a timing repair on the
routed database closes it.

Sensor-IR check on a bad input
------------------------------

``flow/pfu_top/ir_sensor.tcl``, unchanged, on a copy of the sensor's TT Liberty
with its leakage raised a hundred times (2.1 to 210 mW), failed as it must
(``runs/pfu_top_ir_sensor_bad_input.txt``)::

  FAIL sensor VSS        drop at its pins 519.99 mV (74.28%, at most 1%)
  Error: ir_sensor.tcl, 186 1 sensor supply checks failed

Top global route
----------------

On the slice's clock-stage views the top's global route had been stopped
after more than 130 extra iterations. The log shows why it never ended: each
time its 30 iterations left overflow, the router dropped the non-default rule
of one clock root net and began again::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk

A diagnostic route (``global_route -allow_congestion``, layer adjustment 0.25,
the rules cleared first) was run on the clock-stage database to find where the
overflow lies. Its congestion report gives each overflowing grid edge with its
nets.

=============================================  ==========  ==============================
run                                            overflow    where
=============================================  ==========  ==============================
slice clock-stage views, AHB on the notch's    13,147      x 260 to 300, y 90 to 140: the
lower edge, layer adjustment 0.10                          door to the channel under the
                                                           notch, beside the keep-out
routed partition views, as planned             6,748       (not read further)
routed views, AHB on the upper edge            5,095       x 200 to 240, y 90 to 130
routed views, AHB on the upper edge,           3,700       x 200 to 230, y 90 to 125
routability-driven placement
the same, the log's fault-buffer, error and    17          \-
event pins on its right edge (log views of
its clock stage)
=============================================  ==========  ==============================

Rows two to five are at layer adjustment 0.25, as the top's route uses, with
20 extra iterations.

In the first run ``bus_key``, ``held_wdata`` and ``read_data_held`` led the
overflowing edges: the AHB ports stood on the notch's lower edge, over the
channel past the sensor, so the AHB slave's links to the register block ran
through the same 11 um channel as the links of slices 2 and 3. The ports now
stand on the upper edge above the top strip, nearest the notch
(``flow/pfu_top/floorplan.tcl``).

The overflow then moved to the log's lower right corner, where
``bus_key`` (the sequencer's 61-bit key to the four command stations),
``fb_base``, ``fb_size``, ``fb_get``, ``msg_record`` and ``page_record`` lead.
There the register block (centre (235, 120) um) and the sequencer
((236, 116) um) beside the log's right edge meet the log's 288 lower pins
(clear 64, fault buffer 104, message 101) and slice 1's upper pins in the one
channel, 11.8 um high, that also carries slices 2 and 3. The log's lower pins
face the channel whatever the top's cells do, and routability-driven
placement (cells spread out of the bins that its own global route finds
congested) took the overflow only from 5,095 to 3,700.

The log's fault-buffer, error and event pins (``fb_*``, ``err_*``,
``evt_*``, 110 pins) now stand on its right edge from 44 to 84 um, above the
AXI pins and toward the register block, and the overflow fell to 17. The log
was rebuilt with them (route-4, above), and the top ran again from its
floorplan on the new views.

Top on the routed views (route-4)
---------------------------------

``make final-pfu_top`` with the slice's route-3 views and the log's route-4
views: placement setup +15.4 ps, clock tree -6.9 ps (partition pins 169.9 ps
at SS, 129.8 ps at FF). The route's own global route (layer adjustment 0.25,
non-default rules kept) ended with no overflow after 29 extra iterations::

  Total          5293487        283267            5.35%             0 /  0 /  0

On global-route parasitics the top then read setup -182.7 ps, TNS -240 ps, 8
endpoints, which repair could not mend:

- ``scan_out[10]`` in the functional mode, -182.7 ps: chain 10 ends on the
  sensor interface's falling-edge launch flops, so its last bit leaves half a
  cycle early, and the port is on the left edge about 250 um away (a 312 ps
  buffered wire). The functional constraints give it 100 ps outside at 1 GHz;
  in shift (5 ns) it has room.
- The sensor interface's falling-edge launch flops into ``u_sensor`` at
  ``sns_clk``: -22.9 to -0.5 ps on ``alarm_level``.
- ``replay2_ready`` into ``u_slice2``: -2.1 ps.

Repair on those parasitics then added 64 buffers (``repair_design``), resized
21 cells and found 324 hold endpoints, of which it mended few (6 hold buffers,
within its 10% cap). After legalization the incremental global route no
longer fitted, and the stage stopped before the detailed route::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  Error: route.tcl, 9 GRT-0116

So the first global route fitted with little to spare. Where the incremental
route's overflow lies, and why 324 endpoints miss hold at the top, are the
next things to read.
