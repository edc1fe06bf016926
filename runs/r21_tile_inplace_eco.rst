.. ============================================================================
.. r21_tile_inplace_eco.rst : slew repair that keeps every footprint
.. ============================================================================

==================================================
r21 and r22: Tile Slew Repair in Place
==================================================

Runs r19 and r20 grew or added buffers for run r17's one slew pin and
their detailed routes stopped near 420 markers after the first pass. These
two runs keep every cell's width and place, with the new stage
``tile_eco_footprint.tcl`` on r17's ``7_2_eco.odb`` and its extracted SPEF.

The edit
========

The pin ``place11784/A`` (329.6 ps at SS) is driven by ``place11785``, a
BUFx2 SLVT, over a 92 um net whose only load is the BUFx2 LVT
``place11784``. A sharper input slew does not help (129 ps in, 329.4 ps
out, read in sta). ASAP7 has no stronger buffer 0.27 um wide, but INVx3 is
0.27 um wide: the driver and its load become INVx3 SLVT and INVx3 LVT, two
inversions where there were two buffers, and the pin reads 286.9 ps. The
stage takes the same edit for every pin over 307.2 ps (320 ps less 4%)
whose driver and only load are buffers; three other nets between 307.2
and 320 ps have no such edit and keep their cells:

==========================  ===================================  ==============
Net                         Edit                                 Slew (ps, SS)
==========================  ===================================  ==============
net11784                    place11785, place11784 to INVx3      329.6 to 286.9
net11550                    place11551, place11550 to INVx3      312.1 to 283.6
net10658                    none (BUFx5, no stronger of its      308.4
                            width)
readback/net9007            none (BUFx5)                         312.3
net15987                    none (BUFx24)                        309.4
==========================  ===================================  ==============

Flow timing is unchanged at the three figures' precision: setup +11.2 ps
at SS, hold +7.3 ps at FF (the edited paths end at context memory write
data with over 300 ps of slack either way); no pin over 320 ps.

r21: the pairs' nets routed again
=================================

The first version of the stage removed the wires of the six nets on the
four cells and kept the guides of the tile's global route for every net.
The router's first pass ended with 146 markers (about 40 minutes on 5
threads beside the cluster's sign-off run), and its second pass reached 0
at its end. The run was stopped by hand at that moment, before it wrote
its database, as the in-place check below had made the route unneeded.

r22: no route at all
====================

BUFx2 and INVx3 put their input on the same M1 bar and their output on the
same M1 frame. On r17's routed tile, each of the eight pins' V1 pads lies
on the new cell's pin of the same name: seven on the shared shapes, and
``place11785/A``'s pad abuts the INVx3's input bar (BUFx2 had a short stub
there). A probe swapped ``place11785`` and ``place11784`` alone, finished,
streamed the GDS, and ran six sign-off checks on it (``signoff run
--only routing,lvs,electrical,equiv,drc,slack``): equiv, lvs, routing and
slack pass, drc passes (73 of 361 windows), and electrical has no
failing item (it failed only on the pending row for the pin, now
removed). Parasitics was not among the six, and is
where the abutting pad fails (run r23).

The stage checks this geometry itself: a net keeps its wires when every
M1 shape of its wiring inside the changed cell lies on the new cell's pin
of the same name and keeps the M1 spacing to every other pin and
obstruction; any other net loses its wires and goes to the detailed
router on its global-route guides (r21's path). Its bad input,
``ECO_CHECK_BAD = 1``, mirrors the changed cells so that old input wires
land on the output side: the check refused all 6 nets and the stage
stopped (log line ``bad input: the check refused 6 nets``). Its first
version took an abutting pad as on the pin and kept all 8 pins' wires;
sign-off's extraction then read ``net11785`` as open (run r23), so it now
asks for overlap, and that one net is routed (run r24). Both are recorded
in ``r23_tile_signoff.rst``.
