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

![Routed top level (run route-8): four slices along the bottom, the log in the upper arm, the sensor at the notch corner](runs/pfu_top_layout.png)

The design is **not signed off**. Both partitions are routed, streamed and
signed off: `pfu_slice` and `pfu_log` each give SIGNOFF PASS in a whole
`signoff run` in both modes, the check of their committed hand-off views
included (run route-7, recorded in `runs/signoff.csv`). The top is routed
on them (run route-8, `runs/route_8.rst`). Its whole run in both modes gives
SIGNOFF OPEN: 29 checks pass, IR, LVS, slew and clock-pin slew among them,
and `clocks` is open on one item, the port skew of a falling-edge flop that
launches the sensor's controls (67.7 ps at FF against 50 ps,
`runs/pfu_top_signoff.txt`). The project's flat timing fails by 15.0 ps at
SS on the `replay1_ready` inputs into slice 1. Both misses come from the
top's clock stage, which has to run again (see *Open items*). The RTL is
frozen (see *RTL freeze* below). Each figure names the run that gave it;
the runs are listed in `runs/index.rst`.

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
| mutants caught, top draw | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control | route-8 sign-off; `.ci/run` on a clean clone, route-7 |
| mutants caught, partition draws | 26 of 30, 14 of 20 in control | slice 100%, 100% in control; log 100%, 90% in control | route-7 sign-off |
| line and branch coverage | 90% | top bench 98.5%, 98.7%; log run 99.3%, 99.2%; slice run 98.7%, 99.0% | `make ci` on every landing; route-7 sign-off |
| records accepted per cycle | 4.0 | 4.000 | bench `+test=workload`, which fails below the bar |
| entries written per cycle | 0.5 | 0.500 | bench `+test=workload` |
| new page to the log | at most 10 cycles | 8, 9 when it waits for the log's slot | bench, `doc/plan.rst` |
| main clock, log | 1.0 GHz at SS | setup +7.8 ps, hold +7.0 ps (FF), routed and extracted, both modes | route-7 sign-off |
| main clock, slice | 1.0 GHz at SS | setup +28.0 ps, hold +2.7 ps (FF), routed and extracted, both modes | route-7 sign-off (route-5's layout rebuilt) |
| main clock, top | 1.0 GHz at SS | setup +17.4 ps, hold +9.9 ps (FF), routed and extracted, both modes, with the partitions as their Liberty views | route-8 sign-off |
| partition clock latency | one target for all partitions | log 185.3 ps, slice 195.1 ps, at SS routed; port skew log 24.2 ps, slice 39.9 ps against 50 ps | route-7 sign-off |
| channels between partitions | at most 12 um | 11.34 between slices, 11.79 slices to log | `flow/checks/top_floorplan.sh` |
| slice starting utilization | 54% | 54.0% | `make place-pfu_slice` |
| log starting utilization | 52% | 52.0% | `make place-pfu_log` |
| SLVT share | at most 25% of cells | slice 4.4%, log 3.0%, top 3.6%; 3,491 of the whole unit's 82,754 routed cells (4.2%) | `make timing-slvt`, route-8 |
| static IR drop, partition | 0.5% | slice 0.496%, log 0.380% | route-7 sign-off |
| static IR drop, top share | 1.5% per rail | 1.02% (7.17 mV) worst over the rails in the routed top's whole run, with the partitions' own grids and currents; the early run on the route-7 placement read VDD 0.54%, VSS 0.88% | route-8 sign-off; route-7 early run |
| IR drop at the sensor's pins | 1% | VDD_SENSOR 0.00%, VSS 0.90% (6.30 mV) on the routed top; the check fails a sensor drawing 100 times its current (`runs/pfu_top_ir_sensor_bad_input.txt`) | `make ir-final-pfu_top`, route-8 |
| sensor within 30 um of the notch corner | 30 um | 7.0 um | `doc/plan.rst` |
| outline | about 2:1, notch 40% by half | 456.9 x 228.7 um (1.998:1), notch 40.0% by 49.9% | `doc/plan.rst` |
| DRC and LVS | clean | slice and log clean (route-7 whole runs; DRC on 82 of 110 and 80 of 81 windows over all draws, `runs/drc_windows.csv`); top LVS clean, top DRC clean on the 212 of 1,058 windows that its run samples, and 179,311 markers of rules that stock blocks break too | route-7 and route-8 sign-off |
| flat timing, scan shift, clock insertion and skew | every level | scan shift of all 12 chains passes; clock reports pass (top clk skew 158.6 ps, slice 100.3 ps, log 74.1 ps at SS; clock pins held to 60 ps at TT); flat timing **fails** at SS in the functional mode, setup -15.0 ps (TNS -275.2 ps) on `replay1_ready` into slice 1, and passes the other three sessions (hold +2.7 ps at FF); port skew 67.7 ps at FF against 50 ps at one falling-edge flop (pending) | `make own-checks`, route-8; route-8 sign-off |

The kit's memory views are typical only, so every timing and power figure that
involves an SRAM is an estimate. The top's early IR run models the partitions as
current loads at the plan's power per area; its whole run takes their power
from their Liberty views and its configuration, not from their own simulated
activity, so both are estimates.

## Layout pictures

All from run route-8's top and the route-7 partitions, made by
`make picture-pfu_top`, `make picture-pfu_slice` and `make picture-pfu_log`.

![pfu_slice: the four register files on the left and right edges, the tracker's memory at the bottom](runs/pfu_slice_layout.png)

![pfu_log: the filter's two memories on the left, the staging memory at the top right](runs/pfu_log_layout.png)

![The top's M7 to M9 straps of VDD, VSS and VDD_SENSOR at the sensor corner, with the sensor's pads](runs/pfu_top_sensor_corner.png)

![The routed top with every layer, the M8 and M9 grid over all](runs/pfu_top_route.png)

## Open items

The top's route-8 sign-off and own checks leave two misses, both from its
clock stage (`runs/route_8.rst`, `runs/clock_spread.rst`, *The top*):

- **Port skew.** `u_sensor_interface.alarm_level_launch[0]_reg`, a
  falling-edge flop that launches the sensor's controls, stands at a scan
  chain's port end, so sign-off counts it as a port register, and its falling
  edge comes 65.5 ps after the port registers' mean at SS (67.7 ps at FF)
  against 50 ps. It is on the pending list. Chains that begin and end on
  rising-edge flops would take it off the ports.
- **Flat timing.** -15.0 ps at SS on `replay1_ready` into slice 1's tracker,
  where the top's own timing gives +16.9 ps. The flat port budgets count
  from the mean over every register, the partitions' included, and the
  top's registers stand 23.6 ps before the partitions' registers: the clock
  stage balances them before `repair_clock_nets` adds repeaters that take
  17.5 ps off them, and routing takes 12.5 ps more. Balancing after the
  repeaters is the change that this points to. The other 16 ps of the
  difference, between the slice's Liberty view at that pin and its own
  netlist, have not been traced.

Route-8 closed the route-6 pending rows for IR, LVS, slew and clock-pin slew,
and two misses that its first whole run found: reset removal in shift (-18.2
ps at FF, now delay buffers from `route_fix`) and VSS at the sensor (1.61%,
the sensor's power counted twice, now once).

Other open items:

- **Clock spread.** The slice's clk reaches its sinks from 146 to 246 ps at
  SS, the log's from 128 to 203 ps, the top's from 275.9 to 434.5 ps
  (route-8). In the partitions the spread comes from the depth of the gated
  trees and only the memories' lead is needed; the trees were not rebuilt
  tighter. In the top no path across the boundary needs the spread once its
  hold buffers are counted (`runs/clock_spread.rst`).
- **Own checks** ran on route-8 (`runs/own_checks.txt`): eight of nine pass,
  flat timing fails as above.
- **DRC windows.** The sign-off deck checks 36 windows of 10 um per run, a
  draw that `--seed` changes. On the route-7 partitions, 25 draws of the log
  covered 80 of its 81 windows and 12 draws of the slice 82 of its 110, with
  no judged marker in any (`runs/drc_windows.csv`, written by
  `flow/checks/drc_windows.py` from the runs' folders). Never drawn: the
  log's window 6, and the slice's windows 0, 1, 10 to 13, 16, 21 to 24, 27,
  32, 33, 43, 54, 55, 65, 66, 76, 77, 87, 88, 97, 98 and 106 to 108 (numbered
  by row from the lower left), which hold filler, taps and at most 20 logic
  cells each. The top's deck drew 212 of its 1,058 windows in the whole run
  and in three more draws (route-8), all without a judged marker; the
  windows script could not map the top's draws onto its grid, so their
  coverage together is not known (`runs/route_8.rst`).
- Mutant survivors: in the top's draw `log_filter`'s kept-way flag, which
  holds the design's value in every cycle where it is read, and the log's
  upper timestamp half, which shows only after 2^32 cycles; in the log's own
  draw (route-7, 18 of 20 in control) a middle timestamp bit that shows after
  2^21 cycles and the upper half cleared out of reset instead of in it
  (`doc/verification.rst`).
- `make handoff` ran on route-8 (38 files in `build/handoff/`, from a tree
  with uncommitted changes at the time). Its merge met one kit cell,
  `BUFx12f_ASAP7_75t_L`, whose layout in the top's stream differs from the
  one merged before it, and copied it under a name of its own
  (`pfu_top_BUFx12f_ASAP7_75t_L`); the cause has not been traced.
- The shared scripts now sit in `flow/lib/`, each level's routed-database
  timing ECO in its own `eco.tcl`, and the tree script's `insert_delay_buffer`
  serves the top's clock script too. Both partitions rebuilt from the moved
  scripts byte-identical to route-7 in every stage; the top has not been
  rebuilt on them, and route-8's figures come from the scripts before the
  move (commit a40a4fd). `route_fix`'s reset delay buffers use a procedure
  of their own, since they go on signal nets of a routed database.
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
| `make ci` | bench, coverage and mutants through `signoff`, both partitions placed and checked against their floorplans, and the early sign-off of every level |
| `make signoff` | every level from a clean checkout to GDS, the three whole `signoff run`s (partitions first), the own checks and the hand-off views in `build/handoff/`; `RECORD=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off package in `build/handoff/`: every level's GDS (the top's with the partitions merged in), netlist, LEF, Liberty and SPEF at SS, TT and FF, SDC by mode, the sensor's views and a MANIFEST of sizes, SHA-256 and source databases |
| `make handoff-commit` | copies the partitions' LEF and Liberty and the top's SDC from the last hand-off into `handoff/`, where each level's sign-off run compares them with the ones just built |
| `make own-checks` | the checks that `signoff` does not make: partition floorplans, the top's floorplan and keep-out on the routed database, IR at the sensor's pins, four-state simulation, scan shift simulation of every chain, SLVT share, clock insertion and skew, flat timing at SS and FF in both modes |
| `make place-pfu_slice`, `make final-pfu_log`, `make final-pfu_top` | a level through placement, or to GDS, under `build/` |
| `make timing-budget-slacks RUN=NAME`, `make budgets` | the flat boundary slacks of every port group at SS and FF into `build/checks/budget_slacks.csv`, and `doc/budgets.rst` from the constraints and `runs/budget_slacks.csv` |
| `make picture-pfu_top` (and each partition) | the layout pictures in `runs/`: the full layout, the cells and macros with names, and the top's grid at the sensor corner |
| `make fourstate` | four-state Icarus check of the control outputs after reset |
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
