.. ============================================================================
.. r20_tile_resize_eco.rst : the slew pin's driver made larger, stopped
.. ============================================================================

=====================================================
r20: Tile Slew ECO by Larger Drivers, Stopped
=====================================================

Run r17's routed tile misses sign-off on one pin only (``place11784/A``,
329.6 ps at SS against 320). Run r19 added four large buffers and its
detailed route stalled at 89 markers. This run kept the cell count: a new
mode of ``tile_eco_buffers.tcl`` (``ECO_MODE = resize``) makes each buffer
or inverter that drives a pin over the 307.2 ps target (4% margin) the
smallest larger size of its own kind and flavour that brings its net under
the target, on r17's extracted SPEF. The stage ran on r17's
``7_2_eco.odb`` in a folder of its own, on 4 threads beside the cluster's
whole sign-off run.

Edits
=====

A first attempt stopped on a BUFx24 (``wire15992``, 309.4 ps) that no size
could bring under the target; such a net now keeps its driver when it is
under the 320 ps limit. The second attempt resized four drivers:

====================  ===================  ====================  ===========
Driver                From                 To                    Slew (ps)
====================  ===================  ====================  ===========
place10659            BUFx5 SLVT           BUFx6f SLVT           301.1
readback/place9008    BUFx5 SLVT           BUFx6f SLVT           304.4
place11551            BUFx2 SLVT           BUFx3 SLVT            262.7
place11785            BUFx2 SLVT           BUFx3 SLVT            266.8
====================  ===================  ====================  ===========

Flow timing after the edits: setup +11.2 ps at SS, hold +7.3 ps at FF, no
pin over 320 ps (26 over 300). Detailed placement kept a free site each
side of the four cells; 8 nets lost their wires and 54,251 kept theirs
(without guides).

Detailed route, stopped
=======================

The router's first pass reported 0 markers over its first fifth and then
rose in four steps, one for each resized cell, to 422 at its end (35
minutes on 4 threads), as run r19's four added buffers had left 415. The
run was stopped early in its second pass. The markers come with cells
that grow under their neighbours' wires, whatever their size, so the next
attempt (run r21) keeps every footprint.
