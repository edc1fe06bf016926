.. ============================================================================
.. r12_tile_eco.rst : post-route ECO of the tile
.. ============================================================================

=================================
r12: Tile Post-Route ECO
=================================

The routed tile of run r10 missed setup by 30.7 ps at SS on 5 endpoints,
hold by 4.1 ps at FF on 26 ``net_out_sel`` port registers, and the 320 ps
slew limit on 67 pins. Two ECOs were run on ``7_route.odb``.

Buffer ECO, stopped
===================

The first ECO repaired with buffers and routed the changed nets again:
``repair_design`` with a 280 ps slew target, ``repair_timing`` with 15 ps
of setup margin and 8 ps of hold margin, legalizing with every unchanged
cell locked, the wires of the 383 touched nets destroyed, then
``global_route -end_incremental`` and ``detailed_route`` on 4 threads.
Repair met its targets (setup +15.9 ps with margin, hold +8.1 ps, 63 slew
and 122 hold buffers, 194 instances added, resized or moved). The detailed
route did not converge. Its first iteration read 525,679 guides, routed
the first 20% of the die with no marker and then reported::

    Completing 30% with 1138522 violations.
    Completing 50% with 1138522 violations.
    elapsed time = 00:24:35, memory = 24965.84 (MB).

The repeated markers came from a few nets (51 on ``net13210`` alone, all
M3 at x = 137 to 138 um, y = 49.7 to 50.3 um), each with the router's
warning that it could not add marker cost. At 26 GB the run threatened the
cluster's detailed route beside it and was stopped. Its cause was not
found.

Threshold-swap ECO
==================

LVT and SLVT cells of one name share their footprint and pin shapes, so a
swap leaves every wire in place and needs no routing. ``tile_eco.tcl``
now makes only such swaps, with its own OpenRCX extraction, which read
the same worst slacks as sign-off's run r10 (-30.7 ps and -4.1 ps).

* Slew. The driver of every pin over 290 ps at SS takes its SLVT twin.
* Setup. Every LVT cell on a path under +10 ps at SS takes its SLVT twin,
  round by round.
* Hold. The register of a missing endpoint, then its clock leaf buffer,
  takes its SLVT twin, and the swap is undone unless hold TNS improves
  with no worse worst slack at either corner.

The first version looked cells up by their odb names, which keep the
netlist's escaped brackets, so every register was skipped. The script now
finds cells through the timer. The swaps are listed in
``build/emu_tile/reports/eco_swaps.txt``.

=====================  ==========  =============
Figure (OpenRCX)       r10         r12
=====================  ==========  =============
Setup WNS at SS        -30.7 ps    +15.7 ps
Setup TNS at SS        -60.8 ps    0
Hold WNS at FF         -4.1 ps     -3.6 ps
Hold TNS at FF         -50.6 ps    -17.2 ps
Slew over 320 ps (SS)  67 pins     29 pins
Worst slew at SS       415 ps      365 ps
Slew drivers swapped               74
Setup cells swapped                42
Hold cells swapped                 13 registers
=====================  ==========  =============

The first sign-off run on this ECO failed ``routing`` (9,730
corner-spacing markers on M2 to M6) and ``lvs`` (5 wires of the database
missing from the GDS). The ECO had extracted its own parasitics in the
session that wrote ``7_2_eco.odb``, and extraction drops the router's patch
shapes from the database. Extraction now runs in a session of its own
(``tile_eco_extract.tcl``), and the ECO reads its SPEF. The swaps came out
the same, and both checks passed on the next run.

All seven clock leaf swaps were undone, each because it worsened the
worst hold slack by 0.1 to 0.2 ps: the same leaf clocks the launching
registers of other short paths.

Open
====

Hold at FF and the remaining slew pins need buffers, and buffers need a
detailed route that converges. The ECO route is the next step, with the
stalled region examined first. A slower RVT twin on the short hold paths
would need the RVT Liberty, LEF and GDS in every tool that reads the tile,
which are not there yet.
