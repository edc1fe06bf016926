# ==============================================================================
# band_spacing.tcl : closed band tracks over tile columns 1 and 2
# ==============================================================================
# A far bus segment runs one tile pitch on M6 from repeater to repeater,
# and its slew at sign-off follows its neighbours on the two tracks beside
# it. In run r38 at SS, segments of 180 to 199 um read a mean of 119 ps
# with neither neighbour track used, 218 ps with one and 300 ps with both;
# a segment with both neighbours holds about 23 fF of coupling to each of
# the 53 fF on it (2.6 kOhm). The global router keeps each net in its gcell
# row, but the detailed router packs the nets of a row side by side, so
# that 62% of the segments over tile column 0 and 23% over tile column 1
# had both neighbours, and all of sign-off's slews over 320 ps at SS that
# were not detours were such segments. M6 allows no wider wire than the
# default below 0.16 um (its width table), and the band's tracks are too
# few over tile column 0 (634 nets a row on 899 free tracks) for a spacing
# rule on every net.
#
# Over tile columns 1 and 2 a row's band carries 424 and 219 nets. There,
# for the detailed route only, in each run of free tracks between the
# tile's straps, the track beside the lower strap and every third after it
# are closed by an obstruction the width of a wire, and the last where it
# would otherwise lie between an open track and a strap; from the band's
# lower edge the third track is the first closed. Each segment then has
# one neighbour at most, a strap counted as one. A track stays open where
# closing it would leave its gcell row fewer open tracks than the global
# route put nets through that row over the tile. Seen by the global
# router, the closures left its rows over tile column 1 with 5 or 6 open
# tracks for up to 6 nets, and after hold repair its incremental route
# moved 18 bus nets off the band (setup -362.7 ps at SS, run r39's trial
# in its own folder). The obstructions stand over the tiles only, 2 um
# inside their edges, so that the channels where the nets turn down to
# their repeaters stay open, and they are removed again before the
# detailed-route stage writes its database.

# Creates the obstructions in the current block, which holds the global
# route's guides; returns their count.
proc band_spacers_create {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set m6    [$tech findLayer M6]
  source flow/scripts/tile_geometry.tcl
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {emu_tile emu_tile_route}} { lappend tiles $inst }
  }
  set lefts [lsort -unique -integer [lmap inst $tiles { [$inst getBBox] xMin }]]
  if {[llength $lefts] != 4} { error "band spacers: expected four tile columns, found [llength $lefts]" }
  set grid [$block findTrackGrid $m6]
  if {$grid eq "NULL"} { error "band spacers: no M6 track grid" }
  set track_ys  [lsort -integer -unique [$grid getGridY]]
  set pitch     [$m6 getPitch]
  set half      [expr {[$m6 getWidth] / 2}]
  set clearance [expr {$half + [$m6 getSpacing]}]
  set inset     [ord::microns_to_dbu 2.0]
  set count 0
  foreach inst $tiles {
    set box    [$inst getBBox]
    set column [lsearch -exact $lefts [$box xMin]]
    if {$column ni {1 2}} continue
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    if {$mirrored} {
      set low  [expr {[$box yMax] - [ord::microns_to_dbu $band_top]}]
      set high [expr {[$box yMax] - [ord::microns_to_dbu $band_bottom]}]
    } else {
      set low  [expr {[$box yMin] + [ord::microns_to_dbu $band_bottom]}]
      set high [expr {[$box yMin] + [ord::microns_to_dbu $band_top]}]
    }
    # The tile's own M6 shapes in the band (its straps), placed
    set blocked {}
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $m6} continue
          if {$mirrored} {
            set y0 [expr {[$box yMax] - [$shape yMax]}]
            set y1 [expr {[$box yMax] - [$shape yMin]}]
          } else {
            set y0 [expr {[$box yMin] + [$shape yMin]}]
            set y1 [expr {[$box yMin] + [$shape yMax]}]
          }
          if {$y1 > $low && $y0 < $high} { lappend blocked [list $y0 $y1] }
        }
      }
    }
    set free {}
    foreach ty $track_ys {
      if {$ty - $clearance < $low || $ty + $clearance > $high} continue
      set clear 1
      foreach span $blocked {
        if {$ty + $clearance > [lindex $span 0] && $ty - $clearance < [lindex $span 1]} { set clear 0; break }
      }
      if {$clear} { lappend free $ty }
    }
    # Nets that the global route takes across the tile on M6, by gcell row
    set x0 [expr {[$box xMin] + $inset}]
    set x1 [expr {[$box xMax] - $inset}]
    set guides {}
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $m6} continue
        set rect [$guide getBox]
        if {[$rect xMin] > $x0 || [$rect xMax] < $x1 || [$rect yMax] <= $low || [$rect yMin] >= $high} continue
        lappend guides [list [$net getName] [$rect yMin] [$rect yMax]]
      }
    }
    if {[llength $guides] == 0} { error "band spacers: no M6 guide crosses [$inst getName]" }
    set gcell [tcl::mathfunc::min {*}[lmap guide $guides { expr {[lindex $guide 2] - [lindex $guide 1]} }]]
    set demand [dict create]
    foreach key [lsort -unique [concat {*}[lmap guide $guides {
        lassign $guide name y0 y1
        set keys {}
        for {set y $y0} {$y < $y1} {incr y $gcell} { lappend keys [list $name $y] }
        set keys
      }]]] {
      dict incr demand [lindex $key 1]
    }
    set open [dict create]
    foreach ty $free { dict incr open [expr {$ty / $gcell * $gcell}] }

    # Runs of free tracks one pitch apart, between straps or the band's
    # edges; a strap beside a track couples to it as a wire would, while
    # the tile's M6 beyond the band's edges is no neighbour to the
    # cluster's extraction, which sees it only as an obstruction
    set runs {}
    set previous ""
    foreach ty $free {
      if {$previous eq "" || $ty - $previous != $pitch} { lappend runs {} }
      lset runs end [concat [lindex $runs end] $ty]
      set previous $ty
    }
    set closed 0
    set kept 0
    set last [expr {[llength $runs] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
      set run    [lindex $runs $index]
      set length [llength $run]
      set start  [expr {$index == 0 ? 2 : 0}]
      for {set i 0} {$i < $length} {incr i} {
        set strap_end [expr {$index < $last && $i == $length - 1 && $i % 3 != $start && ($i - 1) % 3 != $start}]
        if {$i % 3 != $start && !$strap_end} continue
        set ty  [lindex $run $i]
        set row [expr {$ty / $gcell * $gcell}]
        set nets [expr {[dict exists $demand $row] ? [dict get $demand $row] : 0}]
        if {[dict get $open $row] - 1 < $nets} { incr kept; continue }
        dict incr open $row -1
        odb::dbObstruction_create $block $m6 $x0 [expr {$ty - $half}] $x1 [expr {$ty + $half}]
        incr closed
      }
    }
    set fullest [tcl::mathfunc::max 0 {*}[dict values $demand]]
    puts [format "band spacers: %s (tile column %d): %d free M6 tracks in the band in %d runs, %d closed, %d open, %d kept open for the global route's %d nets (at most %d a gcell row)" \
        [$inst getName] $column [llength $free] [llength $runs] $closed [expr {[llength $free] - $closed}] \
        $kept [llength [lsort -unique [lmap guide $guides { lindex $guide 0 }]]] $fullest]
    incr count $closed
  }
  if {$count == 0} { error "band spacers: no track closed" }
  return $count
}

# The block's M6 obstructions (the cluster has no other); with remove set,
# they are destroyed. Stops unless their count is the one given.
proc band_spacers_check {expected {remove 0}} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set count 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne $m6} continue
    if {$remove} { odb::dbObstruction_destroy $obstruction }
    incr count
  }
  puts "band spacers: $count M6 obstructions [expr {$remove ? {removed} : {found}}]"
  if {$count != $expected} { error "band spacers: $count M6 obstructions in the database, $expected made" }
}
