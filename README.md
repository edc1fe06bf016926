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

![placed tile](runs/emu_tile_placed.png)

The datasheet is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the architecture with the test or
run for each finding is `doc/design_review.rst`.

## Targets and measured results

Figures come from the flow and RTL at commit `e10db5f` (the runs named in
each row; see `runs/`). Timing is at SS (0.63 V, 100 C) for setup and FF
for hold, with 5% OCV and 30 ps setup and 8 ps hold uncertainty.

| Target | Specification | Measured | Source |
|---|---|---|---|
| LUT evaluations per tile per cycle | 32 | 32 | bench run `workload`; tile sign-off `goals` |
| cycles per emulated cycle | 64 | 64 | bench run `workload` (RTL) |
| network latency, all 80 pairs | one figure, at most 6 | 4 cycles on all 80 | `scripts/verify/latency.sh` (RTL) |
| no unknown control output after reset, cluster stopped | none | none | `scripts/verify/reset_x.sh` (RTL, Icarus) |
| tile utilization | 52% | 52.7% routed | `scripts/targets/targets.sh`, run r10 |
| tile setup slack, routed, SS | met | **-30.7 ps** (5 endpoints) | tile sign-off `slack`, run r10 |
| tile hold slack, routed, FF | met | **-4.1 ps** (26 endpoints) | tile sign-off `slack`, run r10 |
| tile slew, routed | at most 320 ps | **415 ps** worst, 67 pins over at SS | tile sign-off `electrical`, run r10 |
| tile port registers, skew to the mean | 30 ps | 18.1 ps SS, 18.2 ps FF (extracted) | `scripts/targets/targets.sh`; sign-off `clocks` passes |
| tile static IR drop | 1.0% | 0.88% VDD, 0.92% VSS | tile sign-off `ir`, run r10 |
| tile power, workload at TT | - | 50.6 mW | tile sign-off `power`, run r10 |
| tile DRC and LVS | clean | clean (DRC on 73 of 361 windows) | tile sign-off `drc`, `lvs` |
| tile shift-mode hold at FF, no ECO (DR-10) | met | +1.3 ps (project's check); -4.1 ps in sign-off's shift mode, on D-pin checks | `scripts/timing/tile_shift_hold.sh`, sign-off `slack` |
| SLVT share | at most 25% of cells | 0.1% tile (routed), 0.2% column (placed) | `targets.sh`; run r09 |
| cluster global route | no overflow | no overflow | run r11 |
| cluster setup at global route, SS | within 50 ps of met | -47.0 ps, not counting the scan hops into tiles (-176.4 ps) | run r11 |
| scan chains flushed | every chain | 4 tile chains on the routed tile; 8 cluster chains with the column's flops on the placed cluster | `scripts/scan/scan_shift.sh` |
| bench coverage, lines and branches | 90% | 100% / 100% | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `signoff --only mutants` |
| cluster routed, GDS, sign-off | - | not done at this commit: detailed routing started, 6,194 markers after its first iteration (60 min on 6 threads) | run r11 |
| cluster static IR drop | 2.0% | not run on a routed cluster | |

## Status

The design is **not signed off**.

The tile is routed to GDS and has had its first whole `signoff run`
(run r10). Every check passed except three: `slack` (setup -30.7 ps at SS
on 5 endpoints, hold -4.1 ps at FF on 26), `electrical` (slew over 320 ps
on 67 pins at SS) and `record` (no row in `runs/signoff.csv` yet). LVS,
DRC, IR drop (0.88%), clocks (port skew), equivalence, gate-level
simulation, crossings and routing all passed. A timing ECO on the routed
tile is the next stage; its first trial ran out of memory in detailed
routing (run r10).

The cluster is placed with the column's flops in the eight scan chains and
the far tiles' buses repeated in the channels at band height (run r09).
Its clock tree is built on the tile's global-route views, and its global
route has no overflow with the tiles' full M6 band (runs r08, r11). Setup
at global route is -47.0 ps at SS on the select buses of tiles 3 and 7,
not counting the half-cycle scan hops from the lockup latches into the
tiles, which the functional sign-off SDC sets false with a structural
proof (`scripts/checks/scan_in_paths.sh`). Its detailed routing, GDS, flat
timing across both levels, IR drop and whole `signoff run` are still open.

Open weaknesses, also listed in `signoff/pending` and the runs:

* The cluster flow SDC gives `scan_en` a ten-cycle multicycle with no
  proof or bench assertion yet. Sign-off's modes hold `scan_en` by case
  analysis and do not use it.
* The tile's Liberty views keep the `scan_in` setup arcs; the cluster's
  functional sign-off SDC sets a false path to them, proved on the tile's
  netlist.
* The cluster is built on the tile's views from its global-routed
  database (`views_grt`); sign-off reads the routed tile's views. Their
  clock insertion differs by up to a few tens of ps.
* The flat timing script (`scripts/timing/flat_timing.sh`) and the layout
  check runner (`scripts/layout_checks.sh`) are written and not yet run on
  a routed cluster.
* The project's shift-hold check in standalone sta removes the D-pin hold
  checks under `scan_en = 1`, where sign-off keeps them; the two figures
  above differ for that reason.
* The tile's routed layout picture comes out empty from the GUI at this
  cell count (491,539 fillers); the placed picture and the pin-channel
  congestion map stand in.

RTL freeze: the RTL is frozen as of this commit. The tile's die is
187 x 187 um, its core 0.54 to 186.46 um on both axes, at 52.0%
utilization after placement (52.7% routed). Later RTL changes need a
reason from a report, a review or a failing test.

The global route's congestion at the tile's memory pin channels (DR-6),
and over the cluster's reserved bands (DR-9, run r11):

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
| `make cluster-backend` | cluster clock tree, routing and GDS, on the tile's global-route views |
| `make signoff` | both levels to GDS, both whole sign-off runs, and `scripts/layout_checks.sh` |
| `scripts/sim/run_bench.sh all` | every bench case in Verilator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

The test command is `make test`. It runs the model's unit tests,
`signoff run --only lock,design,bench,coverage,mutants` on the cluster and
`--only lock,design,bench` on the tile, the latency and reset scripts with
their bad-input runs, the tile's flow through placement with its floorplan
and scan check (and that check's bad-input run), and `signoff run --early`
on both levels.
