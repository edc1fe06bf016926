.. ============================================================================
.. r46_band_straighten.rst : sign-off chain in a new build folder, band straighten stage
.. ============================================================================

=====================================================
r46: sign-off chain again, band straighten ECO stage
=====================================================

1. Chain
========

The build folder was empty again (a new machine), so ``make signoff
SIGNOFF_ARGS=--record`` started from nothing at commit ``3bd37ae``; the
commits made while it ran change no tile stage and no stage of the
cluster up to placement. Stage times (``build/stage_times.txt``):

::

   tile global place          658 s
   tile global route        3,342 s   (repair included)
   tile detailed route     10,477 s   (8 threads, 0 violations at the end)
   tile ECO, footprints     2,603 s
   cluster place              630 s   (global place and legalisation, 7 threads)

The tile's detailed route took 2 h 55 min on 8 threads with no other run
beside it for most of that time; r37's 84 min was not met on this
machine, and r44's took 3 h 07 min. From iteration 9 on, with 504
violations left, each iteration ran about 4 to 5 minutes on one core.

When the tile's views were written the chain was stopped and started
again at commit ``4adc732``, so that the cluster's tree, route and finish
run on 12 threads and the tile's sign-off on 3 beside them (the cluster's
detailed route is the chain's longest step). Every stage before was up to
date and was not run again; the tile's early SS view, whose stage the
stop cut, was deleted and made again.

The tile's whole ``--record`` sign-off run (3 threads, beside the
cluster's back end) ends SIGNOFF PASS with 28 checks, and leaves
``runs/signoff.csv`` unchanged: every recorded figure equals r37's and
r44's (``r46_tile_signoff_excerpt.txt``). Its drc check took 4,526 s.

The cluster's global route passed its gate at -57.2 ps, as in r44.

2. Band straighten stage
========================

Run r45 left 20 repeater nets with more than 8 V6 vias, in a sawtooth
between two adjacent M6 tracks (``r44_r45_chain_taps.rst``). The stage
``7_route_straight`` (``flow/scripts/band_straighten.tcl``,
``band_straighten_stage.tcl``) now stands between the detailed route and
the DEF round trip. For each such net it finds the jumpers (M7 segments
one M6 track pitch long with a V6 via of the net at both ends), removes
the M6 pieces and all jumpers but, where the net leaves on the other
track, the last, and lays one M6 wire on the track that the net holds
west of the first jumper. A net is left as it was, and listed with its
reason, where its jumpers join more than two tracks, where it has any
other M6 or M7 shape or V5 or V6 via between the first and last jumper,
where its wire would not stay in one piece, where its wire names a pin or
a non-default rule, or where the new wire would come within the M6
spacing (0.032 um across tracks, 0.05 um along one) of any shape of
another net, a special wire, an obstruction or a placed master's M6
geometry.

Checks run on the stage:

* ``make band-straighten-test`` on drawn crossings: a crossing that leaves
  on its first track goes from 12 V6 vias to 0, one that leaves on the
  other from 10 to 2, both in one piece; one with another net's M6 wire on
  the track it would take (the bad input, where straightening would
  short) and one with a V5 via between its jumpers are kept; a wire
  written with a junction decodes to its shapes. All pass.
* On a routed ORFS block (the platform's gcd design, routed in a scratch
  folder), every one of its 431 wires decodes, each in one piece, and
  every wire without a non-default rule re-encoded by the stage gives a
  DEF identical to the original. The first version could not read
  patches: the decoder's ``getRect`` takes references that Tcl cannot
  pass, so 290 of the 431 wires failed; patches are now read from the
  wire's own opcode stream.

3. Cluster route and the stage on it
====================================

The cluster's detailed route ended with 0 violations in 4,272 s on 12
threads (r45: 2 h 17 min on 7 beside the tile's route). The stage then
stopped the chain: its special-wire branch called a method that a
special box does not have (``getBox``); the test had no special wire.
With that mended the back end was started again by hand
(``make cluster-backend THREADS=12``) from the routed database.

On r46's route the stage finds 19 repeater nets with more than 8 V6 vias
(1,700 in all; worst 190 and 184 on two segments of tile 3's
``net_out_sel[70]``, then 166 on tile 7's ``net_out_sel[68]`` and 148 on
tile 7's hop 4 scan net) and straightens **none** of them. Read on the
worst net, the sawtooth is not the one the stage was drawn for. The
net runs on its upper track (y = 278.288 um) and every 3.9 to 4.0 um
drops for 0.128 um of M6 onto the track below (278.160 um), with an M7
jumper at each end of the drop (two jumpers 0.128 um apart, not one
jumper each 4 um), and in places a V5 via down to M5 inside the crossing
(x = 445.788 um). The M6 grid of the cluster has a pitch of 0.064 um, so
the jumpers are two grid pitches long; the stage took one pitch, so the
first run on the chain listed every net with "fewer than two jumpers".
With jumpers of one or two pitches (this commit) the stage still keeps
all 19 (``r46_band_straighten.txt``): 14 still have fewer than two
jumpers of that form, 3 hold a zero-length M7 wire inside the crossing,
1 a V5 via and 1 has another net's shape within the M6 spacing of its
straight wire. The drops of about 0.13 um every 4 um point at something
on the upper track at each worker boundary that the detailed router
steps round; what it is was not found. A read of every shape from
x = 445.6 to 445.9 um and y = 278.0 to 278.5 um on M5 to M8 (every
net's wire, every special wire, every instance) finds, besides the net
itself, only a cluster VDD strap on M7 (x = 445.296 to 445.840 um), the
cluster's M1 and M2 rails of a channel row, and another bus net on M6
two tracks up (y = 278.480 um). No other shape lies on the upper track
there: the net leaves that track at x = 445.692 um for 0.096 um, through
M5 rather than M7 since the strap holds M7 above it.

The back end on the unchanged route (the stage passes the database
through) gave, in the flow's own ECO timing on the extracted route
(``7_3_eco.log``): setup -41.2 ps at SS before and after the ECO's swaps
(r43: 0.0 ps after them), hold +25.2 ps at SS and +14.9 ps at FF, 482
pins over the ECO's 290 ps slew target with 481 drivers swapped to SLVT,
and one pin over 320 ps after the swaps: tile 7's hop 4 scan repeater
input at 339.1 ps, on one of the listed sawtooth nets. These are the
flow's figures, not sign-off's. The three worst setup endpoints are scan
hops from the column's lockup latches into the tiles' ``scan_in``
(-41.2 ps into tile 1's ``scan_in[2]`` from chain 2's hop 1 latch,
-39.3 ps tile 1's ``scan_in[1]``, -35.5 ps tile 6's ``scan_in[2]``),
read with the flow's constraints, which leave ``scan_en`` free; these are
the hops that the global-route gate leaves out. How sign-off's modes
read them on this route was not run.

Not run: the cluster's finish, GDS and sign-off and the layout checks on
r46 (the session ended during the finish), so sign-off's electrical and
slack checks on this route are not known.
