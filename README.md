# Page-fault unit

The page-fault unit (PFU) is the replayable fault path of a data-center GPU's
memory manager. It takes faulting accesses from 16 compute units on four
96-bit valid/ready links, merges faults on pages that are already
outstanding, filters duplicates between the four unit groups, and writes one
32-byte entry per new page into a circular fault buffer in memory through a
256-bit AXI4 write master. When the driver replays or cancels by page or by
address-space ID, each slice answers its stalled requests on 32-bit replay
links in per-unit order. The driver reaches the unit through an AHB-Lite
register port. A droop and thermal sensor sits inside the block as a black
box. The unit is built in ASAP7 at 1.0 GHz as four hardened coalescing slices
(`pfu_slice`), one hardened log partition (`pfu_log`) and the top
(`pfu_top`), with 23 SRAMs.

![Routed top level (run route-16): four slices along the bottom, the log in the upper arm, the sensor at the notch corner](runs/pfu_top_layout.png)

**Route 16 (work towards release 1.1, not released).** A last step of the
top's routed ECO (`flow/pfu_top/flat_eco.tcl`, `runs/route_16.rst`) mends
what route-15 left: it moves the clock repeater whose register read 60.446
ps of slew at TT to the midpoint of its wire, hangs the one register that
the tree builder left on an upper tree net (50 ps early) on a leaf at the
median, and, from a flat survey of the routed top with the partitions'
routed netlists (`flow/pfu_top/flat_survey.tcl`), takes the top's hold
buffer off the `replay0_ready` input into slice 0 and puts 156 delay buffers
at the top ahead of the points where flat hold at FF was under 8 ps. On
route-15's partitions, which were signed off again unchanged, the top gives
SIGNOFF PASS in a whole `signoff run --record`: setup +39.8 ps at SS, hold
+8.1 ps at FF, worst clock-pin slew 51.9 ps at TT, port skew 34.1 ps, 537
hold buffers and 233.88 mW. Every own check passes
(`runs/own_checks_route16.txt`): the unit's register skew at SS is 54.1 ps
against 70, and flat timing reads setup +10.6 ps at SS and hold +5.8 ps at
FF in both modes, meeting release 1.1's flat targets of +10 and +5 ps.
No item stands open: `signoff/pending` is gone.

**Route 15.** Two RTL faults are
mended (`runs/route_15.rst`): the AXI writer keeps every answered
fault-buffer entry below PUT while FB_ENABLE is 0, and the AHB slave takes
`hresetn` from one register, so its flops and gate enables see one
assertion edge. The AHB pins stand on the notch's horizontal inner edge
again, the partitions' fast views give each output's earliest
clock-to-output path, and the hand-off SDC names its reference registers
instead of calling the sign-off installation. `pfu_slice` (the same layout
as route-14) and `pfu_log` give SIGNOFF PASS in whole `signoff run
--record`s on their route-15 layouts. The top, rebuilt from synthesis on them, reads setup
+26.3 ps at SS and hold +6.9 ps at FF in its final report, with 382 hold
buffers, and draws 233.88 mW. Its whole run passed every check but
`clocks`, where one register's clock pin read 60.446 ps of slew at TT
against 60, so that top was SIGNOFF OPEN. Of its own checks, flat hold
passed in both modes (+4.1 ps in func, +0.7 ps in shift at FF, against
route-14's -5.2 ps) and setup missed by 0.1 ps at SS on one endpoint, and
the unit's register skew at SS read 82.7 ps against 70; route-16 mends all
three.

**Route 14 (on the RTL before route-15's repair).** The partitions' clock
trees are balanced through the clock gates, their memories lead the
registers by 70 to 99 ps at SS, their scan chains follow the clock tree, and
the inputs that the top's flops launch count 10 ps of minimum delay
(`runs/route_11.rst`). A stage after the detailed route delays the early
registers and repairs hold on the routed, extracted database
(`flow/lib/route_fix.tcl`, `runs/route_12.rst`). The top's clock stage puts
a buffer beside each partition pin and balances to the latency behind the
pin, and its routed repair can delay the top's register tree
(`runs/route_13.rst`). Route-14 gives the partitions' clock trees BUFx6f
leaf buffers in SLVT without the tree builder's dummy loads, and the top's
routed repair takes out hold buffers that keep 8 ps of hold without their
delay (`runs/route_14.rst`). On route-14's scripts all three levels gave SIGNOFF
PASS in whole `signoff run --record`s on their route-14 layouts. The unit's
register skew is 49.4 ps at SS against 70, the top has 215 hold buffers and
draws 233.90 mW, and every own check passes but flat timing, which meets
setup (+13.5 ps at SS) and misses hold by 5.2 ps at FF on paths that the
slices launch into the top (see *Open items*). The release run has not been
made on the committed scripts, so route-14 is not a release.

**Route 10.** Every level gave SIGNOFF PASS in a whole `signoff run` of
both modes with an empty pending list: `pfu_slice` and `pfu_log` on their
route-7 layouts, and `pfu_top` on its route-10 layout with the two partitions
as their views (`runs/route_10.rst`). The project's own checks all passed
on that build, flat timing across both levels included (`runs/own_checks.txt`).
The RTL is frozen (see *RTL freeze* below). Each figure names the run that
gave it; the runs are listed in `runs/index.rst`.

## RTL freeze

The RTL is frozen. Later changes need a reason from a report, a review or a
failing test. The planned starting utilizations give these outlines
(`doc/plan.rst`, section RTL freeze):

| outline | size | area |
|---|---|---|
| `pfu_slice` | 103.14 x 98.28 um | 10,137 um2 |
| `pfu_log` | 85.32 x 86.40 um | 7,372 um2 |
| top bounding box | 456.948 x 228.690 um | 104,499 um2 |
| top L (box less the 182.79 x 114.21 um notch) | | 83,623 um2 |

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| bench runs | all pass | 12 of 12 runs, 16 of 16 bench items | `.ci/run`, route-7 |
| mutants caught, top draw | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control | route-10 sign-off; `.ci/run` on a clean clone, route-7 |
| mutants caught, partition draws | 26 of 30, 14 of 20 in control | slice 100%, 100% in control; log 100%, 90% in control | route-7 sign-off |
| line and branch coverage | 90% | top bench 98.5%, 98.7%; log run 99.3%, 99.2%; slice run 98.7%, 99.0% | `make ci` on every landing; route-7 sign-off |
| records accepted per cycle | 4.0 | 4.000 | bench `+test=workload`, which fails below the bar |
| entries written per cycle | 0.5 | 0.500 | bench `+test=workload` |
| new page to the log | at most 10 cycles | 8, 9 when it waits for the log's slot | bench, `doc/plan.rst` |
| main clock, log | 1.0 GHz at SS | setup +13.4 ps, hold +7.2 ps (FF), routed and extracted, both modes | route-15 sign-off |
| main clock, slice | 1.0 GHz at SS | setup +20.3 ps, hold +5.8 ps (FF), routed and extracted, both modes | route-15 sign-off (the same as route-14) |
| main clock, top | 1.0 GHz at SS | setup +39.8 ps (SS), hold +8.1 ps (FF), routed and extracted, both modes, with the partitions as their Liberty views; port skew 34.1 ps at SS against 50 ps; clock-pin slew 51.9 ps at TT against 60 | route-16 sign-off |
| partition clock latency | one target for all partitions | log 219.7 ps, slice 227.7 ps, mean register latency at SS routed (213.6 ps and 195.8 ps behind the clock pin, without the port driver); at the top every partition's registers 1.5 ps before to 3.6 ps after the top's at SS | route-14 views and `make timing-clock`; the top's route fix, route-14 |
| AXI and AHB on the notch's two inner edges | AXI on the upright edge, AHB on the lower edge | both, 312 AXI pins and 89 AHB, `hclk`, `hresetn` and `irq` pins (`pins_axi`, `pins_ahb`) | `flow/checks/top_floorplan.sh` in `make ci`, route-15 placement |
| channels between partitions | at most 12 um | 11.34 between slices, 11.79 slices to log | `flow/checks/top_floorplan.sh` |
| slice starting utilization | 54% | 54.0% | `make place-pfu_slice` |
| log starting utilization | 52% | 52.0% | `make place-pfu_log` |
| SLVT share | at most 25% of cells | slice 3.7%, log 2.5%, top 4.6%; 2,868 of the whole unit's 78,024 routed cells (3.7%) | `make timing-slvt`, route-16 |
| static IR drop, partition | 0.5% | slice 0.496%, log 0.380% | route-12 sign-off |
| static IR drop, top share | 1.5% per rail | worst rail 0.90% (6.32 mV, VSS) on the routed top, with the partitions' own grids and currents; the early run on the route-7 placement read VDD 0.54%, VSS 0.88% | `make ir-final-pfu_top` and sign-off, route-14; route-7 early run |
| IR drop at the sensor's pins | 1% | VDD_SENSOR 0.00%, VSS 0.90% (6.32 mV) on the routed top; the check fails a sensor drawing 100 times its current (`runs/pfu_top_ir_sensor_bad_input.txt`) | `make ir-final-pfu_top`, route-14 |
| sensor within 30 um of the notch corner | 30 um | 7.0 um | `doc/plan.rst` |
| outline | about 2:1, notch 40% by half | 456.9 x 228.7 um (1.998:1), notch 40.0% by 49.9% | `doc/plan.rst` |
| DRC and LVS | clean | every level's whole run clean (DRC and LVS) on route-16 (the partitions' route-15 layouts: slice 36 of 110 windows, log 36 of 81; top 212 of 1,058); route-14's to route-16's layouts were not drawn with `--seed`; over all draws of route-12's layouts DRC covered 87 of the slice's 110 windows (25 draws) and 80 of the log's 81 (route-11's layout, 20 draws), with no judged marker (`runs/drc_windows_route12.txt`) | route-16 sign-off; route-12 `--seed` draws |
| flat timing, scan shift, clock insertion and skew | every level | scan shift of all 12 chains passes; the clock reports pass (slice 36.1 ps, log 23.6 ps, unit 54.1 ps at SS; clock pins within 60 ps at TT); flat timing passes, setup +10.6 ps at SS and hold +5.8 ps at FF in both modes (`runs/own_checks_route16.txt`) | `make own-checks`, route-16 |

### Clock trees and hold buffers (release 1.1 targets)

The targets hold each level's register skew at SS to 40 ps (70 ps flat over
the unit), halve route-10's hold buffers, keep each level's power at or
under route-10's, and ask for flat setup of +10 ps at SS and hold of +5 ps at
FF, and +5 ps of own hold at FF in each partition. Route-10's figures are
from `runs/clock_skew_route10.txt` and `runs/hold_power_route10.txt`.

| target | route-10 | route-14 | route-15 | route-16 | run |
|---|---|---|---|---|---|
| register skew at SS, `pfu_log`, 40 ps | 74.1 ps | 17.1 ps | 23.6 ps (sign-off) | 23.6 ps | `make timing-clock` |
| register skew at SS, `pfu_slice`, 40 ps | 100.3 ps | 36.1 ps | 36.1 ps (sign-off) | 36.1 ps | `make timing-clock` |
| register skew at SS, flat, 70 ps | 144.6 ps | 49.4 ps | 82.7 ps, not met | 54.1 ps | `make timing-clock` |
| hold buffers, `pfu_log`, at most 452 | 905 | 574, not met (392 in a trial) | 534, not met | 534, not met | `make hold-power` |
| hold buffers, `pfu_slice`, at most 660 | 1,321 | 739, not met (533 in a trial) | 739, not met | 739, not met | `make hold-power` |
| hold buffers, `pfu_top`, at most 1,055 | 2,110 | 215 | 382 | 537 | `make hold-power` |
| power, `pfu_log`, at most 31.86 mW | 31.86 mW (clock network 0.76 mW) | 31.64 mW (0.53 mW) | 31.63 mW (0.52 mW) | 31.63 mW (0.52 mW) | whole sign-off run |
| power, `pfu_slice`, at most 49.90 mW | 49.90 mW (2.19 mW) | 49.54 mW (1.83 mW) | 49.54 mW (1.83 mW) | 49.54 mW (1.83 mW) | whole sign-off run |
| power, `pfu_top`, at most 235.47 mW | 235.47 mW (1.36 mW) | 233.90 mW (1.46 mW) | 233.88 mW (1.44 mW) | 233.88 mW (1.44 mW) | whole sign-off run |
| own hold at FF, 5 ps | slice +2.7 ps, log +7.0 ps | slice +5.8 ps, log +8.6 ps | slice +5.8 ps, log +7.2 ps | slice +5.8 ps, log +7.2 ps | whole sign-off runs |
| flat setup +10 ps at SS, hold +5 ps at FF | +1.7 ps, +2.7 ps | +13.5 ps, -5.2 ps, hold not met | -0.1 ps, +4.1 ps, neither met | +10.6 ps, +5.8 ps, both met | `make timing-flat` |
| partition latency at SS behind the clock pin (one target, 230 ps at the clock stage) | log 180.5 ps, slice 173.3 ps | log 213.6 ps, slice 195.8 ps | log 199.7 ps, slice 195.8 ps | as route-15 | views |
| the unit's clk insertion at SS and FF | 319.4 to 464.0 ps at SS; skew 114.6 ps at FF | 365.5 to 414.8 ps, 236.0 to 293.1 ps | 335.9 to 418.6 ps, 226.7 to 292.1 ps | 364.7 to 418.9 ps, 239.7 to 292.1 ps | `make timing-clock` |

The hold buffers by cause, the clock network's power and the hold buffers'
area and leakage of each level are in `runs/hold_power_route16.txt`
(route-15: `runs/hold_power_route15.txt`, route-14: `runs/hold_power_route14.txt`, route-10: `runs/hold_power_route10.txt`, route-12:
`runs/hold_power_route12.txt`, route-13's top:
`runs/hold_power_route13.txt`). The routed repair and the top's first
build on the route-12 partitions are in `runs/route_12.rst`, the top's pin
buffers in `runs/route_13.rst`, and the leaf buffers, the hold-buffer
recovery and each remaining miss's cause in `runs/route_14.rst`.

Figures that rest on abstract SRAM models, and so are estimates:

- timing through any SRAM: the kit's memory views are typical only, and
  the constraints give the memories twice the cells' derate (0.90 early,
  1.10 late, on delays and checks);
- power and IR drop: each memory counts with the specification's per-macro
  power (`macro_mw` in each level's limits: 4.0 mW a register file, 6.0 or
  10.0 mW a RAM) on top of its Liberty figure;
- DRC and LVS: the memories have no layout, so sign-off takes them as their
  LEF pins (black boxes), and nothing inside them is checked;
- the top's early IR run models the partitions as current loads at the
  plan's power per area; its whole run takes their power from their own
  whole runs (49.54 mW a slice, 31.64 mW the log on route-14), not from simulated
  activity at the top.

The sensor is a black box too. Its timing at the top comes from its own
Liberty views at three corners (150 to 600 ps after the sample clock, 200 ps
setup, 100 ps hold), its function from its model, its footprint and pins
from its LEF, and its current from the specification's 2.1 mW (3 mA);
`doc/sensor.rst` says what each view was written from.

## Layout pictures

The partitions from run route-15 and the top from run route-16, made by
`make picture-pfu_slice`, `make picture-pfu_log` and the commands of
`make picture-pfu_top`.

![pfu_slice: the four register files on the left and right edges, the tracker's memory at the bottom](runs/pfu_slice_layout.png)

![pfu_log: the filter's two memories on the left, the staging memory at the top right](runs/pfu_log_layout.png)

![The top's M7 to M9 straps of VDD, VSS and VDD_SENSOR at the sensor corner, with the sensor's pads](runs/pfu_top_sensor_corner.png)

![The routed top with every layer, the M8 and M9 grid over all](runs/pfu_top_route.png)

## Open items

- **Route 16's top.** Its last ECO step reads a flat survey of the layout
  before it, so its choices rest on that layout; the own checks' flat run on
  the result shows them to hold (`runs/route_16.rst`). The clock stage still
  raises a leaf repeater without placing it again, and the tree builder can
  still leave a register on an upper net; the step mends both on the routed
  database, and the clock stage was left as it stood, since a change there
  rebuilds the top from its clock tree. `make handoff` ran on route-16.
- **Clean checkout.** No clean checkout has yet passed `make signoff` end to
  end. On route-16's build, `make -j2 -k signoff RECORD=--record` gave
  SIGNOFF PASS in all three whole runs and wrote the hand-off, and its own
  checks, made again alone after a fix to the Makefile's order, all passed
  (`runs/route_16.rst`). A clean checkout of 03decb5 with an empty build folder and the lock
  beside it ran `make -j3 -k signoff RECORD=--release THREADS=4` in about 5.5
  hours. Its three `signoff run --release` gave SIGNOFF PASS with `lock` and
  `record` passing (top setup +38.2 ps, hold +4.6 ps at FF), and `make
  handoff` wrote its 38 files, but the own check `timing-flat` failed with
  setup -3.1 ps (TNS -13.3 ps) at SS in func, from `replay1_ready` into
  `u_slice1/u_tracker.out_record[*]`, where route-10's incremental build
  reads +1.7 ps. That top's `route_fix` ended after round 3 where route-10's
  ended after round 4. The cause of the difference was found since: the
  clock stage removed the old scan order's dead buffers in the order of their
  handles' memory addresses, so the hold buffers that followed took other
  database ids in each run. They are now removed in name order, and three
  clock-stage runs and two route-stage runs from one placed top gave
  byte-identical databases (`runs/top_repeat.rst`), and on route-14 two runs
  of `route_fix` from one routed top gave the same database
  (`runs/route_14.rst`); the stages after it were not run twice. Since
  route-15 the top's detailed route and routed repair run at 8 threads, and
  no route-15 or route-16 stage was run twice; the route-16 step ran once in
  the build and once, stopped during its detailed route, in a scratch
  folder. Release 1.0's run had failed flat hold. Every route-10 figure in
  this README comes from the incremental build. The release run has not been
  made on route-16's scripts.
- **Flat timing.** Route-14's flat hold missed by 5.2 ps at FF because the
  slices' fast views gave each output its latest path, 4 to 10 ps after its
  earliest; route-15's views give the earliest (`runs/route_15.rst`). On
  route-16 flat timing passes with setup +10.6 ps at SS and hold +5.8 ps at
  FF in both modes; the worst hold lies inside the slices, where the top has
  no point, and paths across a boundary keep +6.0 ps or more
  (`runs/own_checks_route16.txt`). The top reaches flat hold on the fault
  links with 131 delay buffers ahead of the slices' pins, which the flat
  survey of its last ECO placed (`runs/route_16.rst`). In shift, OpenSTA
  passes no clock edge through a clock gate whose SE is held at 1, so the
  flat check lists the registers behind such gates apart without timing
  them (1,262 endpoints), and neither the top's routed repair nor its last
  ECO sees them; only the whole sign-off run times them, at the top with the
  views.
- **Hold buffers.** The top meets its target (215 against 1,055). Five
  attempts (tree-1, tree-2, route-11, route-12 and route-14's leaf buffers,
  in `runs/route_11.rst`, `runs/route_12.rst` and `runs/route_14.rst`)
  brought the log from 905 to 574 (target 452) and the slice from 1,321 to
  739 (target 660); route-15's log, with the writer's change, has 534. What remains is mostly functional data on the
  partitions' input ports, where the hold uncertainty, the repair's margin
  and 5% of the capture clock's latency as derate meet a budget of 10 ps.
  A trial of the top's hold-buffer recovery in the partitions' routed repair,
  in a checkout of its own, left the log 392 and the slice 533, with
  SIGNOFF PASS on every item but the ones that hold a build to the
  committed views and records; its scripts were not committed and did not
  survive that build folder.
- **Power.** Every level met its target on route-14: slice 49.54 mW
  (clock network 1.83 mW against route-10's 2.19), log 31.64 mW (0.53 mW)
  and top 233.90 mW (1.46 mW), from the smaller leaf buffers. On route-15
  the slice draws 49.54 mW and the log 31.63 mW. The route-15 top draws 233.88 mW, under its 235.47.
- **Release run.** Route-10 changed the top's `route_fix` stage, its stream
  and the partitions' views script, so the release run of release 1.0
  (`runs/release_1_0.rst`) stands for route-9's top, not route-10's. It has
  not been repeated on the committed scripts.
- **Flat timing margins.** The compute-unit links have little room: on
  route-10 flat setup read +1.7 ps at SS from `replay0_ready` into slice
  0's tracker, on route-12 -12.4 ps and on route-13 -22.6 ps on the same
  paths, where the top's hold repair had put two buffers on each input.
  Route-14's recovery took those out and read +13.5 ps, route-15 -0.1 ps
  with one top hold buffer there, and route-16, whose last ECO took that
  buffer off the slice's branch, +10.6 ps.
- **Clock spread.** On route-10 the slice's registers arrived from 146 to
  246 ps at SS, the log's from 128 to 203 ps and the unit's from 319.4 to
  464.0 ps (`runs/clock_spread.rst`). On route-12 the slice reads 34.4 ps
  and the log 12.7 ps, both under 40, and on route-13 the unit 46.4 ps
  (386.3 to 432.7 ps), under 70. Route-14 reads 36.1, 17.1 and 49.4 ps
  (365.5 to 414.8 ps), route-15 36.1, 23.6 and 82.7 ps (one register 50 ps
  early), and route-16 36.1, 23.6 and 54.1 ps (364.7 to 418.9 ps).
- **DRC windows.** The sign-off deck checks a sample of windows per run, a
  draw that `--seed` changes. Route-12's slice was drawn with seeds 1 to
  25, which covered 87 of its 110 windows with no judged marker; the 23
  never drawn hold filler and taps, at most 46 logic cells (window 96), or
  lie under the memories, which have no layout. The log's layout is
  route-11's, drawn with seeds 1 to 20 (80 of 81 windows; window 6, filler
  alone, never drawn; `runs/drc_windows_route11.txt`). The route-12 top was
  drawn with seeds 1 and 2 beside its whole run, 303 of its 1,058 windows,
  with no judged marker; the four further draws that the release asks for
  are not complete (`runs/drc_windows_route12.txt`). Route-13's and
  route-14's layouts were checked only by their whole runs (route-14: slice
  36, log 36 and top 212 windows, clean); they are not the release's, so
  they were not drawn with `--seed`. On route-10 the top's
  whole run and four draws placed 506 windows, 198 of the 552 never drawn
  wholly in the notch (`runs/drc_windows.txt`).
- Mutant survivors: in the top's draw `log_filter`'s kept-way flag, which
  holds the design's value in every cycle where it is read, and the log's
  upper timestamp half, which shows only after 2^32 cycles; in the log's own
  draw (route-7, 18 of 20 in control) a middle timestamp bit that shows after
  2^21 cycles and the upper half cleared out of reset instead of in it
  (`doc/verification.rst`).
- `make handoff` ran on route-10 (38 files and a MANIFEST). The top's stream
  is now written with the kit's cells alone and the partitions' streams
  merged in, and the hand-off's merge copies no kit cell under a new name;
  route-9's stream, which read each shared kit cell three times, had 67 such
  copies. Both give the same geometry on every layer.
- The shared scripts sit in `flow/lib/`, each level's routed-database timing
  ECO in its own `eco.tcl`, and the tree script's `insert_delay_buffer`
  serves the top's clock script too. `route_fix`'s reset delay buffers use a
  procedure of their own, since they go on signal nets of a routed database
  with extracted parasitics loaded.
  The partitions' routed repair (`flow/lib/route_fix.tcl`) repeats the
  legalize, rip-up and detailed-route steps of the top's
  (`flow/pfu_top/route_fix.tcl`), as does the top's last ECO step
  (`flow/pfu_top/flat_eco.tcl`, which also repeats the retry loop of
  `flow/lib/route_eco.tcl` and the buffer insertion of the tree script), and the top's hold-buffer removal repeats
  the load move of the tree script and of its own clock-step removal; changing the shared scripts rebuilds the
  partitions, so they were left as they stood while route-14 to route-16 were built.
- The partitions rebuild byte-identical databases from a clean checkout
  (route-7 against the release run); their streams differ only in the
  structures' time stamps (KLayout's layout comparison finds them equal).
  The top does not: its clock stage gives the same DEF from the same inputs,
  but a different database, and its detailed route then differs slightly
  (the release run's first extraction read setup +9.9 ps and hold -3.5 ps
  where route-9's read +9.4 and -3.1). The release run's top passed with setup +5.9 ps and hold
  +6.2 ps at SS (route-9: +3.8 and +5.0).
- The unit's measured size is about 67,000 cells against the requirement's
  estimate of about 109,000. The design was neither padded nor cut, and the
  specification gives the measured sizes.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout (pictures and the hand-off GDS), `tclsh` and `jq`, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. `make model` needs Rumur (Debian package
`rumur`) and a C compiler.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command of every landing; it runs `make ci` |
| `make ci` | bench, coverage and mutants through `signoff`, the reset-skew bench run, both partitions placed and checked against their floorplans, and the early sign-off of every level |
| `make signoff` | every level from a clean checkout to GDS, the three whole `signoff run`s (partitions first), the own checks and the hand-off views in `build/handoff/`; `RECORD=--record` renews `runs/signoff.csv`, and `RECORD=--release` runs them with the release bars against it, as the release run did (`make -j3 -k signoff RECORD=--release`) |
| `make handoff` | the hand-off package in `build/handoff/`: every level's GDS (the top's with the partitions merged in), netlist, LEF, Liberty and SPEF at SS, TT and FF, SDC by mode in plain SDC (each port budget against a named register's clock pin on the routed layout), the sensor's views and a MANIFEST of sizes, SHA-256 and source databases |
| `make handoff-commit` | copies the partitions' LEF and Liberty and the top's SDC from the last hand-off into `handoff/`, where each level's sign-off run compares them with the ones just built |
| `make own-checks` | the checks that `signoff` does not make: partition floorplans, the top's floorplan and keep-out on the routed database, IR at the sensor's pins, four-state simulation, the reset-skew bench run, scan shift simulation of every chain, SLVT share, clock insertion and skew, flat timing at SS and FF in both modes |
| `make place-pfu_slice`, `make final-pfu_log`, `make final-pfu_top` | a level through placement, or to GDS, under `build/` |
| `make timing-budget-slacks RUN=NAME`, `make budgets` | the flat boundary slacks of every port group at SS and FF into `build/checks/budget_slacks.csv`, and `doc/budgets.rst` from the constraints and `runs/budget_slacks.csv` |
| `make picture-pfu_top` (and each partition) | the layout pictures in `runs/`: the full layout, the cells and macros with names, and the top's grid at the sensor corner |
| `make fourstate` | four-state Icarus check of the control outputs after reset |
| `make reset-skew` | the bench's `+test=reset_bridge` built with `+define+PFU_RESET_SKEW`, which splits the AHB slave's reset at any hclk edge that it reaches straight from the pin |
| `make model`, `make model-variants` | the Murphi protocol models, and the earlier rules that must fail |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/` | the self-checking bench, the reference model and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the make rules, the Tcl flow library (`flow/lib/`), a folder per level with its setup, floorplan, power grid, placement, clock, routing and ECO scripts, and the project's own checks (`flow/checks/`) |
| `views/` | the sensor's LEF, Liberty and model, and models of the kit memories |
| `handoff/` | the partitions' LEF and Liberty views and the top's SDC, as `make handoff` writes them (`make handoff-sdc` for the SDC alone) |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | plan, interface, integration notes, review table and protocol models |
| `runs/` | the runs table, run records and layout pictures |
