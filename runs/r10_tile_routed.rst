.. ============================================================================
.. r10_tile_routed.rst : the tile detail-routed, filled and extracted
.. ============================================================================

=================================
r10: Tile Routed to GDS
=================================

The tile was routed on the current placement and clock tree (run r06),
with M2 to M6 for signals and clock and a 0.10 layer adjustment, on 8
threads.

Global route and repair
=======================

Global route ended with no overflow (M2 33%, M3 38%, M4 19%, M5 19%, M6
29% used; 668 mm of wire). Repair at global route added 101 slew buffers,
36 setup buffers and 320 hold buffers, and a second slew pass 25 more.
After repair, with global-route parasitics: setup +1.3 ps at SS, hold -6.7
ps, no TNS.

Detailed route
==============

29 iterations, 2 h 56 min on 8 threads (20.9 GB peak). Markers after each
iteration:

=========  ======  ======  ======  =====  =====  =====  ====  ====  ===
Iteration  0       1       2       3      4      8      12    16    28
Markers    32,811  9,845   8,879   1,751  737    311    81    17    0
=========  ======  ======  ======  =====  =====  =====  ====  ====  ===

The last markers stood for ten iterations at 17 and below, at the mouth of
the pin channel between memories 6 and 0 (x = 53 to 56 um), mostly M3
spacing to the core grid's M2-to-M5 via stacks and M2 and M4 shorts beside
the memories' pins. The route ended with no marker: 582 mm of wire and
655,899 vias, 80.8 mm of it on M6 and none in the reserved band.

Finish
======

``tile_finish.tcl`` removed 2,711 tie cells that the chain stitch had left
driving nothing, placed 491,539 fillers (both flavours; an SLVT cell needs
an SLVT filler beside it) and extracted with OpenRCX.

===========================  ============
Figure (OpenRCX extraction)  Value
===========================  ============
Setup WNS at SS              -30.7 ps
Setup TNS at SS              -60.8 ps
Hold WNS at FF               -4.1 ps
Hold TNS at FF               -50.6 ps
Setup WNS at FF              +123.9 ps
Hold WNS at SS               +27.8 ps
Router markers               0
M6 signal wires in the band  0
===========================  ============

The worst setup path runs from the context register into a LUT result
register; the next ones from ``advance_d1`` into the read-back register.
The worst hold endpoints are ``net_out_sel`` port registers fed from the
context register. A timing ECO on the routed database
(``tile_eco.tcl``) is the next stage.

ECO trial
=========

A first timing ECO (``tile_eco.tcl``: extraction, repair_timing for setup
and hold, legalizing with the unchanged cells locked, the wires of the
touched nets destroyed, incremental global route, detailed route) changed
62 instances and 125 nets. Its detailed route, in a session beside the
cluster's detailed route and the tile's sign-off run, reported 1,166,567
markers at 30% of its first iteration and grew to 24.6 GB before the
machine stopped it. It is not in the flow's chain: the finish reads
``7_route.odb``.
