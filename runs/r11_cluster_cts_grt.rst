.. ============================================================================
.. r11_cluster_cts_grt.rst : cluster clock tree and global route
.. ============================================================================

==========================================
r11: Cluster Clock Tree and Global Route
==========================================

The cluster of run r09 (bus repeaters, column chains) took its clock tree
and global route on the tile's views from the tile's global-routed database
(``views_grt``): insertion at the port registers 365.4 ps at SS and 240.9
ps at FF, from the views' clock-tree-path arcs.

Clock tree
==========

A first tree routed its trunk on M2 to M7. At global route the tiles' clk
pins then arrived about 230 ps later than the tree had planned, while the
column's registers moved little: tile-to-column paths missed setup by up to
277 ps and column-to-tile paths hold by 182 ps. The clock's inner nets now
route on M5 to M7 and the tree estimates their wire with M6's resistance
(11.9 ohm/um). The hop 4 lockup latches moved into the column fence (run
r09's scan_out miss).

========  ===========  ===========  ==========  ===========  ===============
Corner    Tile clk     View         Target      Column mean  Column range
          pins (ps)    insertion    (ps)        (ps)         (ps)
========  ===========  ===========  ==========  ===========  ===============
SS        360.9        365.4        726.4       748.4        452.8 - 1023.1
FF        234.8        240.9        475.7       430.3        321.8 - 610.9
========  ===========  ===========  ==========  ===========  ===============

The six branch roots took 17 to 28 BUFx2 delay cells each to reach the
target. After repair, with placement parasitics: setup -205.2 ps at SS,
hold +13.7 ps at FF.

Global route
============

With the tiles' M6 band at full capacity (run r08), the first global route
on this placement, before the clock-layer change, finished in 1 min 33 s
with no overflow (M2 21%, M3 23%, M4 9%, M5 11%, M6 24%, M7 1% used). The
global route after the change, from which detailed routing started, also
left no overflow (the stage's overflow check passed); its log was overwritten
by the detailed route's, which then shared its name. After repair at
global route:

==================================================  ==========
Figure (global-route parasitics)                    Value
==================================================  ==========
Setup WNS at SS, all endpoints                      -176.4 ps
Setup WNS at SS, without the scan hops into tiles   -47.0 ps
Setup TNS at SS                                     -1,906.9 ps
Hold WNS at SS / FF                                 +1.6 / +8.6 ps
==================================================  ==========

The first fifteen setup misses are the hops from a lockup latch (open in
the low phase) into a tile's ``scan_in``: the tile's view keeps the setup
arcs of ``scan_in``, and the flow's SDC leaves ``scan_en`` free, so they
read as half-cycle paths at 1 GHz. In functional mode they carry nothing;
the functional sign-off SDC sets them false, with the structure proved on
the tile's netlist (``scripts/checks/scan_in_paths.sh``). The next misses
are select bits of tiles 3 and 7 into the column's input stations (-47.0
ps), the longest buses.

Detailed routing started from this database on 6 threads. Its first
iteration took 60 min (15.0 GB peak) and left 6,194 markers; the second
was part way through (4,731 markers at 10%) when the session's runs ended.
The cluster has no routed database at this commit.

The congestion map of this global route (DR-9) is below, drawn with the
capacity that the router worked with. The reserved bands carry the far
tiles' buses over tiles 0 to 2 of each row, the channels take their drops
to the M4 pins, and no gcell is over capacity.

.. image:: emu_cluster_congestion_r11.png
