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

![Placed top level: four slices along the bottom, the log and the sensor in the upper arm, the notch at the top right](runs/pfu_top_place.png)

The design is **not signed off**. `pfu_slice` is routed and streamed, and its
whole `signoff run` gives SIGNOFF OPEN: 14 router markers and the two shorts
among them are on the pending list (run route-3). `pfu_log` signed off in
route-2 and route-3 (SIGNOFF PASS); its register-side pins have since moved to
its right edge for the top's routing, and its whole run now gives SIGNOFF OPEN
with one setup miss of 0.8 ps on the pending list (run route-4). The top has
no detailed route yet: its first global route now ends without overflow, but
after repair the incremental one does not (run route-4). The RTL is frozen
(see *RTL freeze* below). Each figure names the run that gave it; the runs are
listed in `runs/index.rst`.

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
| bench runs | all pass | 12 of 12 | `make ci` |
| mutants caught, top draw | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `make ci` |
| mutants caught, partition draws | 26 of 30, 14 of 20 in control | log 30 of 30, 18 of 20 (route-2 sign-off); slice passes its bars in its whole run | `signoff run`, route-2 and route-3 |
| line and branch coverage | 90% | top bench 98.5%, 98.7%; log run 99.3%, 99.2%; slice run 98.7%, 99.0% | `make ci` on every landing; route-2 and route-3 sign-off |
| records accepted per cycle | 4.0 | 4.000 | bench `+test=workload`, which fails below the bar |
| entries written per cycle | 0.5 | 0.500 | bench `+test=workload` |
| new page to the log | at most 10 cycles | 8, 9 when it waits for the log's slot | bench, `doc/plan.rst` |
| main clock, log | 1.0 GHz at SS | setup -0.8 ps, hold +5.5 ps (FF); route-2 had +43.2 ps and +4.7 ps | route-4 sign-off |
| main clock, slice | 1.0 GHz at SS | setup +6.2 ps, hold +2.9 ps (FF), routed and extracted | route-3 sign-off |
| main clock, top | 1.0 GHz at SS | -182.7 ps on global-route parasitics (`scan_out[10]`, functional mode) | route-4 |
| partition clock latency | one target for all partitions | log 185.7 ps at SS routed (route-4), slice 194.8 ps at SS routed (route-3) | route-3, route-4 |
| channels between partitions | at most 12 um | 11.34 between slices, 11.79 slices to log | `flow/checks/top_floorplan.sh` |
| slice starting utilization | 54% | 54.0% | `make place-pfu_slice` |
| log starting utilization | 52% | 52.0% | `make place-pfu_log` |
| SLVT share | at most 25% of cells | log 2.9% routed, slice 4.4% after the clock tree | `make timing-slvt`, clock summaries |
| static IR drop, partition | 0.5% | log 0.380% | route-2 sign-off |
| static IR drop, top share | 1.5% per rail | VDD 0.40%, VSS 0.83% (partitions as current loads) | `runs/early_ir_top.rst` |
| IR drop at the sensor's pins | 1% | VDD_SENSOR 0.00%, VSS 0.83%; the check fails a sensor drawing 100 times its current (`runs/pfu_top_ir_sensor_bad_input.txt`) | `runs/early_ir_top.rst` |
| sensor within 30 um of the notch corner | 30 um | 7.0 um | `doc/plan.rst` |
| outline | about 2:1, notch 40% by half | 456.9 x 228.7 um (1.998:1), notch 40.0% by 49.9% | `doc/plan.rst` |
| DRC and LVS | clean | log clean (route-2); slice DRC clean, LVS open on two routing shorts (route-3); top not routed | sign-off |
| flat timing, scan shift, clock insertion and skew | every level | scan shift of the log's route-2 netlist (both chains flush); not yet run on route-4, the slice or the top, which needs its routed netlist | `make own-checks` |

The kit's memory views are typical only, so every timing and power figure that
involves an SRAM is an estimate. The top's IR figures model the partitions as
current loads at the plan's power per area, not at their own simulated power.

## Open items

- **Slice routing.** The detailed route stops after seven passes (1 h 28 min on
  eight threads) with 14 markers: M3 spacing and end-of-line rules between
  signals and the grid's via landings, and two shorts. Both failures are on the
  pending list, so the slice's verdict is OPEN. The routing ECO stage (rip up the
  marked nets and route them again) re-routed the whole die in its first pass
  and reached 547 markers; it was stopped (`runs/route_3.rst`). A repair confined
  to the marked windows is next.
- **Top routing.** On the routed partitions' views the top's global route kept
  6,748 overflow in the channel, first past the sensor, then at the log's lower
  right corner. The AHB ports moved to the upper edge above the top strip,
  placement became routability-driven, and the log's fault-buffer, error and
  event pins moved to its right edge: 5,095, 3,700 and then 17 overflow on
  diagnostic global routes, and the top's own route on the new views then
  ended its global route with no overflow (run route-4, `runs/route_3.rst`).
  On global-route parasitics it read -182.7 ps: `scan_out[10]` in the
  functional mode (chain 10 ends on the sensor interface's falling-edge flops,
  250 um from its port), the sensor interface's launch flops into the sensor
  at `sns_clk` (-22.9 ps) and `replay2_ready` (-2.1 ps). After the repair that
  followed (64 buffers, 324 hold endpoints found, few mended), the incremental
  global route kept congestion (GRT-0116) and the stage stopped before the
  detailed route. The top's detailed route, GDS and whole `signoff run`, flat
  timing, the scan shift simulation through the partitions and the IR run on
  the routed top are still to come.
- **Log with its new pins.** Routed with 0 markers, setup at SS read -0.8 ps
  (input `axi_awready` to the writer's issue flops, behind a 32 ps hold buffer
  at the port) and hold +5.5 ps at FF (run route-4). It needs a timing repair on
  the routed database before it signs off again.
- Five mutants survive the top's draw (listed in `doc/verification.rst`).
- One reset case is not covered: `hresetn` falling in the first cycle of an ERROR
  in normal operation, with the master reset too, lets the slave finish that ERROR
  for one edge (`doc/verification.rst`).
- The unit's measured size is about 67,000 cells against the requirement's
  estimate of about 109,000. The design was neither padded nor cut, and the
  specification gives the measured sizes.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout (pictures) and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. `make model` needs Rumur (Debian package
`rumur`) and a C compiler.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command of every landing; it runs `make ci` |
| `make ci` | bench, coverage and mutants through `signoff`, both partitions placed and checked against their floorplans, and the early sign-off of every level |
| `make signoff` | every level from a clean checkout to GDS, the three whole `signoff run`s (partitions first), the own checks and the hand-off views in `build/handoff/`; `RECORD=--record` renews `runs/signoff.csv` |
| `make own-checks` | the checks that `signoff` does not make: partition floorplans, the top's floorplan and keep-out on the routed database, IR at the sensor's pins, four-state simulation, scan shift simulation of every chain, SLVT share, clock insertion and skew, flat timing at SS and FF in both modes |
| `make place-pfu_slice`, `make final-pfu_log`, `make final-pfu_top` | a level through placement, or to GDS, under `build/` |
| `make fourstate` | four-state Icarus check of the control outputs after reset |
| `make model`, `make model-variants` | the Murphi protocol models, and the earlier rules that must fail |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/` | the self-checking bench, the reference model and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and each level's setup, floorplan, power grid, placement, clock and ECO scripts |
| `views/` | the sensor's LEF, Liberty and model, and models of the kit memories |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | plan, interface, integration notes, review table and protocol models |
| `runs/` | the runs table, run records and layout pictures |
