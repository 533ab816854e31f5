Route 16: the top's last ECO for clock-pin slew, register skew and flat margins
================================================================================

Route-16 keeps route-15's partitions and the top's route-15 database up to
its timing ECO, and adds one step to the top's ``route_eco`` stage
(``flow/pfu_top/flat_eco.tcl`` with ``flow/pfu_top/flat_survey.tcl``). It
answers the three misses that route-15 left (``runs/route_15.rst``): the
top's whole sign-off OPEN on one clock pin's slew at TT, the unit's register
skew at SS of 82.7 ps against 70, and flat setup of -0.1 ps at SS, with flat
hold short of the release target of +5 ps.

Causes
------

Each was read on route-15's routed and extracted top before the step was
written.

- Slew. ``u_channel.u_station3.skid_data[96]_reg`` hangs alone on
  ``clock_leaf_repeater_9``. The clock stage put that repeater half-way
  between a leaf buffer and the register, and then, for balance, hung it one
  level higher (``clock: clock_leaf_repeater_9 up 1 levels``) without placing
  it again. Its new driver stood at x 346.9 um, the repeater at x 301.7 um and
  the register at x 231.1 um, so the repeater drove 71 um of wire.
- Register skew. The latest registers of the unit arrived at 418.6 ps at SS
  and every register but one at 364.9 ps or later; the one was
  ``u_registers.u_count_faults.count_q[25]`` at 335.9 ps. Its clock pin
  hung on ``clknet_2_0_0_clk_regs``, a net of the register tree's upper
  levels whose other nine loads are tree buffers, where the tree builder had
  left it. Without it the unit's skew is 53.7 ps.
- Flat setup. The 15 flat setup endpoints under 13 ps at SS all run from
  ``replay0_ready`` into ``u_slice0/u_tracker.out_record[*]`` through the
  top's ``hold3417`` (22.2 ps at SS) and the slice's own ``hold2817``. The top
  alone kept ``hold3417`` for the top's ``u_registers.replay_q[0]``, not for
  the slice, and without its 9.4 ps at FF that register keeps the top's
  margin. Flat hold through ``hold3417`` reads +15.1 ps into ``u_slice0``
  (shift) and +20.9 ps into the top's registers.
- Flat hold. At FF, 65 flat endpoints in func and 194 in shift are under
  8 ps (the target of 5 ps and 3 ps of margin); 37 of each lie inside one
  partition, and the rest meet the top at 28 and 157 points. The worst in
  shift is
  ``fault2_record[95]`` into ``u_slice2/u_ingress.ingress_record[95]_reg``
  (+0.7 ps), in func ``u_slice2/u_queue.out_entry[53]`` into
  ``u_channel.u_station2.skid_data[53]_reg`` (+4.1 ps). In shift, the
  input budgets count from a reference register that the flat check reads
  6.5 ps earlier at FF than in func, and the slices' ingress registers take
  the fault links with no hold buffer of the top's. The 37 endpoints inside
  a partition (at least +5.8 ps) have no point at the top.

The step
--------

The ``route_eco`` stage runs the timing ECO as before and saves its result
as ``timing_eco.odb``. Then:

1. ``FLAT_ECO_STEP=extract`` extracts that database, writes its netlist and
   SPEF, and lists the clock pins over 55 ps at TT (one pin, 60.4 ps).
2. The flat survey runs in ``sta`` on that netlist and SPEF with the
   partitions' routed netlists and SPEF files, each mode in a session of its
   own: the setup endpoints under 13 ps at SS whose path passes a top hold
   buffer; then every hold point at FF under 8 ps, as the top register's data
   pin or the top net into a partition pin, with the flat hold through each
   listed hold buffer into each partition; then the flat setup at SS through
   each point.
3. ``FLAT_ECO_STEP=repair`` moves each driver of a clock pin over the slew
   target to the midpoint between its own driver and its loads, hangs each
   register more than 30 ps before the top's median on the nearest ungated
   leaf net whose registers arrive within 10 ps of the median, takes a
   listed hold buffer off the short path where flat hold into that
   partition keeps 5 ps without it and gives every other branch that needs
   it a buffer of its own, and puts a BUFx2 (``hold_flat_N``) ahead of each
   point under 8 ps whose flat setup keeps 13 ps after 25 ps more. It
   legalizes only the new and moved cells and routes their nets again.
4. ``FLAT_ECO_STEP=check`` extracts the result and reports the clock pins'
   slew at TT.

The repair's lines on route-15's database::

    flat eco: before, setup 13.6 ps, hold 6.9 ps
    flat eco: clock_leaf_repeater_9 (BUFx12f_ASAP7_75t_SL) moved from (301.7, 108.8) to (289.4, 108.1), 59.6 um from its 1 loads where it stood 71.2, for u_channel.u_station3.skid_data[96]_reg/CLK at 60.45 ps at TT
    flat eco: before, top registers from 335.9 to 418.6 ps at SS, median 386.2 ps
    flat eco: u_registers.u_count_faults.count_q\[25\]_reg/CLK at 335.9 ps moved from clknet_2_0_0_clk_regs to leaf clknet_leaf_20_clk_regs (registers at 380.4 ps, driver 14.0 um away)
    flat eco: hold3417 (9.4 ps at FF) taken off the path into u_slice0; 0 branches keep a buffer
    flat eco: 1 clock buffers moved for slew, 1 registers moved to a leaf, 1 hold buffers taken off short setup paths, 156 delay buffers for flat hold (0 points left for setup)
    flat eco: after the changes, setup 13.6 ps, hold 8.4 ps, top registers from 364.9 to 418.6 ps at SS, median 386.2 ps
    flat eco: 157 cells new or moved, 161 nets routed again in 1 detailed routes, 0 markers left; before, setup 13.6 ps, hold 6.9 ps
    flat eco: after, worst clock-pin slew at TT 51.9 ps at u_ahb_slave.address_q[0]_reg/CLK, 0 pins over 55.0 ps

The 156 delay buffers stand ahead of 131 partition pins (``u_slice2`` 78,
``u_slice0`` 23, ``u_slice1`` 20, ``u_slice3`` 10, all on the fault links)
and 25 skid registers of the channel's stations. The flat setup through
every point was at least 173 ps at SS. The detailed route of the 161 nets ran once, with no pin-access retry, and
left no violation. A trial of the same step in a scratch build
folder, with the buffers named apart, was stopped during its detailed route
once the build's own run had started.

Final report of the top::

    ss  setup  WNS    39.8 ps  TNS       0.0 ps
    ss  hold   WNS    12.7 ps  TNS       0.0 ps
    ss  clock  mean latency 387.5 ps, registers from 364.7 to 421.9 ps
        cells  7660 (hold buffers 537), cell area 32325 um2, utilization 78.1%
        route  router violations 0
    ff  hold   WNS     8.1 ps  TNS       0.0 ps
    ff  clock  mean latency 261.9 ps, registers from 239.7 to 290.9 ps

Route-15's final report read setup +26.3 ps and hold +6.9 ps with 382 hold
buffers. On the timing ECO's extraction the top's worst clk path at SS was
``replay0_ready`` into ``u_slice0``'s pin through ``hold3417`` (+27.2 ps),
the next ``replay3_ready`` into ``u_slice3`` (+38.4 ps), so the gain in
setup is that buffer's. The repair's own ``setup 13.6 ps`` is the worst of
all groups in its session, the sensor's ``alarm_level`` inputs against
``sns_clk``, which the final report's setup figure leaves out and this step did not change.

Sign-off
--------

With the row of ``clocks`` taken out of ``signoff/pending``, the own checks'
first step (``ir-final-pfu_top``) reads the partitions' whole runs, whose
inputs list that file, so both partitions' whole runs were made again on
their route-15 layouts (``pfu_slice`` and ``pfu_log`` SIGNOFF PASS, 30
passed each, same figures as route-15's records). The top's first whole run
of this build had started meanwhile, and its ``levels`` check failed because
the slice's run folder was empty at that moment (``pfu_slice: no run of its
own has judged this GDS``), and its power counted no slice. Made again once
both partition runs had ended (``signoff run signoff/pfu_top.toml -D
partition_views=build --out build/signoff/pfu_top-full -j 8 --record``,
1,633 s)::

    PASS  clocks       16 of 16 items passed, 433 s
    PASS  slack        39 of 39 items passed, 363 s
    PASS  drc          3 of 3 items passed, 1633 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS pfu_top: 30 passed; not applicable: frozen, antenna, faults, record

==============================  ==================  ==================
top                             route-15            route-16
==============================  ==================  ==================
whole run                       OPEN (clocks)       PASS
setup WNS at SS                 +26.3 ps            +39.8 ps
hold WNS at FF                  +6.9 ps             +8.1 ps
worst clock-pin slew at TT      60.446 ps           51.9 ps
clock skew (sign-off figure)    \-                  65.7 ps
port skew at SS (limit 50)      33.8 ps             34.1 ps
power_mw                        233.88              233.88
hold buffers                    382                 537
cell area                       1,282 um2           1,293 um2
==============================  ==================  ==================

The sign-off ``clock_skew_ns`` figure, 65.7 ps, equals hclk's register
spread at SS in the own clock report (98.8 to 164.5 ps); clk's registers
spread 54.1 ps there. The committed hand-off SDC of the top names a new
reference register (``u_command_station2.key_q[1]_reg/CLK``, route-15
``u_channel.u_station0.main_data[48]_reg/CLK``), the register nearest the
new layout's mean arrival; ``make handoff-sdc`` wrote it before the whole
run, whose check compared it with the build's copy.

``make handoff`` then wrote its 38 files under ``build/handoff`` (the
MANIFEST names 75eea8f, with the records of this run not yet committed).

Own checks
----------

``make own-checks`` passes every check (``runs/own_checks_route16.txt``):
the floorplans, IR at the sensor's pins (VSS 0.90%), four-state
simulation, reset skew, scan shift of all chains, the SLVT share (top 4.6%,
unit 3.7%), the clock reports and flat timing.

==========================  ==================  ==================
own check                   route-15            route-16
==========================  ==================  ==================
unit register skew at SS    82.7 ps             54.1 ps
unit registers at SS        335.9 to 418.6 ps   364.7 to 418.9 ps
flat setup at SS, func      -0.1 ps             +10.6 ps
flat hold at FF, func       +4.1 ps             +5.8 ps
flat hold at FF, shift      +0.7 ps             +5.8 ps
boundary hold at FF         +4.1 / +0.7 ps      +6.5 / +6.0 ps
==========================  ==================  ==================

The worst flat hold in both modes is now inside the slices (``u_lookup`` and
the tracker's scan stitches, +5.8 ps), where the top has no point; paths that
cross a boundary keep +6.0 ps or more. The release targets of flat setup
+10 ps at SS and flat hold +5 ps at FF are met, with 0.6 ps and 0.8 ps to
spare.

``make signoff``
----------------

With the pending file gone, ``make -j2 -k signoff RECORD=--record`` on this
build made the three whole runs again (``pfu_slice`` and ``pfu_log`` 29
passed each, ``record`` written; ``pfu_top`` 30 passed; all SIGNOFF PASS,
``runs/signoff.csv`` unchanged) and ``make handoff`` (38 files). Its own
checks failed on one: under ``-j2`` they started beside the slice's whole
run, and ``ir-final-pfu_top``'s own sub-make started that run a second time,
which stopped (``another run is using .../pfu_slice-full``). The Makefile
now makes the partitions' whole runs prerequisites of ``own-checks``
(5ca6059), and ``make own-checks`` after it passed every check, with the
figures above.

Hold buffers and power
----------------------

``make hold-power RUN=route-16`` (``runs/hold_power_route16.txt``): the top
has 537 hold buffers (499 on functional data, 13 on scan stitches, 25 at
logic gate inputs), 4.08 uW and 39.15 um2 of them, against 382, and its
whole run draws 233.88 mW, as route-15 did to two decimals; its targets
are 1,055 buffers and 235.47 mW.

What remains
------------

- The step's choices rest on the flat survey of the layout before it; the
  own checks' flat run on the result is what shows them to hold. The survey
  left every point at 8 ps or more alone, and after the step the paths
  across a boundary keep +6.5 ps (func) and +6.0 ps (shift) at FF.
- The clock stage still raises a leaf repeater without placing it again,
  and the tree builder can still leave a register on an upper net; the ECO
  mends both on the routed database, and the clock stage was left as it
  stood, since a change there rebuilds the top from its clock tree.
- The step repeats the legalize, rip-up and detailed-route lines of the
  routed repair (``flow/pfu_top/route_fix.tcl``, ``flow/lib/route_fix.tcl``)
  and of ``flow/lib/route_eco.tcl``; sharing them would change the
  partitions' scripts and rebuild them.
