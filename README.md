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

**State: run route-16, work towards release 1.1, not released.** `pfu_slice`
and `pfu_log` stand on their route-15 layouts and `pfu_top` on its route-16
layout (`runs/route_16.rst`). Each level gives SIGNOFF PASS in a whole
`signoff run` of both modes, the top's with `--record` and with the
partitions as their Liberty views. Every own check passes, flat timing
across both levels included (`runs/own_checks_route16.txt`), and no item is
pending. The figures are in *Targets and measured results* below. The
release run has not been made on the committed scripts (see *Open items*).
Each figure names the run that gave it; the runs are listed in
`runs/index.rst`.

## RTL freeze

An RTL change needs a reason from a report, a review or a failing test,
named in its commit. The planned starting utilizations give these outlines
(`doc/plan.rst`, section RTL freeze):

| outline | size | area |
|---|---|---|
| `pfu_slice` | 103.14 x 98.28 um | 10,137 um2 |
| `pfu_log` | 85.32 x 86.40 um | 7,372 um2 |
| top bounding box | 456.948 x 228.690 um | 104,499 um2 |
| top L (box less the 182.79 x 114.21 um notch) | | 83,623 um2 |

## Targets and measured results

"Route-16 sign-off" is the whole `signoff run` of each level in the route-16
build: the top on its route-16 layout, the partitions on their route-15
layouts (`runs/pfu_top_signoff.txt`, `runs/pfu_slice_signoff.txt`,
`runs/pfu_log_signoff.txt`).

| target | specification | measured | run |
|---|---|---|---|
| bench runs | all pass | 12 of 12 runs; 16 of 16 bench items at the top, 15 of 15 in each partition's run | route-16 sign-off; `.ci/run` on every landing |
| mutants caught, top draw | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control | route-16 sign-off; `.ci/run` |
| mutants caught, partition draws | 26 of 30, 14 of 20 in control | slice 30 of 30, 20 of 20 in control; log 30 of 30, 18 of 20 in control | route-16 sign-off |
| line and branch coverage | 90% | top bench 98.6%, 98.7%; log run 99.3%, 99.2%; slice run 98.7%, 99.0% | route-16 sign-off; `.ci/run` |
| records accepted per cycle | 4.0 | 4.000 | bench `+test=workload`, which fails below the bar |
| entries written per cycle | 0.5 | 0.500 | bench `+test=workload` |
| new page to the log | at most 10 cycles | 8, 9 when it waits for the log's slot | bench, `doc/plan.rst` |
| main clock, log | 1.0 GHz at SS | setup +13.4 ps (SS), hold +7.2 ps (FF), routed and extracted, both modes | route-16 sign-off |
| main clock, slice | 1.0 GHz at SS | setup +20.3 ps (SS), hold +5.8 ps (FF), routed and extracted, both modes | route-16 sign-off |
| main clock, top | 1.0 GHz at SS | setup +39.8 ps (SS), hold +8.1 ps (FF), routed and extracted, both modes, with the partitions as their Liberty views; port skew 34.1 ps at SS against 50 ps; clock-pin slew 51.9 ps at TT against 60 | route-16 sign-off |
| partition clock latency | one target for all partitions | log 205.8 ps, slice 227.7 ps, mean register latency at SS routed (199.7 ps and 195.8 ps behind the clock pin, without the port driver) | `make timing-clock` and the views, route-16 |
| AXI and AHB on the notch's two inner edges | AXI on the upright edge, AHB on the lower edge | both, 312 AXI pins and 89 AHB, `hclk`, `hresetn` and `irq` pins (`pins_axi`, `pins_ahb`) | `flow/checks/top_floorplan.sh` in `make ci` and, on the routed top, in `make own-checks`, route-16 |
| channels between partitions | at most 12 um | 11.34 between slices, 11.79 slices to log | `flow/checks/top_floorplan.sh`, route-16 |
| slice starting utilization | 54% | 54.0% | `make place-pfu_slice` |
| log starting utilization | 52% | 52.0% | `make place-pfu_log` |
| SLVT share | at most 25% of cells | slice 3.7%, log 2.5%, top 4.6%; 2,868 of the whole unit's 78,024 routed cells (3.7%) | `make timing-slvt`, route-16 |
| static IR drop, partition | 0.5% | slice 0.496% (VSS), log 0.380% (VDD) | route-16 sign-off |
| static IR drop, top share | 1.5% per rail | VSS 0.89% (6.20 mV), VDD 0.71%, VDD_SENSOR 0.05% on the routed top | route-16 sign-off |
| IR drop at the sensor's pins | 1% | VDD_SENSOR 0.00%, VSS 0.90% (6.33 mV) on the routed top; the check fails a sensor drawing 100 times its current (`runs/pfu_top_ir_sensor_bad_input.txt`) | `make ir-final-pfu_top`, route-16 |
| sensor within 30 um of the notch corner | 30 um | 7.0 um | `make ir-final-pfu_top`, route-16; `doc/plan.rst` |
| outline | about 2:1, notch 40% by half | 456.9 x 228.7 um (1.998:1), notch 40.0% by 49.9% | `doc/plan.rst` |
| DRC and LVS | clean | every level's whole run clean (DRC and LVS); the deck ran on 36 of the slice's 110 windows, 36 of the log's 81 and 212 of the top's 1,058, and these layouts were not drawn with `--seed` (see *Open items*) | route-16 sign-off |
| flat timing, scan shift, clock insertion and skew | every level | scan shift passes on every chain, the unit's 12 and each partition's two alone; the clock reports and flat timing pass, with the figures in the next table | `make own-checks`, route-16 (`runs/own_checks_route16.txt`) |

### Clock trees and hold buffers (release 1.1 targets)

The targets hold each level's register skew at SS to 40 ps (70 ps flat over
the unit), halve route-10's hold buffers, keep each level's power at or
under route-10's, and ask for flat setup of +10 ps at SS and hold of +5 ps at
FF, and +5 ps of own hold at FF in each partition. Route-10's figures, from
which the hold-buffer and power targets were set, are in
`runs/clock_skew_route10.txt` and `runs/hold_power_route10.txt`.

| target | measured | run |
|---|---|---|
| register skew at SS, `pfu_log`, 40 ps | 23.6 ps | `make timing-clock`, route-16 |
| register skew at SS, `pfu_slice`, 40 ps | 36.1 ps | `make timing-clock`, route-16 |
| register skew at SS, flat, 70 ps | 54.1 ps (the unit's clk insertion 364.7 to 418.9 ps at SS, 239.7 to 292.1 ps at FF) | `make timing-clock`, route-16 |
| hold buffers, `pfu_log`, at most 452 | 534, not met | `make hold-power`, route-16 |
| hold buffers, `pfu_slice`, at most 660 | 739, not met | `make hold-power`, route-16 |
| hold buffers, `pfu_top`, at most 1,055 | 537 | `make hold-power`, route-16 |
| power, `pfu_log`, at most 31.86 mW | 31.63 mW (clock network 0.52 mW) | route-16 sign-off |
| power, `pfu_slice`, at most 49.90 mW | 49.54 mW (clock network 1.83 mW) | route-16 sign-off |
| power, `pfu_top`, at most 235.47 mW | 233.88 mW (clock network 1.44 mW) | route-16 sign-off |
| own hold at FF, 5 ps | slice +5.8 ps, log +7.2 ps | route-16 sign-off |
| flat setup +10 ps at SS, hold +5 ps at FF | setup +10.6 ps, hold +5.8 ps in both modes | `make timing-flat`, route-16 |

The hold buffers by cause, the clock network's power and the hold buffers'
area and leakage of each level are in `runs/hold_power_route16.txt`; each
earlier run's are in a file of its own in `runs/`.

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
  whole runs (49.54 mW a slice, 31.63 mW the log, route-16 sign-off), not
  from simulated activity at the top.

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

- **Release run.** The release run (`make -j3 -k signoff
  RECORD=--release`, from a clean checkout with an empty build folder and
  the lock beside it, about 5.5 hours at four threads) has not been made on
  the committed scripts, so no layout after release 1.0's
  (`runs/release_1_0.rst`) is a release. On the route-16 build, `make -j2 -k
  signoff RECORD=--record` gave SIGNOFF PASS in all three whole runs and
  wrote the hand-off's 38 files; its own checks failed on a race in the
  Makefile's order, now mended, and `make own-checks` made again alone
  passed every check (`runs/route_16.rst`). The last clean checkout that ran
  the release's commands, on route-10's scripts, failed the own flat timing
  check (`runs/route_10.rst`).
- **Repeatability.** The partitions rebuilt byte-identical databases from a
  clean checkout, and their streams differed only in the structures' time
  stamps (`runs/release_1_0.rst`). On route-10's scripts with the fix of
  `runs/top_repeat.rst`, three clock-stage runs and two route-stage runs of
  the top from one placed top gave byte-identical databases, and on
  route-14's two runs of the top's `route_fix` from one routed top gave the
  same database (`runs/route_14.rst`). The top's detailed route and routed
  repair now run at 8 threads; no stage of route-15 or route-16, the
  `route_eco` stage's last step (`flow/pfu_top/flat_eco.tcl`) included, has
  been run twice.
- **The top's last ECO step.** It reads a flat survey of the layout before
  it, so its choices rest on that layout; the own checks' flat run on the
  result shows them to hold (`runs/route_16.rst`). The clock stage can
  raise a leaf repeater a tree level without placing it again, and the tree
  builder can leave a register on an upper tree net; the step mends both on
  the routed database. The clock stage is left as it stands, since a change
  there rebuilds the top from its clock tree.
- **Flat timing.** The worst flat hold lies inside the slices, where the top
  has no point, and paths across a boundary keep +6.0 ps or more at FF
  (`runs/own_checks_route16.txt`). The top reaches flat hold on the fault
  links with 131 delay buffers ahead of the slices' pins, placed by the
  flat survey of its last ECO step (`runs/route_16.rst`). In shift, OpenSTA
  passes no clock edge through a clock gate whose SE is held at 1, so the
  flat check lists the registers behind such gates apart without timing
  them (1,262 endpoints), and neither the top's routed repair nor its last
  ECO step sees them; only the whole sign-off run times them, at the top
  with the views.
- **Hold buffers.** The top meets its target (537 against 1,055); the
  partitions do not: the log has 534 (target 452) and the slice 739 (target
  660); route-10 had 905 and 1,321. Five attempts (`runs/route_11.rst`,
  `runs/route_12.rst` and `runs/route_14.rst`) have not reached the
  partitions' targets. What remains is mostly functional data on the
  partitions' input ports, where the hold uncertainty, the repair's margin
  and 5% of the capture clock's latency as derate meet a budget of 10 ps. A trial of the top's hold-buffer recovery
  in the partitions' routed repair, in a checkout of its own, left the log
  at 392 and the slice at 533, with SIGNOFF PASS on every item but the ones
  that hold a build to the committed views and records (`runs/route_14.rst`);
  its scripts were not committed and did not survive that build folder.
- **DRC windows.** The sign-off deck checks a sample of windows per run, a
  draw that `--seed` changes. The current layouts were checked by their
  whole runs alone (slice 36 of 110 windows, log 36 of 81, top 212 of
  1,058, with no judged marker) and have not been drawn with `--seed`.
  Draws of earlier layouts are in `runs/drc_windows_route12.txt`,
  `runs/drc_windows_route11.txt` and `runs/drc_windows.txt`.
- **Mutant survivors.** In the top's draw, `log_filter`'s kept-way flag,
  which holds the design's value in every cycle where it is read, and the
  log's upper timestamp half, which shows only after 2^32 cycles; in the
  log's own draw (18 of 20 in control), a middle timestamp bit that shows
  after 2^21 cycles and the upper half cleared out of reset instead of in it
  (route-16 sign-off; `doc/verification.rst`).
- **Hand-off.** `make handoff` ran on route-16 (38 files and a MANIFEST).
  The top's stream is written with the kit's cells alone and the
  partitions' streams merged in, and the hand-off's merge copies no kit cell
  under a new name.
- **Repeated script lines.** The shared scripts sit in `flow/lib/`, each
  level's routed-database timing ECO in its own `eco.tcl`, and the tree
  script's `insert_delay_buffer` serves the top's clock script too.
  `route_fix`'s reset delay buffers use a procedure of their own, since they
  go on signal nets of a routed database with extracted parasitics loaded.
  The partitions' routed repair (`flow/lib/route_fix.tcl`) repeats the
  legalize, rip-up and detailed-route steps of the top's
  (`flow/pfu_top/route_fix.tcl`), as does the top's last ECO step
  (`flow/pfu_top/flat_eco.tcl`, which also repeats the retry loop of
  `flow/lib/route_eco.tcl` and the buffer insertion of the tree script), and
  the top's hold-buffer removal repeats the load move of the tree script and
  of its own clock-step removal. Sharing them would change the partitions'
  scripts and rebuild the partitions, so they are left as they stand.
- **Size.** The unit's measured size is about 67,000 cells against the
  requirement's estimate of about 109,000. The design was neither padded
  nor cut, and the specification gives the measured sizes.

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
