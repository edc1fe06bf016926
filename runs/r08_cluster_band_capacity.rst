.. ============================================================================
.. r08_cluster_band_capacity.rst : why the cluster's global route overflowed
.. ============================================================================

=============================================
r08: Cluster Global Route and the Band's M6
=============================================

The global route of run r07 left 188,358 overflows, on M2, M4 and M6 over
tiles 0, 1, 4 and 5, although the reserved bands should have carried the
far tiles' buses (specification section 7; DR-9 of the review table).

Cause
=====

The router's resource table showed the tiles' M6 at about half the
capacity that the abstract leaves open. M6 over the die had 1,973,399
track-gcells before adjustments, where the open area (the column, the
channels and the two bands) gives about 3.7 million. The global router
treats a layer whose default via is wider than 0.8 of its pitch as a
transition layer, and halves its capacity over a block's obstruction on
the layer below. In ASAP7 that is M5, M6 and M7. The tile's abstract blocks
M5 whole, so M6 lost half its tracks over every tile, bands included: about
450 free tracks against the 657 signals that cross tile 0. The router then
spilled the buses over the blocked area.

Fix
===

For global routing only, each tile is swapped to a copy of its abstract
without the M5 obstruction, and the cluster blocks M5 over each tile with a
block obstruction instead (``flow/scripts/route_master.tcl``). Both are hard
blockages to the router; only the halving goes. The tiles are swapped back
before detailed routing, which reads the true abstract.

Trial
=====

On the r07 clock-tree database with the same adjustments (0.25 on M2 to M7,
0.10 on M6), 30 congestion iterations on 2 threads:

==========================  ============  ============
Figure                      r07           with the fix
==========================  ============  ============
M6 resources, original      1,973,399     3,217,923
Overflow                    188,358       5
M6 usage                    33%           26%
Run time                    -             31 min
==========================  ============  ============

The five overflows left were on M2 in the middle channel beside tiles 0
and 1. The stage itself runs 50 iterations.
