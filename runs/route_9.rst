Route 9: the top's new clock stage, SIGNOFF PASS at every level
================================================================

Run route-9 took the top from its clock stage to GDS on the committed
scripts, with the clock stage that route-8's record pointed to, on the
route-7 partitions. The partitions' databases in the working build were
rebuilt byte-identical by the release run's clean build (see *Release run*
below); their sign-off records are route-7's.

Clock stage
-----------

``flow/pfu_top/clock.tcl`` changed in five ways (``logs/clock.log``):

- chain 10's falling-edge flops now stand inside the chain, after
  ``u_sequencer.key_q[10]_reg``, so the chain begins and ends on rising-edge
  flops. The falling-edge flop takes its bit from the rising one ahead of it
  in the same cycle, so the chain's 1,847 flops shift in 1,846 cycles
  (``make scan-shift`` traces and flushes it at that latency);
- ``repair_clock_nets`` runs before the balance, not after it;
- the top's registers are set 16 ps after the partitions' registers, the
  difference that routing made in route-8 (target: partition pins + 193.1
  ps + 16.0 ps; 7 register delay buffers, registers at 387.9 ps at SS on the
  placement estimate);
- ``u_command_station0.done_q_reg``, 124 um from the other ungated
  registers, goes to the port branch in a group of its own;
- the ungated registers are balanced against the gated ones (one delay
  buffer; 262.8 ps against 255.8 ps at SS).

Route stage and route fix
-------------------------

===========================================  ======================
route stage (``logs/route.log``)             route-9
===========================================  ======================
global route, usage and overflow             4.12%, none
setup before repair, global-route estimate   -11.4 ps, TNS -11.4 ps
setup after repair                           +1.0 ps
hold endpoints under the 20 ps margin        1,204
hold buffers                                 1,184 (9,162 cells against 7,974, less 4 slew buffers; RSZ-0064)
detailed route, four threads                 31 minutes, 0 markers
===========================================  ======================

Route-8 put in 1,974 hold buffers at this stage and 1,558 at its clock
stage; route-9 put in 1,184 and 924.

``route_fix`` (``logs/route_fix_extract_1.log`` to ``route_fix_removal_2.log``):

- round 1, extracted: setup +9.4 ps, hold -3.1 ps, 11 slew misses and 20
  partition input pins over 320 ps at SS;
- the shift-mode session found four reset pins short of its 40 ps removal
  margin at FF. Each BUFx2 ahead of a reset pin adds about 5 ps there, and
  the reset synchronizer's first stage went from -3.1 to 28.8 ps with six,
  where the stage stopped (``route fix: ... still at 28.8 ps of removal
  after 6 delay buffers``). The limit is now twelve: eight buffers went
  ahead of each pin of ``u_clk_reset`` (46.8 and 47.4 ps then) and four
  ahead of each of ``u_hclk_reset`` (43.1 and 42.1 ps);
- round 1, repair: 67 cells new or resized, 73 nets routed again;
- round 2, extracted: setup +5.3 ps, hold +6.6 ps, no slew, capacitance or
  partition-pin miss, no reset pin short of removal, so the stage ended.

Router markers after ``route_fix``: none (``route eco: 0 markers``). The
timing ECO changed nothing (setup +5.3 ps, hold +6.6 ps).

Sign-off
--------

``signoff run signoff/pfu_top.toml -D partition_views=build -j 8 --record``,
both modes, gives **SIGNOFF PASS pfu_top: 30 passed; not applicable: frozen,
antenna, faults, record** (``runs/pfu_top_signoff.txt``). The pending list
is empty: the route-8 row for port skew is gone.

============================================  ==================  ==================
item (route-9 whole run)                      route-8             route-9
============================================  ==================  ==================
verdict                                       OPEN (port skew)    PASS
setup, SS                                     +17.4 ps            +3.8 ps (``replay3_ready`` to ``u_slice3/replay_ready``)
hold, SS                                      \-                  +5.0 ps (``replay1_ready`` to ``u_registers.replay_q[1]_reg``)
hold, FF                                      +9.9 ps             +8.4 ps (``replay1_ready`` to ``u_slice1/replay_ready``)
port skew of clk, SS                          65.5 ps (fail)      25.6 ps at ``u_registers.replay_q[1]_reg``
port skew of clk, FF                          67.7 ps (fail)      13.1 ps
clock-pin slew, TT                            53.4 ps             49.2 ps at ``u_registers.vpn_high[2]_reg/CLK``
signal slew, SS                               under 320 ps        282.1 ps at ``_5347_/Y``
IR drop, VDD / VSS / VDD_SENSOR               1.02% worst         0.69% / 0.88% / 0.05%
DRC (212 windows)                             pass                pass, 0 judged, 177,160 stock-rule markers
LVS, routing, electrical, mutants             pass                pass (mutants 29 of 30, 19 of 20 in control)
cell area                                     1,454.3 um2         1,405.6 um2
power                                         235.7 mW            235.4 mW
============================================  ==================  ==================

The mean clock arrival over the top's registers, from which the port budgets
count, is 368.9 ps at SS, 290.1 ps at TT and 246.6 ps at FF (the clocks
check's port-skew items).

Own checks
----------

``make own-checks`` passes eight of nine (``runs/own_checks.txt``): both
floorplan checks and the top's, IR at the sensor's pins (VSS 0.90%,
VDD_SENSOR 0.00%), four-state, scan shift of all 12 chains, SLVT (3.9% at
the top) and the clock reports (clk at SS from 276.7 to 463.8 ps over 29,657
sinks, clock-pin slew under 60 ps at TT). Flat timing fails on hold in all
four sessions, and its setup is now positive (+10.1 ps at SS, was -15.0)::

  FAIL flat ss  func  setup 10.1 / 0.0  hold -19.5 / -57.1  ...  boundary 10.1 / 12.0
  FAIL flat ss  shift setup 355.9 / 0.0  hold -13.8 / -29.4  ...  boundary 2410.6 / 12.0
  FAIL flat ff  func  setup 163.9 / 0.0  hold -11.2 / -24.4  ...  boundary 163.9 / -11.2
  FAIL flat ff  shift setup 605.2 / 0.0  hold -11.4 / -26.4  ...  boundary 2587.0 / -11.4

The worst paths of each session are in ``runs/flat_timing_paths.txt``
(written by ``flow/checks/flat_paths.py``). Every hold miss starts at a
link input:

- at SS, five endpoints in ``u_registers`` (``replay_q[1]`` -19.5 ps,
  ``cancel_q[2]`` -16.5, ``fault_q[2]`` -10.4, ``cancel_q[1]`` -6.1,
  ``replay_q[2]`` -4.6). They are port registers of ``clock_port_group_2``,
  at 394.5 ps at SS; the top's own sign-off gives the same path +5.0 ps;
- at FF, ``replay1_ready`` into ``u_slice1/u_tracker.spare_valid_reg`` and
  ``out_valid_reg`` (-11.2 ps), where the top's own sign-off gives the
  slice's pin +8.4 ps.

The cause is where the flat design's port budgets count from. The SDC
references them to the register nearest the mean clock arrival. Alone, the
top's registers give 368.9 ps at SS. Flat, the mean is taken over all 29,641
registers, 27,790 of them inside the partitions, and falls at 345.9 ps; the
register chosen (``u_slice3/u_ingress.u_buffer.g_entry[0].value[95]_reg``)
reads 318.9 ps on the early side of the derate. Measured flat on the routed
netlists (mean arrival of each group's registers at SS and FF):

============  =========  =========  =========
registers     count      SS (ps)    FF (ps)
============  =========  =========  =========
top           1,851      368.7      246.6
``u_slice0``  6,698      355.0      256.5
``u_slice1``  6,698      363.5      264.2
``u_slice2``  6,698      325.9      229.4
``u_slice3``  6,698      333.7      236.9
``u_log``     998        341.0      227.5
all           29,641     345.9      246.1
============  =========  =========  =========

The partitions' clock pins, balanced within 3.9 ps on the clock stage's
placement estimate (180.8 to 184.7 ps at SS), read 151.9 ps (slice 2),
158.5 (slice 3), 167.8 (log), 180.3 (slice 0) and 187.4 ps (slice 1) on the
routed, extracted top: 35.5 ps apart. Slices 2 and 3 pull the flat mean
down, so the top's port registers stand late against it (SS hold into
``u_registers``) and slice 1's registers stand late too (FF hold into its
tracker). Route-8 had the opposite offset, with the top's registers 23.6 ps
early, and failed flat setup instead.

The same routed top gives the partitions' clock pins these slews: 85.9,
104.0, 61.8 and 78.2 ps at slices 0 to 3 and 15.8 ps at the log (SS; 80.1,
99.1, 55.9, 73.9 and 8.5 ps at FF). The latest pin, slice 1's, has the
slowest edge. Whether the slew also accounts for the gap between the slice's
Liberty view and its netlist at the same pin (+8.4 ps in the top's sign-off
against -11.2 ps flat at FF) was not traced.

What would close it, not done in this run: leaf buffers next to each
partition's clock pin in the clock stage, so that the pins get a sharp edge
and are balanced on the routed wires, or the same balance on the routed,
extracted top (delay buffers ahead of the early pins, by ECO on the routed
database); and the port groups set to the mean over every
register that the flat design sees rather than to the top's own. Both change
the top's clock nets, so the top's sign-off and release run would have to be
repeated.

DRC draws
---------

The whole run's draw (seed 0) and four more (``signoff run
signoff/pfu_top.toml -D partition_views=build --only drc --seed N``, N = 1
to 4, each with its own ``--out``) passed with no judged marker, and 177,160,
183,888, 184,729, 170,982 and 167,354 markers of rules that stock blocks
break too. ``flow/checks/drc_windows.py`` placed 505 distinct windows of the
five draws and could not place two (seed 2's window 86 and seed 4's window
190, each a sparse window whose best cell leaves 96 shapes out against 790
and 903 for the next); 553 of the 1,058 windows were never drawn, 198 of them
wholly in the notch (``runs/drc_windows.txt``, ``runs/drc_windows.csv``).

Three more draws of route-8's top (seeds 1 to 3) had passed with no judged
marker. ``flow/checks/drc_windows.py`` now places the top's windows by their
shapes of at most 2 um a side, and where a cell that crosses a window's edge
comes whole, with a 3 um halo: on those route-8 draws it placed 391 windows
and could not place one (``pfu_top-drc-s2/drc/window86.gds``, 96 shapes
outside its best cell against 798 outside the next). The partitions' rows of
``runs/drc_windows.csv`` are the same with the new script.

Figures in this record come from the working build's logs and reports named
above, and from ``build/signoff/pfu_top-full`` of the route-9 whole run.
