.. ============================================================================
.. r33_r34_side_by_side.rst : both levels rebuilt side by side
.. ============================================================================

=============================================
Runs r33 and r34: Both Levels Side by Side
=============================================

1. Runs
=======

The build folder was empty on a new machine. The tile (r33) ran ``make
tile-backend THREADS=8`` with the flow of run r28, unchanged, and the
cluster (r34) ran beside it on 7 threads, as the side-by-side ``make
signoff`` of commit ``67c4792`` orders it. The cluster was placed while the
tile's tree and global route ran, and got its tree and route on the
global-routed tile's views (``CLUSTER_EARLY=1``) while the tile was routed.
Its ECO, finish and sign-off read the routed tile's views. Both whole
sign-off runs were made with ``--record``. The cluster's flow is that of
commit ``50a880a``, with the three changes below, each aimed at a miss of
run r32.

====================================  ==========================================  ======================
Change                                r32 miss it is aimed at                     Where
====================================  ==========================================  ======================
Each far net's channel repeaters      97 slew pins at SS, nearly all bus          ``bus_repeaters.tcl``
stand in the row of its own M6 band   repeater inputs on nets that left their
track, side by side from the          M6 track by 20 to 37 um in the channels
channel's edge, in order of track
Each lockup latch of the column's     port register skew 58.9 ps at SS on the     ``cluster_cts.tcl``
tree moves to the leaf within 60 um   hop-0 latches, 738 to 744 ps against a
whose sinks' mean is nearest the      mean of 685
target
SLVT swaps on the data cells of       setup -20.7 ps at SS on a packetizer's      ``cluster_eco.tcl``
each path under 10 ps at SS, kept     ``phase_q`` into the step counter (14
only if hold holds                    stages, all LVT)
====================================  ==========================================  ======================

The first ECO stopped with a crash inside OpenSTA: the setup round read the
next path's points after a swap had freed them. The round now reads every
path before the first swap (commit ``50a880a``), and the stage ran again.

2. Stage times
==============

The wall times of both levels from ``build/stage_times.txt`` are listed
below, with both flows on the machine at once.

============================  ==========  =========
Stage                         Level       Time (s)
============================  ==========  =========
global place                  tile        231
global route                  tile        1,523
detailed route                tile        4,961
in-place ECO with its route   tile        1,139
finish and views              tile        211
global place                  cluster     167
placement                     cluster     115
clock tree                    cluster     174
global route                  cluster     722
detailed route                cluster     2,894
ECO and finish                cluster     96
sign-off, whole               tile        695
sign-off, whole               cluster     4,345
============================  ==========  =========

From the tile's synthesis at 00:32 to both final GDS took 2 h 35 min,
and the cluster's whole sign-off took 72 min more, nearly all of it in
drc (4,338 s, beside the other checks).
The project's layout checks ran beside the cluster's sign-off; the scan
shift through the cluster alone took 46 min in Icarus.

3. Placement, tree and global route of r34
==========================================

The repeater step placed 630 far nets on each band's 899 free tracks, each
repeater within 2.7 um of its tile pin's height. At the tree, the 16
lockup latches of the column's tree (hops 0 and 4 of all eight chains)
moved from leaves whose sinks read 801 to 809 ps at SS to leaves of 742 to
754 ps, against a target of 741.9 ps, with placement parasitics.

The global route had no overflow, and no bus net left the band. The band
report is listed below; r29's column 0 read 137.5 ps and 337.9 ps.

============  =========  ========  ==========  =========
Column x      Nets over  Off band  Stage (ps)  Slew (ps)
============  =========  ========  ==========  =========
51.84         1,266      0         100.9       182.2
250.56        846        0         98.5        153.5
449.28        434        0         97.9        150.2
============  =========  ========  ==========  =========

Of the 1,384 band nets with more than 100 um of M6 guide over the tiles,
none has an M6 guide more than 10 um from its main row, one more than
5 um and 12 more than 2 um. Setup at global route without the scan hops
read -31.9 ps at SS (r32: -11.4 ps), hold +20.0 ps at FF.

4. Sign-off
===========

The tile's whole run (r33) gives SIGNOFF PASS with 28 checks and the
figures of runs r27 and r31: setup +17.6 ps, hold +7.4 ps, 49.8 mW
(``r33_tile_signoff_excerpt.txt``). The tile rebuilds exactly.

The cluster's whole run (r34) ends SIGNOFF FAIL with 26 checks passed.
The only failed item is the pending row of ``slack``, which no longer has
a miss under it::

    FAIL  slack        30 of 31 items passed, 207 s
            fail pending/*: nothing fails under the pending row emu_cluster:slack: remove the row

The row was removed, and ``signoff run --only slack`` on the same layout
then passes (``r34_cluster_signoff_excerpt.txt``). The figures are listed
below against run r32.

==========================  ===========================  ==========================
Figure (sign-off)           r32                          r34
==========================  ===========================  ==========================
setup, SS                   -20.7 ps (10 endpoints)      met (0 ps on latch borrow)
hold, worst corner          +0.5 ps at FF                +5.0 ps
slew pins over 320 ps, SS   97, worst 525.2 ps           17, worst 433.4 ps
slew pins, TT / FF          42 / 31                      7 / 7
port register skew, SS      58.9 ps (8 over)             61.2 ps (6 over)
port register skew, TT/FF   29.2 / 15.8 ps               28.3 / 22.5 ps
clock slew, TT              41.8 ps                      42.5 ps
IR drop, VDD / VSS          1.46 / 1.39% (r30)           1.46 / 1.39%
power, TT                   403.6 mW                     403.6 mW
drc, lvs, routing, levels   pass                         pass
==========================  ===========================  ==========================

The setup change closed the column path. The ECO swapped 113 cells for
setup (46 in the register file, 14 in run control, 14 in the AHB-Lite
slave) and 641 drivers for slew, and undid none for hold.

Of the 17 slew pins at SS, 11 are bus repeater inputs, 5 are scan-hop
wire buffers after lockup latches and one is a ``scan_en`` repeater. The
worst, tile 3's ``net_in_data[12]`` into its channel-1 repeater (433.4 ps),
is routed with 188 um of M6 and 114 um of M7: the detailed router jogs it
between M6 tracks, though its global route guide stays on one row.

The latch move did not mend the skew. The hop-0 latches are negative-level
latches, and sign-off takes their falling edge as their clock arrival. At
the end of the column's tree the falling edge comes 58.7 ps after the
rising edge at SS: ``g_chain[2].g_hop[0]`` reads 805.3 ps and the flops on
its own leaf 746.6 ps. The move balanced the leaves' rising edges. A trial
of the tree step that chose the tree buffer within 60 um with the
falling edge nearest the target found every candidate at 797 to 803 ps, so
a latch needs a tap further up the tree or an earlier branch of its own.
That trial was not kept.

5. Flat timing and cross-level skew
===================================

Flat timing of r34 with r33's tile (``scripts/timing/flat_timing.sh``)
meets setup at SS and FF in every mode but misses hold at SS. Its summary
is listed below in ps.

==========  ======  ========  =======  ==========  =========
Mode        Corner  Setup     Hold     Skew        Limit
==========  ======  ========  =======  ==========  =========
func        SS      0.0       -32.1    69.8        50
func        FF      0.0       +7.4     37.6        50
shift       SS      2,753.2   -7.7     58.2        500
shift       FF      2,756.5   +12.7    22.2        500
shift_free  SS      2,753.2   -32.1    69.8        500
shift_free  FF      2,756.5   +7.4     37.6        500
==========  ======  ========  =======  ==========  =========

The worst hold paths run from tile 0's and tile 4's ``net_out_data`` and
``net_out_sel`` registers into their stations. The new skew section
(``port_skew.txt``) shows why: the tiles' port registers read 634 to
678 ps at SS and the column's 720 to 768 ps. The column's tree was
balanced to the global-routed tile's views, whose insertion midpoint is
379.9 ps at SS, against 337.9 ps in the routed tile's views. The cluster's
sign-off, which times the tiles through the routed views, reads hold met
(+5.0 ps); flat timing, with the tiles' own parasitics, does not. Run r32,
balanced to the routed views, met flat hold (+1.1 ps at SS).

The early tree therefore costs flat hold, and ``make signoff`` was changed
after this run to build the cluster's tree on the routed tile's views
(``CLUSTER_EARLY = 0``), with only the cluster's placement beside the
tile's flow. That chain has not been run yet.

6. Other checks
===============

The project's layout checks (``r34_layout_checks.txt``) pass on r34 with
r33's tile for the scan proofs, scan shift through all 8 chains, scan
capture, targets, shift hold, the bus plan, the margins by position, and
the latency (4 cycles on all 80 pairs) and four-state reset simulations on
the RTL and on the routed netlists, each with its bad input failing. Only
flat timing fails (section 5).
``make handoff`` wrote and read back all 18 views of both levels
(``build/handoff/MANIFEST.txt``); the tile's hand-off LEF and Liberty are
byte for byte the views that the cluster's sign-off read.
