# Eight-Tile LUT Emulation Cluster

`emu_cluster` evaluates a netlist of four-input LUTs by a static schedule,
in ASAP7 at 1.0 GHz. Eight identical tiles (`emu_tile`, a hardened
partition placed eight times) each hold 32 LUT units and step through up to
64 contexts, one per cycle, from eight 64x256 context memories, with two
64x64 net-state memories for values kept across steps. A column on the west
edge holds the network middle stage (32 switches of 9x8 and the
inter-cluster link), an AHB-Lite slave for configuration load and run
control, the step counter and a timebase for lockstep with neighbouring
clusters. Every network pair has the same latency of four registers.

![routed cluster, M5 to M7](runs/emu_cluster_routed.png)

The datasheet is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the tile buses' stations, layers, repeaters and slack
are in `doc/bus_plan.rst`, and the review of the architecture with the test
or run for each finding is `doc/design_review.rst`.

## Targets and measured results

Figures come from runs r12 and r13 (see `runs/`), made by the flow of commit
`e4a2a04` with the finish fixes of commit `44226b5`. The flow at this commit
routes the cluster on the routed tile's abstract (run r14), which has no
figures yet. Timing is at SS (0.63 V, 100 C) for setup and FF
for hold, with 5% OCV and 30 ps setup and 8 ps hold uncertainty. Memory
timing and power rest on the typical-only memory views and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| LUT evaluations per tile per cycle | 32 | 32 | bench run `workload`; tile sign-off `goals` |
| cycles per emulated cycle | 64 | 64 | bench run `workload` (RTL) |
| network latency, all 80 pairs | one figure, at most 6 | 4 cycles on all 80 | `scripts/verify/latency.sh` (RTL) |
| no unknown control output after reset, cluster stopped | none | none | `scripts/verify/reset_x.sh` (RTL, Icarus) |
| tile utilization | 52% | 52.7% routed | `scripts/targets/targets.sh`, run r10 |
| tile setup slack, routed, SS | met | +15.7 ps | tile sign-off `slack`, run r12 |
| tile hold slack, routed, FF | met | **-3.6 ps** (11 endpoints, TNS -23.0 ps) | tile sign-off `slack`, run r12 |
| tile slew, routed | at most 320 ps | **365 ps** worst, 29 pins over at SS | tile sign-off `electrical`, run r12 |
| tile port registers, skew to the mean | 30 ps | 18.0 ps SS, 18.3 ps FF (extracted) | `scripts/targets/targets.sh`; sign-off `clocks` passes |
| tile static IR drop | 1.0% | 0.88% VDD, 0.92% VSS | tile sign-off `ir` (workload activity), run r12 |
| tile power, workload at TT | - | 50.6 mW | tile sign-off `power`, run r12 |
| tile DRC and LVS | clean | clean (DRC on 73 of 361 windows) | tile sign-off `drc`, `lvs`, run r12 |
| SLVT share | at most 25% of cells | 0.4% tile (routed), 0.2% column (placed) | `targets.sh`; run r09 |
| cluster detailed route | no marker | 0 markers, 7 iterations | run r13 |
| cluster setup slack, routed, SS | met | **-113.5 ps** (23 endpoints, tiles 3 and 7 buses) | cluster sign-off `slack`, run r13 |
| cluster hold slack, routed, SS / FF | met | **-25.0 ps** / **-9.4 ps** | cluster sign-off `slack`, run r13 |
| cluster slew | at most 320 ps | **512 ps** worst, 716 pins over at SS | cluster sign-off `electrical`, run r13 |
| cluster port registers, skew to the mean | 50 ps | **133.8 ps** SS (hop 4 lockup latches) | cluster sign-off `clocks`, run r13 |
| cluster static IR drop | 2.0% | passed in the whole run (its figure was not kept, the run being stopped in `drc`); **2.67%** VDD at tile 3 in a run of `ir` alone, without the bench's activity | cluster sign-off `ir`, run r13 |
| IR split, project's vectorless estimate (0.1 input activity) | tile 1.0%, cluster 2.0% | **tile 2.91%** VDD, 0.95% VSS; **cluster 2.13%** | `scripts/targets/targets.sh ir_drop`, run r13 |
| cluster LVS | clean | **5 shorts** to the tiles' edge metal | cluster sign-off `lvs`, run r13 |
| flat timing, both levels, func | met at SS and FF | **setup -94.0 ps SS, hold -63.3 ps SS, -14.1 ps FF** | `scripts/timing/flat_timing.sh`, run r13 |
| flat timing, shift | met at SS and FF | **hold -41.5 ps SS, -8.6 ps FF** | `scripts/timing/flat_timing.sh`, run r13 |
| scan chains flushed | every chain | 4 chains on the routed tile (run r12); 8 chains through the routed cluster with every tile and the column (run r13) | `scripts/scan/scan_shift.sh` |
| bench coverage, lines and branches | 90% | 100% / 100% | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `signoff --only mutants` |

## Status

The design is **not signed off**. Both levels are routed to GDS and each
has had a whole `signoff run`. Every miss stands in `signoff/pending` with
its figure, and the runs that found them have records in `runs/`.

The tile (run r12) passes every sign-off check but two. Its post-route ECO
swaps LVT cells for their SLVT twins in place, which met setup (+15.7 ps)
and took the slew misses from 67 pins to 29, with no routing. Hold at FF
is still 3.6 ps short on 11 endpoints, and 29 pins exceed the slew limit
at SS (worst 365 ps). Both need buffers, and the ECO's detailed route for
buffers stalled at over a million markers and was stopped.

The cluster (run r13) routed with no marker. Its whole sign-off run fails
on timing, electrical, clocks, LVS, equivalence against the synthesized
netlist and the RTL, the tile abstract, and the levels check. Flat timing
across both levels shows where the misses are:

* The far tiles' buses (tiles 3 and 7) cross three tiles on M6 with a
  repeater only in each 12 um channel, one tile pitch apart, and each stage
  takes 140 to 220 ps at SS. Setup misses by up to 94.0 ps flat (113.5 ps
  in sign-off), and 716 pins exceed the slew limit. A double-width rule on
  the far buses fits the band and is the next run.
* The column's registers are clocked over a wide range, and the near
  tiles' stations about 200 ps after the near tiles' port registers, so
  their short buses miss hold (-63.3 ps at SS flat, -9.4 ps at FF in
  sign-off). The column's branches are balanced only by their latest group
  and with placement parasitics.
* The cluster was routed on an earlier tile abstract whose obstructions
  stop 0.3 um inside the outline, while the routed tile has metal to its
  edge: LVS finds five shorts and `macros` the abstract's difference. The
  flow now routes on the routed tile's abstract (run r14, detailed routing
  in progress at this commit).
* The column's scan flops were stitched ahead of each chain's first lockup
  latch, whose input then differs from the synthesized netlist and the RTL
  (`equiv`, `rtl`). Stitching them after the last latch is the fix.

Open weaknesses, also listed in `signoff/pending` and the runs:

* The tile's post-route buffer ECO does not route; the cause of the
  stalled region (M3 near x = 137 um, y = 50 um) was not found.
* The tile's Liberty views keep the `scan_in` setup arcs; the cluster's
  functional sign-off SDC sets a false path to them, proved on the tile's
  netlist. Flat timing applies it through the hierarchical pins.
* The cluster's clock tree was built on the tile's global-route views
  (`views_grt`); routing and sign-off read the routed tile's views.
* The project's shift-hold check in standalone sta removes the D-pin hold
  checks under `scan_en = 1`, where sign-off keeps them.
* The project's vectorless IR estimate (0.1 input activity, 41.4 mW a
  tile) reads 2.91% on the tile's VDD and 0.95% on its VSS, against
  sign-off's 0.88% and 0.92% with the workload's activity (50.6 mW, nearly
  all in the memories). The estimate's VDD drop sits on one row's M1
  rail (y = 137.43 um, x = 23 to 47 um), which is poorly joined to the
  straps there; the cause in the grid script is not found yet.
* The cluster's DRC was not judged: the top's deck covers 656 windows and
  the whole run was stopped after 163 of them (about 4.5 h for all).
* A post-route scan capture bench on the routed cluster was not run in
  this pass (it passed on the placed cluster); its bad input fails on the
  routed tile.

RTL freeze: the RTL is frozen. The tile's die is 187 x 187 um, its core
0.54 to 186.46 um on both axes, at 52.0% utilization after placement
(52.7% routed). Later RTL changes need a reason from a report, a review or
a failing test.

The routed tile (M5 and M6, with the reserved M6 band across the middle
free of the tile's own signal wires), and the global route's congestion at
the tile's memory pin channels (DR-6) and over the cluster's reserved bands
(DR-9, run r11):

![routed tile, M5 and M6](runs/emu_tile_routed.png)

![tile pin channel congestion](runs/emu_tile_pin_channel_congestion.png)

![cluster congestion](runs/emu_cluster_congestion_r11.png)

## Use

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
Only the ASAP7 kit is used.

| Command | What it does |
|---|---|
| `make test` | the tests run on every landing (see below) |
| `make tile` | tile synthesis, floorplan, grid, scan, placement, views and checks |
| `make cluster` | cluster synthesis through placement |
| `make tile-backend` | tile clock tree, routing, GDS and views |
| `make tile-signoff` | the tile's whole `signoff run` |
| `make cluster-backend` | cluster clock tree (on the tile's global-route views), routing on the routed tile's abstract, and GDS |
| `make signoff` | both levels to GDS, both whole sign-off runs, and `scripts/layout_checks.sh` |
| `scripts/layout_checks.sh` | the project's own checks on the routed levels, each with its bad input: scan shift and capture, scan proofs, targets, IR split, flat timing, bus plan, latency, reset |
| `scripts/timing/flat_timing.sh` | flat timing across both levels at SS and FF, per bus and tile |
| `scripts/bus_plan/bus_plan.sh` | regenerates `doc/bus_plan_table.rst` from the routed cluster and the flat timing run |
| `scripts/sim/run_bench.sh all` | every bench case in Verilator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

The test command is `make test`. It runs the model's unit tests,
`signoff run --only lock,design,bench,coverage,mutants` on the cluster and
`--only lock,design,bench` on the tile, the latency and reset scripts with
their bad-input runs, the tile's flow through placement with its floorplan
and scan check (and that check's bad-input run), and `signoff run --early`
on both levels.
