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
routed database before the whole sign-off run below was repeated.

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
