.. ============================================================================
.. r23_tile_signoff.rst : the tile's final database from the in-place ECO
.. ============================================================================

=====================================================
r23 and r24: Tile Slew ECO in the Chain, Sign-off
=====================================================

``tile_eco_footprint.tcl`` (run r21's record) is now a stage of the flow:
``7_2_eco.odb`` (threshold swaps) goes to ``7_3_eco.odb`` (in-place slew
repair), and ``tile_finish.tcl`` starts from it. The buffer ECO of runs
r16, r19 and r20 (``tile_eco_buffers.tcl``) writes ``7_3_eco_buffers.odb``
and stays outside the chain. Both runs start from run r17's routed tile
(``make tile-backend`` rebuilt only the stages after ``7_2_eco.odb``).

r23: wires kept on abutting pads
================================

The first version of the stage's check took a via pad that abuts the new
pin as joined, and kept the wires of all eight pins. The whole sign-off run
(``signoff run signoff/emu_tile.toml -j 12 --record``, 23 min) passed 27
checks, among them lvs, routing, drc, electrical (no pin over the slew
limit), slack, clocks and ir, and failed ``parasitics``: ``net11785``, the
net into ``place11785/A`` whose pad abuts the INVx3's input bar, has only
partial parasitics at all three corners (read as open). The joint that
the layout trace accepted is not one that extraction accepts, so the check
now asks for overlap, and such a net goes to the router.

r24: one net routed
===================

With overlap required, seven pins keep their wires and ``net11785`` (the
driver's input, which also feeds context memories 3 and 7) loses its wires
and is routed on its global-route guides. On 10 threads the router took
about 35 minutes (the stage's log: 80, 72, 72, 7, 7 and 0 markers after
its six passes). ``make tile-backend`` then rebuilt the finish, GDS,
pictures and views from it.

The whole sign-off run (``-j 14 --record``, 21 min) reads **SIGNOFF PASS**:
28 checks pass, and frozen, antenna, rebuilt, levels, faults and record
have nothing to judge. Its figures (``runs/signoff.csv``):

=====================================  ============================
Figure                                 r24
=====================================  ============================
setup slack, SS                        +17.6 ps
hold slack, FF / SS                    +7.4 ps / +13.0 ps
slew                                   no pin over 320 ps
port register skew to the mean, SS     23.2 ps
static IR drop (worst rail)            0.92%
power, workload at TT                  50.6 mW
utilization                            53.2%
DRC (73 of 361 windows), LVS, routing  clean
=====================================  ============================

The cluster's ``levels`` check, run alone on the cluster's GDS streamed
again with r24's tile GDS (``--only levels``), passes its tile item; it
failed only on its pending row, now removed. The cluster's last whole run
(r18) was made with r17's tile.
