.. ============================================================================
.. r35_cluster_latch_taps.rst : latch taps and the tree on routed views
.. ============================================================================

==================================================
Run r35: Latch Taps and the Tree on Routed Views
==================================================

1. Run
======

Run r35 rebuilt the cluster from run r34's placement with ``make
cluster-backend THREADS=7`` (commit ``1d7dca9``), alone on the machine,
with the tile of run r33. Two things changed against r34. The tree and
route read the routed tile's views (``CLUSTER_EARLY = 0``), and each
lockup latch of the column's tree moved to the tree buffer within 100 um
whose falling edge lies nearest the column's mean at SS and FF. The
latches are judged at their falling edge, which comes about 48 ps after
the rising edge at the ungated leaves at SS (record
``r33_r34_side_by_side.rst``, section 4).

The tree's balance target fell from 741.9 ps (r34, global-routed views,
insertion 379.9 ps) to 694.8 ps at SS (routed views, 337.9 ps). The tree
step put all 16 latches on three BUFx8 buffers one level above the leaves,
with falling edges of 715 to 731 ps at SS against a column mean of
694.4 ps (placement parasitics). Global route read setup 0.0 ps at SS
without the scan hops and hold +20.0 ps at FF; the detailed route took
48 min on 7 threads to 0 markers.

2. Sign-off
===========

Sign-off's ``--only slack,clocks,electrical`` on r35 is listed below
against r34's whole run. The whole run was started and stopped once these
three checks had failed, so no whole run exists for r35.

==========================  ============================  ==========================================
Figure (sign-off)           r34                           r35
==========================  ============================  ==========================================
setup, SS                   met                           -4.3 ps, 2 endpoints (``ahb_hwdata`` into
                                                          the register file)
hold, FF                    +7.0 ps                       -21.9 ps, 85 endpoints (column SI paths)
port register skew, SS      61.2 ps (6 over)              41.9 ps (none over)
port register skew, TT/FF   28.3 / 22.5 ps                39.5 / 40.4 ps
clock slew, TT              42.5 ps                       117.9 ps on the 16 moved latches (limit 60)
slew pins, SS               17, worst 433.4 ps            15, worst 433.4 ps
==========================  ============================  ==========================================

The tap moved the latches into the skew window at every corner, the first
time since run r29. The tap buffers now drive eight latches each over up
to 100 um, so the latches' clock pins break the clock slew limit. A
buffer beside each group of latches, driven from the tap, would keep the
earlier edge with a short wire.

The hold misses at FF run from column registers on the ungated tree
(``g_tile_control[7]``) into stations on the gated tree. At FF the gated
branch (the ICGx2 and its BUFx12f, 165 ps) arrives 22 ps after the
ungated branch (six BUFx2 delay cells), while the two are balanced at SS.
In r34, with a target 47 ps higher and more of the delay in the shared
trunk, the same paths met hold.

3. Flat timing
==============

Flat timing of r35 with r33's tile (``scripts/timing/flat_timing.sh``) is
listed below in ps, against r34.

==========  ======  ===========  ===========  ===========  ===========
Mode        Corner  Hold r34     Hold r35     Skew r34     Skew r35
==========  ======  ===========  ===========  ===========  ===========
func        SS      -32.1        -22.8        69.8         58.7
func        FF      +7.4         -21.9        37.6         65.5
shift       SS      -7.7         +16.7        58.2         36.5
shift       FF      +12.7        +12.7        22.2         38.1
==========  ======  ===========  ===========  ===========  ===========

Setup is met in every mode at both corners. At SS the tiles' port
registers still read 634 to 679 ps against the column's 671 to 747 ps,
and hold from tiles 0 and 4 into their stations is -22.8 and -18.7 ps.
The balance target is the tile view's insertion midpoint (337.9 ps at SS),
while the tiles' port registers lie about 300 to 320 ps after the tile's
``clk`` pin in flat timing, so even the routed views place the column
late. At FF the column's own spread (368 to 446 ps) sets the skew.

4. Result
=========

r35 is not better than r34 at sign-off, and r34 keeps the project's
figures. The run decided three things for the next one: the latch tap
fixes the port skew and needs a local buffer for clock slew; the gated
and ungated branches must be balanced at FF as well as SS; and the
column's target must come from the tiles' port registers' mean latency,
measured on the routed tile, rather than from the view's midpoint.
