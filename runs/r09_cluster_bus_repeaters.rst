.. ============================================================================
.. r09_cluster_bus_repeaters.rst : cluster placement for the band
.. ============================================================================

=================================================
r09: Cluster Placement, Bus Repeaters and Chains
=================================================

The cluster was placed again with the column's flops in the scan chains,
and its far-tile buses were looked at before routing.

Column scan
===========

``stitch_column_scan.tcl`` cuts the column's 2,783 scan flops into eight
slices by height and puts slice k, snaked west to east and back, between
``scan_in[k]`` and the hop 0 lockup latch of chain k. The north slices feed
chains 0 to 3, which run through the north row. Each chain now holds 347 or
348 column flops, five lockup latches and four tile chains. No chain ends on
a column flop.

Initial overflow
================

With the router's view of the band fixed (run r08), a global route with no
congestion iterations on the re-placed cluster (clock tree with the early
tile views) still started from about 110,000 overflows. They were not in
the bands but over tiles 0 and 4 near the middle channel, on nets inside
the input stations. Two causes were found:

* The timing-driven global placement kept the 5,344 buffers of its repair
  pass (``Timing-driven iteration 1/2, virtual: false``). They joined no
  fence, and the legalizer put them in the channels wherever their Steiner
  points fell. A select bit of tile 3 then ran from tile 3's pin west to
  channel 1, back east to a buffer at tile 3's pins, then to the middle
  channel and the column: 13 buffers and -939 ps after the clock tree.
* repair_design's own repeaters for the long nets landed in the middle
  channel or off the band, so that most segments had to turn over a tile.

Changes
=======

* ``global_placement -keep_resize_below_overflow 0``: the placer's repair
  buffers are not kept; repair follows the fence.
* ``bus_repeaters.tcl``: every two-pin net between the column and a tile
  in the third or fourth column gets a BUFx4 in each channel that it
  crosses, at the tile pin's height (1,260 repeaters: one a net for tiles
  2 and 6, two for tiles 3 and 7). Each segment then runs straight along
  the band, about 200 um long. Timing repair at the cluster keeps them
  (``-skip_buffer_removal``).
* ``dangling_ties.tcl``: the 2,783 tie cells that the chain stitch left
  driving nothing are removed.

Result at placement
===================

At SS with placement parasitics and an ideal clock, setup is met except on
``scan_out[3]`` (-157.6 ps): the hop 4 latch of chain 3 stands beside tile
3, 650 um from its port, and its half-cycle path has a 100 ps budget
outside. The placement estimate uses the platform's 32 ohm/um for every
signal wire, where M6 has 11.9, so the long nets read slow until global
route assigns their layers.
