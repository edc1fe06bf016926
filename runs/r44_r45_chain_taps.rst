.. ============================================================================
.. r44_r45_chain_taps.rst : new build folder, channel 0 taps
.. ============================================================================

==================================================
Runs r44 and r45: New Build Folder, Channel 0 Taps
==================================================

1. The chain (run r44)
======================

``make signoff SIGNOFF_ARGS=--record`` started in a new, empty build
folder at commit ``a6428ee`` on 15 cores: the tile's flow on 8 threads
beside the cluster's placement on 7, then the tile's whole sign-off beside
the cluster's back end. The tile's whole ``--record`` run gives
``SIGNOFF PASS`` with 28 checks, and every figure that it writes to
``runs/signoff.csv`` equals run r37's, so the file is unchanged.

::

   figures: ... synth_cells=42616 die_area_um2=34969 ... power_mw=49.847
   period_ns=1 setup_slack_ns=0.017592 hold_slack_ns=0.007382 ...
   SIGNOFF PASS emu_tile: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The tile's detailed route took 3 h 07 min, against 84 min for r37, while
the trial of section 3 ran beside it on the other 7 cores. The stage
times are in the build folder's ``stage_times.txt``.

The limits now plan 27,000 cells for the tile and 15,000 for the column.
Sign-off's size check counts cells without buffers and ties, and passes
both levels.

::

   tile     38721 cells (at most 40500), buffers and ties aside; 27000 planned
   column   15753 cells (at most 22500), buffers and ties aside; 15000 planned

2. Bus repeaters on well taps
=============================

``flow/scripts/scan_track_report.tcl`` measures the repeaters' rows, the
slot order on the shared hop tracks and the hop 0 nets (design review,
DR-43, DR-44 and DR-47). On the chain's first cluster placement, 702
repeaters of channel 0 stood off their band track's row, where none was
expected, and none in channels 1 to 3.

::

   off their track's row: 702 (0 expected), 10 of them scan or broadcast repeaters
   off their track's row by channel: channel 0 702, channel 1 0, channel 2 0, channel 3 0
   intended places that hold a well tap: channel 0 219, others 0

The rows of channel 0 run on from the column, and the column's tap column
at x = 49.9 um stands in channel 0's first repeater slot in every other
row. The legalizer moved the repeater there and pushed its neighbours up
to three rows (0.81 um) away, so their pins sat up to six M6 tracks off
the track of their segment over tile column 0, where all of r43's slew
misses lie. The repeater step now passes over a slot that holds a tap.
On the new placement no repeater is off its row, and 3,860 of 3,868 track
repeaters stand where the step put them. The slot order on the 16 shared
hop places is right (arriving repeater west of the leaving one, DR-44),
and no hop 0 buffer stands in channel 0 (DR-47).

The chain took the change at its cluster back end, which placed the
cluster again. Its global route passed the gate at -57.2 ps (gate
-60 ps), with no bus net off the band (0 of 6,842) and hold at +20.0 ps.
The detailed route, ECO, GDS and the cluster's sign-off had not ended
when this record was written.

3. Trial route (run r45)
========================

The changed placement was routed in a scratch build folder on the
global-routed tile's views, with the setup gate lifted there only. Global
route read -71.6 ps, and the same database read again gave -58.6 ps on
``rst_n`` into the slave's read-data registers, the paths that have held
the gate since run r30. The detailed route ended with 0 markers after
2 h 17 min.

The sawtooth crossings of r43 are not gone. ``flow/scripts/band_hops.tcl``
counts the M6 to M7 vias of every repeater net (``r45_band_hops.txt``):
20 of 4,280 have more than 8, up to 190 on tile 3's
``net_out_sel[70]`` (r43's 347.2 ps pin) and 146 on tile 7's hop 4 scan
net. Their repeaters stand in channels 1 to 3 (x = 240 to 637 um, by
the names), so these crossings are not confined to tile column 0.

The worst of them, from tile 3's ``net_out_sel[70]`` repeater at
x = 637.4 um to the one at 439.7 um (y = 278.1 um), runs on M6 at
y = 278.288 um in pieces of about 4 um with a period of 8.0 um
(441.744, 449.680, 457.680, 465.680 um and on), and in the gaps on the
adjacent track 0.128 um below, joined by M7 jumpers of one track. No other
repeater net has an M6 point on either track between x = 440 and 470 um,
so the pieces are not traded with a neighbour bus net. Over tile 2 the
nearest fixed M6 is the tile's VSS and VDD strap pair at y = 276.716 to
277.388 um, 0.77 um below the lower track, and no supply wire of the
cluster lies on M6 or M7 within x = 495 to 515 um and 0.5 um of the two
tracks. The pieces match the detailed router's workers instead: its
gcell step is 0.57 um (``GCELLGRID X 0 DO 1466 STEP 570``), and a worker
of 7 gcells spans 3.99 um, the length of each piece (3.89 to 4.04 um). The
likely cause is therefore that neighbouring workers put the net on
different tracks of its guide, each worker's choice being as cheap as the
other, and join them at the boundary. This was read from the figures and
not tested. A reroute of the listed nets alone by an ECO, or guides one
track high for the band's nets, would test it.

4. Not run
==========

* The cluster's detailed route, ECO and sign-off of r44 (still running).
* Sign-off's electrical check on the trial, which has no GDS.
* The cause of the sawtooth routes.
* ``band_hops.tcl`` on r43, which would say whether the tap change
  altered the number of sawtooth crossings. It fails, as it must, on a
  database without repeater nets.
