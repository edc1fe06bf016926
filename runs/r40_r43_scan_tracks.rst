.. ============================================================================
.. r40_r43_scan_tracks.rst : scan nets on band tracks, cluster slew and setup
.. ============================================================================

===================================================
Runs r40 to r43: Scan Nets on Their Own Band Tracks
===================================================

1. Cause
========

Six of run r39's twelve slews over 320 ps at SS came from the scan nets
that cross the tiles. The tiles' scan pins stand at one height, and every
scan hop crosses a tile: hops 1 to 3 run from a tile's ``scan_out`` on its
west edge to the next lockup latch in the channel east of it, and hop 4
runs from the far tile back to its latch in the column. These nets had no
band track. repair_design placed their "wire" buffers where the Steiner
tree put them, in the south row 1 to 15 um below the band, so that the
global router took the hop 4 nets into the band's lowest rows over the far
buses' tracks. On r39's global route the M6 guide of every net over a tile
was measured against the nearest pin height of its net (table below). Four
buses had moved 16.8 to 37.3 um along the band, among them tile 5's
``cfg_data[5]`` (467.4 ps at sign-off) and tile 6's ``cfg_data[2]``
(395.2 ps), and the three hop 4 nets read 335 to 343 ps.

2. Fix
======

``insert_bus_repeaters`` (``flow/scripts/bus_repeaters.tcl``) now gives the
scan nets that cross a tile band tracks in the same ordered assignment as
the far buses (639 entries a row on 899 and 898 free tracks, against 630).
A hop 4 net is repeated as a far output of its tile, with a BUFx12f in
channels 0 to 3. The hops 1 to 3 of a chain share one track, with a
BUFx12f in the channel on either side of the tile that each crosses. The
scan enable's broadcast chain stands on a track of its own. Placement adds
80 repeaters (4,280), and repair_design adds 594 buffers instead of 706,
none of them on a hop across a tile. The change was read before its run
(design review, section 6, DR-41 to DR-49).

Run r40's global route showed a second cause. Hold repair at the tree and
at the global route had put BUFx2 hold buffers ahead of hop crossings, and
one of them drove scan hop 3 of chain 3 across tile 2 with 264 ps of slew at
global route. From run r41 the nets from one repeater to the next (2,574
tile crossings) are do-not-touch around ``repair_timing``, so hold buffers
go on the short nets into a latch or a tile pin.

3. Global route
===============

The guides of the M6 segments over each tile column are listed below
against the nearest pin height of their nets (``moves``, a probe on the
global-routed database, not a flow check).

===========  ========  =============  =============  ============
Run          Column    Moved >= 1 um  Moved >= 5 um  Worst (um)
===========  ========  =============  =============  ============
r39          0         78             17             37.3
r40          0         62             1              5.2
r41          0         59             0              5.0
r41          1         69             4              6.0
r41          2         48             8              6.0
===========  ========  =============  =============  ============

The band report gives no net off the band in any of them. Its worst slew
at global route over tile column 2 was 263.9 ps in r40 (the hold buffer
above) and 150.7 ps in r41. The setup gate read -49.7 ps (r40) and
-56.5 ps (r41) against -60 ps.

4. Detailed route and slews
===========================

Run r40 routed in 55.6 min and r41 in 61.3 min on 7 threads, both with no
violation. Sign-off's SS extraction gives the segments' slews listed below
for run r40 (``make band-neighbours``).

===========  ==========  ========  =======  ========  ========  ========
Tile column  Neighbours  Segments  Mean     Worst     Over 300  Over 320
===========  ==========  ========  =======  ========  ========  ========
0            0           40        133.0    151.4     0         0
0            1           419       217.5    250.6     0         0
0            2           809       297.5    323.1     161       2
1            0           147       130.3    170.1     0         0
1            1           689       227.5    249.3     0         0
1            2           16        309.3    319.6     14        0
2            0           298       109.9    144.5     0         0
2            1           140       213.4    288.9     0         0
===========  ==========  ========  =======  ========  ========  ========

The table is run r43's, whose routing is r41's. Run r40's differs by a
few segments (809 with both neighbours over tile column 0, worst 323.1 ps).
Over tile column 0 the straight segments still have both neighbours as
often as in r39, since nothing is closed there, and one of them reads
322.5 ps. The other two misses are not long straight segments. Tile 7's
``net_in_data[0]`` crosses tile column 0 as a sawtooth, on M6 at
y = 70.416 um with 48 hops on M7 to 0.128 um pieces of the track 1.408 um
above, about every 8 um, in both r40 and r41 (437.5 ps). No other net's
M6 shape lies on that track where it hops, and the cause was not found.
Tile 3's ``net_out_sel[70]`` (347.2 ps) is the other.

5. Closed tracks over tile column 0 (run r42, stopped)
=======================================================

Run r42 routed r41's global route with the band spacing rule of
``flow/scripts/band_spacing.tcl`` applied over tile column 0 as well. It
closed 200 and 184 of the 898 and 899 free tracks there, which left 89 and
78 of about 95 gcell rows with as many open tracks as nets. The detailed
route reported 20,601 violations after its first iteration (r41: 9,470)
and 13,121 after its second (r41: 1,414), after 74 minutes, and was
stopped. The change was reverted, and tile column 0 keeps every track.

6. Setup on the AHB-Lite reset input
====================================

Run r41's sign-off missed setup by 3.7 ps at SS from ``rst_n`` into the
slave's read-data registers (three endpoints, 8.3 ps in all), on a path
through three BUFx2 hold buffers that the flow's longer AHB-Lite input hold
puts there. The flow's own timing of the same netlist and parasitics read
+13.1 ps, above the ECO's setup target of 10 ps, so the ECO left it. With
the hold buffers' SLVT twins the flow read +35.1 ps, and hold from
``rst_n`` at FF fell from 23.3 to 17.9 ps. The ECO's setup target is now
20 ps, and the scan hops into the tiles, which read as half-cycle paths in
the flow, are left out of it (run r43: 129 cells swapped for setup against
87, 703 SLVT cells listed). Run r43 is r41's routed database with that ECO.

7. Sign-off
===========

Run r43's whole ``--record`` run gives the figures below against r39 and
r41 (``r43_cluster_signoff_excerpt.txt``).

==========================  ==========================  ==========================  ==========================
Figure (sign-off)           r39                         r41 (stopped in drc)        r43
==========================  ==========================  ==========================  ==========================
slew pins over 320 ps       12 SS, 9 TT, 8 FF           3 SS, 2 TT, 2 FF            3 SS, 2 TT, 2 FF
worst slew, SS              467.4 ps                    437.5 ps                    437.5 ps
setup, SS / TT / FF         met                         -3.7 ps at SS               met
hold, SS / TT / FF          +31.1 / +20.4 / +12.9 ps    +36.1 / +24.0 / +14.0 ps    +36.1 / +24.0 / +14.0 ps
port register skew          27.1 ps                     -                           met
static IR drop              1.46%                       pass                        pass (tiles left out)
power, workload at TT       403.6 mW                    -                           4.9 mW (column only)
drc, lvs, routing           pass                        lvs, routing pass           pass
SLVT cells                  663 of 24,906               661                         703 of 24,824
==========================  ==========================  ==========================  ==========================

8. Layout checks
================

All 22 of the project's checks pass on r43 with the tile of r37
(``r43_layout_checks.txt``). Flat timing across both levels is met at SS
and FF in both modes (``r43_flat_timing_summary.txt``): func hold
+28.2 ps at SS and +7.4 ps at FF, shift hold +33.5 and +12.7 ps, and a
cross-level skew of 38.4 ps at SS. The 80 pairs read 4 cycles on the
routed netlists, and the scan chains flush and capture through the routed
cluster. The bus plan and margins tables were generated again from r43.

9. Wall times and what failed
=============================

Run r40 was built in the chain's checkout of run r39 from placement (the
tile's whole sign-off passed again beside it). Runs r41 and r42 ran in
copies of that build folder, beside each other, and r43 in a copy of
r41's. The wall times are listed below.

=====================================================  ============
Step                                                   Wall time
=====================================================  ============
r40, placement to the end of the global route           20 min
r40, detailed route, 7 threads                          56 min
r41, placement to the end of the global route           15 min
r41, detailed route, 7 threads (second start)           61 min
r43, ECO, finish and GDS                                5 min
r43, whole sign-off run, 8 jobs                         about 115 min
=====================================================  ============

r41's first detailed route was killed by the kernel for memory beside
r40's sign-off run and layout checks, and r43's first sign-off run beside
r41's sign-off and its own layout checks. r40's whole sign-off run was
stopped by hand to free the memory and replaced by sign-off's ``--only
electrical`` run, and r41's was stopped in drc once r43 superseded it.

10. Open
========

Electrical stays open with 3 pins over tile column 0. The sawtooth route
of tile 7's ``net_in_data[0]`` is the worst and is not explained, and one
straight segment with both neighbours reads 322.5 ps. The band there has
no spare track for closures (r42). The cluster of r43 is not yet the
product of one uninterrupted ``make signoff`` from a clean checkout, and
``make handoff`` was not run on it.
