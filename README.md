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

![routed cluster, run r32](runs/emu_cluster_routed.png)

The datasheet is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the tile buses' stations, layers, repeaters and slack
are in `doc/bus_plan.rst`, the notes for the chip team that places the
cluster are `doc/integration.rst`, the tile's port budgets for another tile
owner are `doc/tile_budgets.rst`, and the review of the architecture with
the test or run for each finding is `doc/design_review.rst`. The routed
cluster above is run r32's GDS, every layer, with the column on the west.

## Targets and measured results

The tile's figures come from run r27 (run r24's routed tile, signed off
again with the bench vectors of the registered AHB-Lite slave; layout from
the flow of commit `24ebc8d`), which run r31 gave again in a whole
sign-off run on a tile rebuilt from this repository's flow. The cluster's
figures come from run r30 (flow of commit `dc852e8`, tree and route on the
global-routed tile's views), judged by a whole sign-off run with the tile
of r31, and for slack, clocks and electrical from run r32 (the same flow,
with the tree and route on r31's routed views, as `make cluster-backend`
runs it), judged by sign-off's `--only` run of those three checks (see
`runs/`). Timing is at SS (0.63 V,
100 C) for setup and FF for hold, with 5% OCV and 30 ps setup and 8 ps
hold uncertainty. Memory timing and power rest on the typical-only memory
views and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| LUT evaluations per tile per cycle | 32 | 32 | bench run `workload`; tile sign-off `goals` |
| cycles per emulated cycle | 64 | 64 | bench run `workload` (RTL) |
| AHB-Lite configuration load, address order | - | one beat every two cycles (one wait state each) | bench run `workload`: 66,339 cycles in all |
| network latency, all 80 pairs | one figure, at most 6 | 4 cycles on all 80 | `scripts/verify/latency.sh` (RTL) |
| no unknown control output after reset, cluster stopped | none | none | `scripts/verify/reset_x.sh` (RTL, Icarus) |
| tile utilization | 52% | 53.2% routed | `scripts/targets/targets.sh` (run r17); tile sign-off `placement`, run r24 |
| tile setup slack, routed, SS | met | +17.6 ps | tile sign-off `slack`, run r27 |
| tile hold slack, routed, FF | met | +7.4 ps (+13.0 ps at SS) | tile sign-off `slack`, run r27 |
| tile slew, routed | at most 320 ps | none over (r17's one pin, 329.6 ps, reads 286.9 ps in the flow after the ECO) | tile sign-off `electrical`, run r27 |
| tile port registers, skew to the mean | 30 ps | 23.2 ps SS, 14.4 ps FF (sign-off, run r27); 23.4 ps SS, 14.6 ps FF (`scripts/targets/targets.sh`, run r17) | tile sign-off `clocks`, run r27 |
| tile static IR drop | 1.0% | 0.92% (worst rail) | tile sign-off `ir` (workload activity), run r27 |
| tile power, workload at TT | - | 49.8 mW | tile sign-off `power`, run r27 |
| tile DRC and LVS | clean | clean (DRC on the windows sign-off draws) | tile sign-off `drc`, `lvs`, run r27 |
| SLVT share | at most 25% of cells | 0.3% tile (routed, run r31), 4.8% of the column's 24,378 cells (routed, run r32, after the ECO's slew swaps) | `scripts/targets/targets.sh` |
| cluster detailed route | no marker | 0 markers from the router (r30: 50 min on 6 threads; r32: 52 min), 0 in sign-off's router check (r18: 29 at the tiles' edges) | runs r30, r32; cluster sign-off `routing`, run r30 |
| far tiles' bus nets off the M6 band, global route | none | 0 of 7,041 (run r30), 74 over tile column 0 in run r18 | `flow/scripts/band_report.tcl` |
| cluster setup slack, routed, SS | met | **-20.7 ps** on 10 endpoints inside the column, met at TT and FF (r30: -22.4 ps on 2 AHB-Lite endpoints) | cluster sign-off `slack` (`--only`), run r32 |
| cluster hold slack, routed, SS / FF | met | +16.3 ps / +0.5 ps, +10.3 ps at TT (r30: -8.0 ps at SS; r29: -3.6 ps at FF) | cluster sign-off `slack` (`--only`), run r32 |
| cluster slew | at most 320 ps | **525.2 ps** worst, **97** pins over at SS (r30: 596.5 ps, 96 pins; r29: 535 ps, 506 pins) | cluster sign-off `electrical` (`--only`), run r32 |
| cluster port registers, skew to the mean | 50 ps | **58.9 ps** at SS on a hop-0 lockup latch, 29.2 ps TT, 15.8 ps FF (r30: 56.9 ps; r29: 48.2 ps); clock slew 41.8 ps at TT passes (r29: 93.8 ps) | cluster sign-off `clocks` (`--only`), run r32 |
| cluster static IR drop | 2.0% | 1.46% VDD, 1.39% VSS (r18: 2.67%) | cluster sign-off `ir`, run r30 |
| cluster power, workload at TT | - | 403.7 mW (the eight tiles and the column) | cluster sign-off `power`, run r30 |
| cluster LVS | clean | clean (r18: 1 short to a tile's edge metal) | cluster sign-off `lvs`, run r30 |
| cluster DRC | clean | clean on 656 of the die's 3,276 windows | cluster sign-off `drc`, run r30 |
| flat timing, both levels, func | met at SS and FF | **setup -20.7 ps SS** (inside the column), hold +1.1 ps SS, +2.3 ps FF; setup met at FF | `scripts/timing/flat_timing.sh`, run r32 with the tile of r31 (r18: -57.8, -56.7, -9.7) |
| flat timing, shift | met at SS and FF | hold +16.2 ps SS, +9.2 ps FF; scan_en free +7.7 ps SS, +7.4 ps FF; setup met | `scripts/timing/flat_timing.sh`, run r32 with the tile of r31 (r18: -38.6 ps SS) |
| scan chains flushed | every chain | 4 chains on the routed tile (run r31); 8 chains through the routed cluster with every tile and the column (run r32 with r31's tile) | `scripts/scan/scan_shift.sh` |
| bench coverage, lines and branches | 90% | 100% / 100% | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | `signoff --only mutants` (tile run r27's bench) |

## Status

The tile is **signed off** (`SIGNOFF PASS`, whole run with `--record`:
run r27 on run r24's layout, and again run r31, rebuilt from this
repository's flow on a new machine); the cluster, and so the design, is
**not**. Run r30 is the cluster's first whole sign-off run since r18
(`SIGNOFF OPEN`: 26 checks pass, drc, lvs, routing, ir and levels among
them, and every miss is on the pending list;
`runs/r30_cluster_whole_signoff_excerpt.txt`). It has the fixes that
follow r29's sign-off checks (`runs/r30_r31_slew_clock_eco.rst`): a slew
margin at repair, a repeater chain for each row's `scan_en`, far clock
sinks moved to their nearest leaf, and an in-place threshold-swap ECO on
the routed cluster. Slew misses fell from 506 pins to 96, and clock slew
passes. r30 was built on the global-routed tile's views
(`CLUSTER_EARLY=1`), whose clock insertion is 42 ps over the routed
tile's at SS. Run r32, the same flow on the routed tile's views, meets
hold at every corner and the AHB-Lite setup; its `--only` run of slack,
clocks and electrical (`runs/r32_cluster_signoff_excerpt.txt`) leaves
three misses open: setup -20.7 ps at SS inside the column (the
packetizers' `phase_q` to the step counter), port skew 58.9 ps at SS on
the hop-0 lockup latches, and 97 slew pins (worst 525 ps) at the channel
repeaters whose M6 routes leave the straight track over tile column 0.
A whole `--record` run on r32 gives the same verdict as r30's
(`SIGNOFF OPEN`, 26 checks pass, the same three open;
`runs/r32_cluster_whole_signoff_excerpt.txt`).

The changes since r18, each at its cause:

* Tile edge (r18: 29 router-check markers, one LVS short, all at tiles'
  edges). Every tile origin sits on the cluster's track grid (8.64 um in
  x, the mirrored south row with its M2 and M4 on track), and the tile's
  abstract is blocked to its edge except in windows at the pins, where the
  routed tile's own shapes show. The router's pin access finds every pin
  of all eight tiles on it (run r25), where narrow openings had failed on
  tiles 0 and 4.
* Band (r18: 519 slew pins, worst 917 ps, on nets moved off the band over
  tile column 0). M6 takes no capacity adjustment, and a band report
  after the global route gates detailed routing on every bus net staying
  on the band (0 of 6,767 off in run r26; 172 on r18's routes).
* Column clock tree (r18: 116.4 ps port skew on a hop-0 latch, hold
  misses on the AHB inputs between the gated and ungated trees). The
  delay matching the tiles' insertion is shared ahead of the clock gate
  (15 of 20 buffers in r26), and channel 0's latches are in the column's
  tree.
* AHB-Lite outputs (r18: -13.8 ps output setup). `ahb_hreadyout`,
  `ahb_hresp` and `ahb_hrdata` come from flops, at the cost of one wait
  state on configuration writes, SCHEDULE_LAST and TILE_ENABLE writes and
  reads of listed registers (`runs/r26_ahb_registered_outputs.rst`).
  The bench, coverage and mutants pass on the new vectors, and the tile
  was signed off again with them (r27).
* Hold (r18: -23.9 ps at SS). The flow's finish timed 19,568 drivers
  without parasitics; it now times the Verilog-linked netlist and fails on
  any loaded driver without them. The SDC is read again after the global
  route's parasitics, and the flow holds the AHB inputs 35 ps longer than
  sign-off, since their hold fell 28 to 43 ps from global route to
  sign-off in r18 (`runs/r18_hold_flow_vs_signoff.rst`).
* IR (r18: 2.67%). Sign-off's ir check feeds each tile's current into the
  middle of every M6 supply strap of the tile, so the drop follows the
  distance to the nearest M7 strap. Run r26's grid (M7 at 5.4 um, M8 at
  12.5 um) reads 1.49% on r18's layout by the same check; a per-tile M7
  grid over the tiles' middles with M8 at 12.5 um reads 1.26% and is the
  grid for the next rebuild (`runs/r18_cluster_ir_trials.rst`).

Open weaknesses, also listed in `signoff/pending`, the design review
(section 3) and the runs:

* The cluster's slew misses are bus repeater inputs at the end of a tile
  crossing. The detailed router leaves the band's straight tracks on some
  of them: r30's worst net steps between two M6 tracks by 76 M7 jogs over
  tile column 0. Route guides or pre-routed trunks in track order were not
  tried.
* The cluster's global route gates detailed routing at -60 ps of setup
  without the scan hops (it was -50): r30, on the global-routed tile's
  views, read -50.7 ps on the AHB-Lite inputs, whose hold buffers come
  from the flow's 35 ps longer AHB hold budget. r32, on the routed views,
  read -11.4 ps.
* The cluster's ECO (`cluster_eco.tcl`) only swaps cells between LVT and
  SLVT in place; it leaves the clock network alone and adds no cell, so
  it cannot mend a wire-limited slew or a hold miss that needs delay. In
  r30 and r32 it swapped about 1,000 drivers for slew and one register
  for hold.
* The cluster's chain in one session: with no other route beside it, the
  tile's detailed route took 72 min (r31) and the cluster's 50 min (r30);
  side by side (r28, r29) they took 164 and 143 min. The cluster's whole
  sign-off run takes about an hour, 54 min of it drc. Each flow stage
  writes its wall time to `build/stage_times.txt`. `make signoff` was not
  run from a clean checkout in one piece: r30 and r32 were run stage by
  stage (r32 from r30's placement in a folder of its own).
* Runs r25 and r26 were started by hand from parts of the chain: r25's
  global route stage stopped at its band gate on a false flag (since
  corrected), and its tail was run by hand on the database the gate had
  written; r26's placement was run three times as the edge strips were
  fixed.
* Sign-off's ir check at the cluster takes each tile's power from the
  tile's own run under `build/signoff/emu_tile`. With that folder emptied
  by a tile run, a trial counted every tile at 0 W and passed without a
  note; the cluster's whole run must follow a complete tile run.
* The flow's comment in `cluster_pdn.tcl` says the ir check takes a tile's
  current in at one node; the trials found it fed into the middle of each
  M6 strap (the conclusion, the distance to the nearest M7 strap, holds).
  The comment waits for the next change of that file, since any edit
  rebuilds the cluster from its grid.
* The tile's buffer ECO (`tile_eco_buffers.tcl`, runs r16, r19, r20)
  stays outside the chain: every attempt that added or grew cells on the
  routed tile left hundreds of markers among the kept wires. The in-place
  ECO that replaced it can only swap cells of equal width.
* The in-place ECO's one rerouted net was routed on 10 threads (run r24),
  and `make tile-backend` runs it on `THREADS` (8 by default): a rebuild
  at 8 threads may route that net differently.
* The tile's Liberty views keep the `scan_in` setup arcs; the cluster's
  functional sign-off SDC sets a false path to them, proved on the tile's
  netlist. Flat timing applies it through the hierarchical pins.
* The project's shift-hold check in standalone sta removes the D-pin hold
  checks under `scan_en = 1`, where sign-off keeps them.
* The project's own vectorless IR script is retired: it repeated a check
  that sign-off makes. Static IR drop is judged by sign-off's ir check at
  each level, which holds the split (tile 1.0%, cluster 2.0%).
* The project's own layout checks: on the tile of run r31, scan shift,
  targets and shift hold were run alone and pass; flat timing and the bus
  plan table were run on r32 with r31's tile, and `scripts/layout_checks.sh`
  was started on them: its scan proofs and scan shift through the cluster
  pass (`runs/r32_layout_checks.txt`). Its later checks (scan capture,
  targets, shift hold, flat timing, bus plan, latency, reset) had not
  ended when these figures were written, and the cross-level port skew
  was not run on r32.
* The cluster's DRC was judged on the 656 windows (a fifth of the die's
  3,276) that sign-off draws; the others were not run.
* Three mutants survive the bench (27 of 30 caught): two invert a hop-4
  lockup latch's clock, which the RTL bench cannot reach since it ties
  the scan ports, and one removes a tile register's reset that no port
  stimulus reaches. The bench never holds a transfer in its address phase
  with another slave's wait states (DR-24).
* `make handoff` names its runs from the last rows of the run table; with
  the build holding another run, set `HANDOFF_RUN_TILE` and
  `HANDOFF_RUN_CLUSTER`.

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
| `make -j 3 test THREADS=5` | the tests run on every landing (see below) |
| `make tile` | tile synthesis, floorplan, grid, scan, placement, views and checks |
| `make cluster` | cluster synthesis through placement |
| `make tile-backend` | tile clock tree, routing, GDS and views |
| `make tile-signoff` | the tile's whole `signoff run` |
| `make cluster-backend` | cluster clock tree and routing on the global-routed tile's views, so that the cluster can be routed while the tile is, with the global route's band gate; the routed cluster is then read back with the routed tile's views (`7_2_views`) for its ECO, finish and GDS |
| `make cluster-backend CLUSTER_EARLY=0` | the same with the clock tree and routing on the routed tile's views |
| `make signoff` | both levels to GDS side by side (tile on 8 threads, cluster on 7), both whole sign-off runs with `--record`, and `scripts/layout_checks.sh` |
| `scripts/layout_checks.sh` | the project's own checks on the routed levels, each with its bad input: scan shift and capture, scan proofs, targets, flat timing with the cross-level port-register skew, bus plan, margins by tile position, latency and reset on the RTL and on the routed netlists |
| `make handoff` | each level's GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC of both modes, read back and listed in `build/handoff/MANIFEST.txt` (`make handoff-check-bad` shows the read-back failing on a bad Liberty) |
| `scripts/timing/flat_timing.sh` | flat timing across both levels at SS and FF, per bus and tile |
| `scripts/bus_plan/bus_plan.sh` | regenerates `doc/bus_plan_table.rst` from the routed cluster and the flat timing run |
| `scripts/sim/run_bench.sh all` | every bench case in Verilator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

The test command is `make -j 3 test THREADS=5`. It runs the model's unit tests,
`signoff run --only lock,design,bench,coverage,mutants` on the cluster and
`--only lock,design,bench` on the tile, the latency and reset scripts with
their bad-input runs, the tile's flow through placement with its floorplan
and scan check (and that check's bad-input run), and `signoff run --early`
on both levels.
