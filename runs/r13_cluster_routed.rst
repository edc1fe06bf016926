.. ============================================================================
.. r13_cluster_routed.rst : the cluster detail-routed, with flat timing
.. ============================================================================

=====================================
r13: Cluster Routed, Flat Timing
=====================================

The global route of run r11 was detail-routed on 10 threads, with signals
on M2 to M7 and the clock on M5 to M7. The tile inside is the tile of run
r12 (threshold-swap ECO).

Detailed route
==============

Seven iterations, 1 h 24 min, 16.8 GB peak. Markers after each iteration:

=========  =====  ====  ====  ====  ====  ====  ====
Iteration  0      1     2     3     4     5     6
Markers    6,194  964   665   10    3     3     0
=========  =====  ====  ====  ====  ====  ====  ====

The route ended with no marker and no antenna violation: 882 mm of wire
(380 mm of it on M6) and 280,719 vias. The run of the previous session,
on 6 threads, had the same 6,194 markers after its first iteration, in 60
min against 35 min here.

Finish
======

``cluster_finish.tcl`` first wrote a SPEF in which 156 nets carried the
name of an instance (the clock trunk's buffers and their nets). The
reader took their nodes for pins of that instance::

    [WARNING STA-1652] build/emu_cluster/final.spef line 2681773, pin clk_trunk_west_span:40 not found.

Such nets now get a ``_net`` suffix before the database is written.
Sign-off's ``grid`` then found 282 supply pins on no net, all on the clock
tree's buffers: they are marked do-not-touch, which ``global_connect``
skips. The finish now takes the mark off, applies the connection rules
again and stops if a supply pin is left floating. Both fixes ran on the
routed database before the whole sign-off run was repeated.

Flat timing
===========

``scripts/timing/flat_timing.sh`` read both levels' final netlists, the
cluster's SPEF and the tile's SPEF in all eight instances (no unannotated
driver), in ``func`` and ``shift`` at SS and FF.

===========  ==========  ===========  ==========  ===========
Mode         Setup SS    Hold SS      Setup FF    Hold FF
===========  ==========  ===========  ==========  ===========
func         -94.0 ps    -63.3 ps     0.0 ps      -14.1 ps
shift        +2,562 ps   -41.5 ps     +2,751 ps   -8.6 ps
===========  ==========  ===========  ==========  ===========

Inside a tile, flat timing reads the tile's own figures (setup +15.7 ps at
SS, hold -3.6 ps at FF). The misses are between the levels, by tile
position. Setup at SS and hold at SS and FF through each tile's buses, in
ps, are listed below (worst over the bus).

======  ====================  ====================  ==================
Tile    Setup SS, out / in    Hold SS, out          Hold FF, out
======  ====================  ====================  ==================
0, 4    +699.6 / +446.5       -39.9 / -62.4         +7.9 / -9.0
1, 5    +334.1 / +105.8       +43.9 / +27.9         +71.7 / +60.5
2, 6    +17.4 / +4.4          +150.3 / +143.8       +152.6 / +146.7
3, 7    -68.4 / -94.0         +231.8 / +222.9       +196.9 / +192.4
======  ====================  ====================  ==================

The two misses have one cause each.

* Far buses. A far tile's bus crosses up to three tiles on M6, and a
  repeater can stand only in the 12 um channels, one tile pitch (199 um)
  apart. Each such stage takes 140 to 220 ps at SS, so the select path
  from tile 7 to its input station spends 870 ps in five stages of wire
  and misses by 94.0 ps. Inbound, the configuration and data buses of
  tiles 3 and 7 miss by up to 72.2 ps. Halving the M6 resistance of the
  tile 3 and 7 buses by a double-width rule fits the band (867 of 895
  tracks over tile 0) and is the next run.
* Column clock. The column's registers arrive over a wide range (452.8 to
  1,023.1 ps at SS at the clock tree, run r11), and the stations of the
  near tiles are clocked about 200 ps after the near tiles' port
  registers (814 against 617 ps for tile 4). Their short buses then miss
  hold (-62.4 ps at SS, -9.0 ps at FF), and the AHB inputs miss hold
  against their reference latency (-63.3 ps). The branches are balanced
  only by their latest group, with placement parasitics, and the trunk
  came out faster once routed.

The scan bus reads 0.0 ps of setup where a lockup latch borrows time.

.. code-block:: text

    u_tile_7/network/net_out_sel[104]$_SDFF_PN0_/CLK                    714.8
    u_network_switch/g_input[7].u_input_station/wire25031/Y   222.4   1078.8
    .../bus_rep_u_tile_7_net_out_sel_104__44423136/Y          156.0   1234.8
    .../bus_rep_u_tile_7_net_out_sel_104__24523135/Y          162.0   1396.8
    .../wire24247/Y                                           140.5   1537.3
    .../_556_/Y (AND2x2)                                      190.6   1727.9
    slack (VIOLATED)                                                   -94.0

Sign-off
========

The whole ``signoff run signoff/emu_cluster.toml`` was repeated on the
fixed finish and the tile of run r12, and stopped in ``drc`` after 163 of
the top's 656 windows (65 min on 6 jobs) to land. Every other check ran,
and ``levels`` and ``goals`` ran on their own afterwards (excerpt in
``r13_cluster_signoff_excerpt.txt``). The results are listed below.

============  ======  ==========================================================
Check         Result  Figure or cause
============  ======  ==========================================================
slack         fail    setup -113.5 ps at SS (23 endpoints, tiles 3 and 7), hold
                      -25.0 ps at SS and -9.4 ps at FF
electrical    fail    716 pins over 320 ps at SS, worst 512 ps on a far bus
clocks        fail    port register skew 133.8 ps at SS on the hop 4 lockup
                      latches, against 50 ps
lvs           fail    5 shorts to the tiles' edge metal (run r14)
macros        fail    the layout's tile abstract differs from the routed tile's
equiv, rtl    fail    the 8 hop 0 lockup latches take the column's chain tail
levels        open    the tile's run is open
drc           -       stopped after 163 of 656 windows, not judged
ir            pass    with the workload's activity (figure lost with the run)
others        pass    structure, grid, routing, power, gatesim, bench, coverage,
                      mutants, crossings, sdc, constrained, corners, parasitics
============  ======  ==========================================================

The column's scan flops were stitched ahead of each chain's first lockup
latch at placement (run r09), so that latch's input is the column's chain
tail, not ``scan_in``. Equivalence with ``scan_en`` at 0 then finds the
latches' next state changed. Stitching the column after the last latch
keeps the latches as synthesized, and needs a new placement.

Project checks
==============

The project's own checks ran on the final databases of both levels
(``scripts/layout_checks.sh``, one check at a time, as the runner does;
lines in ``r13_layout_checks.txt``).

=========================  ======  ==============================================
Check                      Result  Figure
=========================  ======  ==============================================
scan shift, tile           pass    4 chains
scan shift, cluster        pass    8 chains through the column and four tiles
                                   each (6,116 cycles, about 70 min in Icarus)
scan_en paths (and bad)    pass    scan_en reaches only scan enables
scan_in false path         pass    4 SI pins a tile
scan capture, bad input    pass    fails on a capture 1 ns after scan_en falls
tile targets               pass    52.72% utilization, 0.4% SLVT, port skew
                                   18.0 ps SS, 18.3 ps FF
IR split (vectorless)      fail    tile 2.91% VDD, 0.95% VSS; cluster 2.13%
shift hold at FF, tile     pass    +1.3 ps (sta, D-pin checks dropped)
flat timing                fail    table above
flat timing, bad input     pass    fails with tile 3's SPEF left out
bus plan (and bad)         pass    56 buses, no feedthrough, table written
latency, reset (RTL)       pass    4 cycles on all 80 pairs, no unknown output
=========================  ======  ==============================================

The scan capture bench on the routed cluster was not run (it passed on the
placed cluster). The project's IR estimate takes 0.1 activity on every
input and gives the cells 26.8 mW of a tile's 41.4 mW, where sign-off's
workload gives them about 2.4 mW of 50.6 mW, so the two differ by design.
The tile's VDD and VSS, with equal currents, differ by a factor of three in
the estimate. A voltage map of the estimate's VDD (``analyze_power_grid
-voltage_file``) puts all 218 nodes under 0.69 V on one row's M1 rail, at
y = 137.43 um between x = 23 and 47 um (0.6796 V at worst), while the
rest of the tile stays above 0.69 V. That row's VDD rail is poorly joined
to the straps over about 50 um. The cause in the grid script was not found
in this run.
