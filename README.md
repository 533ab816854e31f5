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

The design is **not signed off**. `pfu_log` is routed, streamed and signed off
(`signoff run`: SIGNOFF PASS, run route-2). `pfu_slice` and the top are not yet
through detailed routing, so neither has a GDS or a whole sign-off run. The RTL
is frozen (see *RTL freeze* below). Each figure names the run that gave it; the
runs are listed in `runs/index.rst`.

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
| mutants caught, partition draws | 26 of 30, 14 of 20 in control | log 30 of 30, 18 of 20 (route-2 sign-off); slice 30 of 30, 20 of 20 (draw run apart, not yet in a whole run) | `signoff run` |
| line and branch coverage | 90% | top bench 98.5%, 98.7%; log run 99.3%, 99.2% | `make ci` on every landing; route-2 sign-off |
| records accepted per cycle | 4.0 | 4.000 | bench `+test=workload`, which fails below the bar |
| entries written per cycle | 0.5 | 0.500 | bench `+test=workload` |
| new page to the log | at most 10 cycles | 8, 9 when it waits for the log's slot | bench, `doc/plan.rst` |
| main clock, log | 1.0 GHz at SS | setup +43.2 ps, hold +4.7 ps (FF) | route-2 sign-off |
| main clock, slice | 1.0 GHz at SS | +4.6 ps on global-route parasitics after repair | route-2, not routed |
| main clock, top | 1.0 GHz at SS | +33.8 ps at placement, ideal clocks | place-2 |
| partition clock latency | one target for all partitions | log 200.8 ps at SS routed; slice 201.9 ps estimated | route-2 |
| channels between partitions | at most 12 um | 11.34 between slices, 11.79 slices to log | `flow/checks/top_floorplan.sh` |
| slice starting utilization | 54% | 54.0% | `make place-pfu_slice` |
| log starting utilization | 52% | 52.0% | `make place-pfu_log` |
| SLVT share | at most 25% of cells | log 2.9% routed, slice 4.4% after the clock tree | `make timing-slvt`, clock summaries |
| static IR drop, partition | 0.5% | log 0.380% | route-2 sign-off |
| static IR drop, top share | 1.5% per rail | VDD 0.40%, VSS 0.83% (partitions as current loads) | `runs/early_ir_top.rst` |
| IR drop at the sensor's pins | 1% | VDD_SENSOR 0.00%, VSS 0.83% | `runs/early_ir_top.rst` |
| sensor within 30 um of the notch corner | 30 um | 7.0 um | `doc/plan.rst` |
| outline | about 2:1, notch 40% by half | 456.9 x 228.7 um (1.998:1), notch 40.0% by 49.9% | `doc/plan.rst` |
| DRC and LVS | clean | log clean; slice and top not routed | route-2 sign-off |
| flat timing, scan shift, clock insertion and skew | every level | log only so far; the top needs its routed netlist | `make own-checks` |

The kit's memory views are typical only, so every timing and power figure that
involves an SRAM is an estimate. The top's IR figures model the partitions as
current loads at the plan's power per area, not at their own simulated power.

## Open items

- **Slice routing.** Its detailed route converges slowly: 12,950 markers after
  the first pass, 2,003 after the third and 14 after the seventh, about four
  hours on four threads; the eighth pass ran past 40 minutes and 20 GB and the
  run was stopped, so no routed database exists. The first pass's markers were
  mostly M2 end-of-line and spacing, where the tree, repair and 1,157 hold
  buffers pack 5 um bins to 80 to 92%. The route now stops after seven passes on
  eight threads, leaving its markers to sign-off. One site of cell padding gave only 5% fewer in the first pass and was
  withdrawn (`runs/partition_route_2.rst`). Until it routes, the slice has no
  GDS, no views and no whole sign-off run.
- **Top.** Its clock script (partition branch, register tree delayed one partition
  tree after the pins) and its routing, fill, report and GDS rules have run only on
  views of the slice's clock stage. It needs the routed slice's views for its
  route, GDS and whole `signoff run`, and so do flat timing, the scan shift
  simulation through the partitions and the IR run on the routed top. On those
  views the top's global route (M2 to M7, layer adjustment 0.25) kept overflow
  through more than 130 extra rip-up iterations and was stopped; where the
  overflow lies has not been read yet.
- **Port budgets.** On views of the slice's clock stage, which carry no tree
  latency, the top read -101 ps on `replay_ready` into each slice; the routed
  views carry the latency and must be read again.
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
