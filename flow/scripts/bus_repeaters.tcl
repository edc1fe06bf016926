# ==============================================================================
# bus_repeaters.tcl : repeaters for the tiles' buses, in the channels
# ==============================================================================
# The buses between the column and tiles 1 to 3 of each row cross the
# nearer tiles in the reserved M6 band (specification section 7). Each
# two-pin net between the column and a tile gets a repeater in every
# channel from the tile's own (west of it) to channel 0 (between the
# column and tile column 0), at its tile pin's height, so that every
# segment runs straight along the band, one tile pitch at most:
#   - the repeater beside the tile's pin gives the tile the load that its
#     budget assumes, and not a tile pitch of wire;
#   - the repeater in channel 0 takes the bus over tile 0 to the column.
#     Without it, the global router took some of the last segments down
#     the channel and along the middle channel on M2, and repair_design's
#     buffers there moved off the band: one such segment took 300 ps at SS
#     (run r15, first global route).
# The near tiles' (tiles 0 and 4) nets get one repeater, in channel 0, of
# the smaller cell: their buses are short and miss hold, not setup.
# Left to repair_design, the repeaters landed wherever the Steiner tree
# put them and were legalized into the middle channel or the channels off
# the band, and the global router then started from 110,000 overflows over
# the tiles (run r09). Timing repair at the cluster runs with
# -skip_buffer_removal so that they stay; set_dont_touch would stop
# repair_design and hold repair from buffering before them (RSZ-3006).
#
# Heights and sides (run r33). At the tile pins' heights the far nets
# crowded the band rows beside the tile's M6 straps, and the global router
# moved some of them up to 37 um along the channels on M3 and M5: sign-off
# read up to 525 ps of slew at SS on their repeaters' inputs (run r32). A
# segment that stayed straight still read 330 to 340 ps over tile column
# 0, where 635 nets share 899 tracks a band: 46 of its 55 fF was coupling
# to the tracks on either side. So each far net gets a track of its own:
# the band's M6 tracks clear of the tile's straps are shared out evenly,
# in the order of the nets' pin heights (ties by tile column), and every
# repeater of the net stands at its track's height, so that the net needs
# no jog between channels and about one track in three stays empty. And
# the repeaters stand at the channel's edge beside the busiest crossing:
# in channel 0 at its east edge, in the others at their west edge, which
# shortens the crossing of tile column 0 from 199 to about 190 um and
# leaves the others at one tile pitch. The near tiles' repeaters keep
# their pins' heights and the channel's middle.
#
# Scan nets over the tiles (run r40). The tiles' scan pins stand at one
# height in the band's lower part, and every scan hop crosses a tile: hops
# 1 to 3 from a tile's scan_out (west edge) to the next hop latch in the
# channel east of that tile, hop 4 from the far tile's scan_out to its
# latch in the column. Left to repair_design, their "wire" buffers stood
# wherever the Steiner tree put them, the hop 4 nets below the band, so
# that the global router took them into the band's lowest rows over the
# far buses' tracks and moved three of those buses 17 to 37 um along the
# band; at sign-off those three, and the three hop 4 nets, were six of the
# twelve slews over 320 ps at SS (run r39). So the scan nets get tracks
# in the same order: a hop 4 net is a far output of its tile (repeaters
# in channels 0 to 3), the hops 1 to 3 of a chain share one track (they
# cross different tiles) with a repeater in the channel on either side of
# the tile that they cross, and the scan enable's broadcast chain of each
# row (insert_broadcast_repeaters) gets a track of its own.
proc insert_bus_repeaters {cell near_cell} {
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "emu_tile"} { lappend tiles $inst }
  }
  # Tile columns west to east, and the channels' middles: channel k lies
  # west of column k. Channel 0, between the column and tile column 0, is
  # as wide as the others.
  set lefts [lsort -unique -integer [lmap inst $tiles { [$inst getBBox] xMin }]]
  if {[llength $lefts] != 4} { error "expected four tile columns, found [llength $lefts]" }
  set tile_width [[lindex $tiles 0] getBBox]
  set tile_width [expr {[$tile_width xMax] - [$tile_width xMin]}]
  set channel_x {}
  for {set k 1} {$k < 4} {incr k} {
    set west_edge [expr {[lindex $lefts [expr {$k - 1}]] + $tile_width}]
    lappend channel_x [expr {($west_edge + [lindex $lefts $k]) / 2}]
  }
  set channel_width [expr {[lindex $lefts 1] - [lindex $lefts 0] - $tile_width}]
  set channel_x [linsert $channel_x 0 [expr {[lindex $lefts 0] - $channel_width / 2}]]

  set inserted 0
  set skipped 0
  set repeaters {}
  set halo [ord::microns_to_dbu 1.0]
  set cell_width [[[ord::get_db] findMaster $cell] getWidth]

  # The tile pins to repeat, with their nets' far ends. A far entry's
  # first field is empty where it only takes a track: a chain's hops 1 to
  # 3 (key hop,ROW,CHAIN) and a row's scan enable (key bcast,ROW).
  set far_pins {}
  set near_pins {}
  set hop_nets {}
  set column_east [expr {[lindex $lefts 0] - $channel_width}]
  foreach inst $tiles {
    set column [lsearch -exact $lefts [[$inst getBBox] xMin]]
    if {$column < 0} { error "[$inst getName] stands in no tile column" }
    set row_y [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set name [[$iterm getMTerm] getName]
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$name eq "scan_en" && $column == 0} {
        lappend far_pins [list "" bcast,$row_y 0 $y $row_y]
        continue
      }
      if {[regexp {^scan_out\[(\d+)\]$} $name -> chain]} {
        set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        if {[llength $others] != 1 || [llength [$net getBTerms]]} { error "$name of [$inst getName] is not on a two-pin net" }
        set other [lindex $others 0]
        lassign [$other getAvgXY] found other_x
        if {!$found} { error "[$other getName] has no placed pin" }
        if {$other_x < $column_east} {
          # Hop 4, to the column
          lappend far_pins [list $iterm $other $column $y $row_y]
        } elseif {$other_x > [[$inst getBBox] xMin] + $tile_width / 2 && $column < 3} {
          # (global placement may leave the latch over the tile's east edge)
          # Hops 1 to 3, across this tile to the next latch
          if {$column == 0} { lappend far_pins [list "" hop,$row_y,$chain 0 $y $row_y] }
          lappend hop_nets [list $iterm $other $column $row_y $chain]
        } else {
          error "$name of [$inst getName] ends at x = [ord::dbu_to_microns $other_x] um, neither in the column nor east of the tile"
        }
        continue
      }
      if {[string match scan_* $name] || $name eq "clk"} continue
      set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      if {[llength $others] != 1 || [llength [$net getBTerms]]} { incr skipped; continue }
      set other [lindex $others 0]
      if {[[$other getInst] isBlock]} { incr skipped; continue }
      if {$column == 0} {
        lappend near_pins [list $iterm $other $column $y $y]
      } else {
        lappend far_pins [list $iterm $other $column $y [[$inst getBBox] yMin]]
      }
    }
  }

  # Each row's far nets onto its band's free M6 tracks, in order
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set grid [$block findTrackGrid $m6]
  if {$grid eq "NULL"} { error "no M6 track grid" }
  set track_ys [$grid getGridY]
  set clearance [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
  source flow/scripts/tile_geometry.tcl
  set assigned {}
  set ::bus_scan_tracks [dict create]
  foreach row_y [lsort -unique -integer [lmap pin $far_pins { lindex $pin 4 }]] {
    set row_tile ""
    foreach inst $tiles { if {[[$inst getBBox] yMin] == $row_y} { set row_tile $inst; break } }
    set box [$row_tile getBBox]
    set mirrored [expr {[$row_tile getOrient] eq "MX"}]
    if {$mirrored} {
      set low  [expr {[$box yMax] - [ord::microns_to_dbu $band_top]}]
      set high [expr {[$box yMax] - [ord::microns_to_dbu $band_bottom]}]
    } else {
      set low  [expr {[$box yMin] + [ord::microns_to_dbu $band_bottom]}]
      set high [expr {[$box yMin] + [ord::microns_to_dbu $band_top]}]
    }
    # The tile's own M6 shapes in the band (its straps), placed
    set blocked {}
    foreach mterm [[$row_tile getMaster] getMTerms] {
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
    set pins [lsort -integer -index 3 [lsort -integer -index 2 \
        [lsearch -all -inline -exact -index 4 $far_pins $row_y]]]
    set count [llength $pins]
    set tracks [llength $free]
    if {$count > $tracks} { error "band at y = [ord::dbu_to_microns $low] um: $count far nets for $tracks free tracks" }
    set worst 0
    for {set i 0} {$i < $count} {incr i} {
      set pin [lindex $pins $i]
      set ty [lindex $free [expr {int(($i + 0.5) * $tracks / double($count))}]]
      set worst [expr {max($worst, abs($ty - [lindex $pin 3]))}]
      if {[lindex $pin 0] eq ""} {
        dict set ::bus_scan_tracks [lindex $pin 1] $ty
      } else {
        lappend assigned [lreplace $pin 3 3 $ty]
      }
    }
    puts [format "bus repeaters: band %.2f to %.2f um, %d far nets on %d free tracks, %.2f um from a pin at most" \
        [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] $count $tracks [ord::dbu_to_microns $worst]]
  }

  # A far net's repeaters stand in the row that holds its track, side by
  # side from the channel's edge: placed at one x, the legalizer moved
  # them up to 3 um up or down instead, and the nets' two ends then sat in
  # different gcell rows (run r33, first placement). The rows' end caps
  # stand at the halo's edge, so the first slot starts beside them.
  set end_cap [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
  set row_height [[lindex [$block getRows] 0] getSite]
  set site_width [$row_height getWidth]
  set row_height [$row_height getHeight]
  set core_y     [[$block getCoreArea] yMin]
  set slots      [dict create]

  # Taps by row. In channel 0 the rows run on from the column, and its tap
  # column at x = 49.9 um stands in the first slot of every other row: the
  # legalizer then moved 702 repeaters of channel 0 up to three rows off
  # their tracks (run r44's placement), so a slot that holds a tap is
  # passed over.
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend taps [expr {int(floor(double([$box yMin] - $core_y) / $row_height))}] [list [$box xMin] [$box xMax]]
  }
  proc slot_place {k row} {
    upvar slots slots taps taps lefts lefts halo halo end_cap end_cap cell_width cell_width \
        tile_width tile_width site_width site_width
    while 1 {
      set slot [expr {[dict exists $slots $k,$row] ? [dict get $slots $k,$row] : 0}]
      dict set slots $k,$row [expr {$slot + 1}]
      if {$k == 0} {
        set edge [expr {[lindex $lefts 0] - $halo - $end_cap - ($slot + 1) * $cell_width}]
        set x [expr {int(floor(double($edge) / $site_width)) * $site_width}]
      } else {
        set edge [expr {[lindex $lefts [expr {$k - 1}]] + $tile_width + $halo + $end_cap + $slot * $cell_width}]
        set x [expr {int(ceil(double($edge) / $site_width)) * $site_width}]
      }
      set clear 1
      if {[dict exists $taps $row]} {
        foreach span [dict get $taps $row] {
          if {[lindex $span 0] < $x + $cell_width && [lindex $span 1] > $x} { set clear 0; break }
        }
      }
      if {$clear} { return $x }
    }
  }

  foreach pin [concat $near_pins $assigned] {
    lassign $pin iterm other column y
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    set repeater_cell [expr {$column == 0 ? $near_cell : $cell}]
    set places {}
    if {$column == 0} {
      # The near tiles' repeaters stay at their pins' height, in the
      # channel's middle.
      set y [expr {$y - $row_height / 2}]
      lappend places [lindex $channel_x 0]
    } else {
      set row [expr {int(floor(double($y - $core_y) / $row_height))}]
      set y [expr {$core_y + $row * $row_height}]
      for {set k 0} {$k <= $column} {incr k} {
        lappend places [slot_place $k $row]
      }
    }
    # Channels 0 to column lie between the column and this tile's pins.
    # An input is repeated from the tile outward, an output from the
    # column outward, so that each new repeater drives the last one.
    if {[$iterm isInputSignal]} {
      set load $iterm
      set order [lreverse $places]
    } else {
      set load $other
      set order $places
    }
    set y [ord::dbu_to_microns $y]
    foreach x $order {
      set tag [regsub -all {\W} "[$inst getName]_${name}_[expr {round([ord::dbu_to_microns $x])}]" _]
      insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins [$load getName]] \
          -location [list [ord::dbu_to_microns $x] $y] -buffer_name bus_rep_$tag -net_name bus_rep_$tag
      # insert_buffer may add a number to the name: the repeater is the
      # load's new driver.
      set driver [[$load getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match *bus_rep_$tag* [[$driver getInst] getName]]} {
        error "insert_buffer made no bus_rep_$tag"
      }
      set repeater [$driver getInst]
      lappend repeaters [$repeater getName]
      set load [$repeater findITerm A]
      incr inserted
    }
  }
  # Hops 1 to 3: a repeater on the chain's track in the channel west of
  # the tile crossed (beside its scan_out pin) and one in the channel east
  # of it (beside the latch), inserted from the latch outward.
  foreach hop $hop_nets {
    lassign $hop iterm other column row_y chain
    set key hop,$row_y,$chain
    if {![dict exists $::bus_scan_tracks $key]} { error "no track for scan chain $chain of the row at y = [ord::dbu_to_microns $row_y] um" }
    set ty  [dict get $::bus_scan_tracks $key]
    set row [expr {int(floor(double($ty - $core_y) / $row_height))}]
    set y   [ord::dbu_to_microns [expr {$core_y + $row * $row_height}]]
    set inst [$iterm getInst]
    set load $other
    foreach k [list [expr {$column + 1}] $column] {
      set x [slot_place $k $row]
      set tag [regsub -all {\W} "[$inst getName]_scan_out_${chain}_[expr {round([ord::dbu_to_microns $x])}]" _]
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$load getName]] \
          -location [list [ord::dbu_to_microns $x] $y] -buffer_name bus_rep_$tag -net_name bus_rep_$tag
      set driver [[$load getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match *bus_rep_$tag* [[$driver getInst] getName]]} {
        error "insert_buffer made no bus_rep_$tag"
      }
      set repeater [$driver getInst]
      lappend repeaters [$repeater getName]
      set load [$repeater findITerm A]
      incr inserted
    }
  }
  set ::bus_repeater_rows [list $core_y $row_height]
  puts "bus repeaters: $inserted inserted ([llength $hop_nets] scan hops across one tile), $skipped tile pins not on a two-pin net to the column"
  return $repeaters
}

# ==============================================================================
# Broadcast nets to the tiles
# ==============================================================================
# A net that reaches the same input of several tiles (scan_en) is skipped
# above. Left to repair_design, each row's branch was one M6 net of 600 um
# with a single BUFx24 at the column, since no cell stands over the tiles:
# the far tiles' scan_en read 884 ps of slew at SS at global route (run
# r29). Each row gets a chain of repeaters instead, one in every channel:
# the repeater in channel k drives the pin of the tile in column k and the
# next repeater, so that no segment is longer than a tile pitch. The scan
# enable's repeaters stand on its own band track (insert_bus_repeaters),
# any other broadcast net's at the tiles' pin height.
proc insert_broadcast_repeaters {cell} {
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "emu_tile"} { lappend tiles $inst }
  }
  set lefts [lsort -unique -integer [lmap inst $tiles { [$inst getBBox] xMin }]]
  if {[llength $lefts] != 4} { error "expected four tile columns, found [llength $lefts]" }
  set tile_width [[lindex $tiles 0] getBBox]
  set tile_width [expr {[$tile_width xMax] - [$tile_width xMin]}]
  set channel_width [expr {[lindex $lefts 1] - [lindex $lefts 0] - $tile_width}]
  set channel_x {}
  foreach left $lefts { lappend channel_x [expr {$left - $channel_width / 2}] }

  # Tile input pins by net: only nets with pins on two tiles or more.
  array set pins_of {}
  foreach inst $tiles {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
      lappend pins_of([$net getName]) $iterm
    }
  }
  set inserted 0
  foreach net_name [lsort [array names pins_of]] {
    set iterms $pins_of($net_name)
    if {[llength $iterms] < 2} continue
    # Rows by the pin's height; columns by the tile's left edge.
    array unset row_pins
    foreach iterm $iterms {
      set box [$iterm getBBox]
      lappend row_pins([expr {([$box yMin] + [$box yMax]) / 2}]) $iterm
    }
    foreach y [lsort -integer [array names row_pins]] {
      # The scan enable's own track (insert_bus_repeaters), in the placement
      # row that holds it; other broadcast nets keep the pins' height.
      set row_y [[[lindex $row_pins($y) 0] getInst] getBBox]
      set key bcast,[$row_y yMin]
      if {[[[lindex $row_pins($y) 0] getMTerm] getName] eq "scan_en"} {
        if {![info exists ::bus_scan_tracks] || ![dict exists $::bus_scan_tracks $key]} {
          error "broadcast repeaters: no track for $net_name in the row at y = [ord::dbu_to_microns [$row_y yMin]] um"
        }
        lassign $::bus_repeater_rows core_y row_height
        set ty [dict get $::bus_scan_tracks $key]
        set y_um [ord::dbu_to_microns [expr {$core_y + int(floor(double($ty - $core_y) / $row_height)) * $row_height}]]
      } else {
        set y_um [ord::dbu_to_microns $y]
      }
      for {set k 0} {$k < 4} {incr k} {
        set loads {}
        foreach iterm $row_pins($y) {
          set column [lsearch -exact $lefts [[[$iterm getInst] getBBox] xMin]]
          if {$column >= $k} { lappend loads [$iterm getName] }
        }
        if {![llength $loads]} break
        set tag [regsub -all {\W} "${net_name}_[expr {round($y_um)}]_$k" _]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
            -location [list [ord::dbu_to_microns [lindex $channel_x $k]] $y_um] \
            -buffer_name bcast_rep_$tag -net_name bcast_rep_$tag
        incr inserted
      }
      puts "broadcast repeaters: $net_name, pins at y = [ord::dbu_to_microns $y] um, repeaters at y = $y_um um, [llength $row_pins($y)] tile pins"
    }
  }
  puts "broadcast repeaters: $inserted inserted"
}

# The nets that the repeaters drive are marked do-not-touch around
# repair_design: with a slew margin, repair_design buffered the tile
# crossings over the tiles (2,226 "wire" buffers at placement, run r30's
# first try), and legalizing such buffers moves them off the band (run
# r09). The mark is set on the database's nets, since the timer's names
# of these hierarchical nets need escapes. With crossings set, only the
# nets from one repeater to the next (the tile crossings) are marked, for
# timing repair: hold repair put a BUFx2 ahead of a scan hop's crossing of
# tile 2, which then read 264 ps of slew at global route (run r40), while
# the short nets into a latch or a tile pin may take hold buffers.
proc mark_bus_repeater_nets {mark {which nets}} {
  if {$which ni {nets crossings}} { error "mark_bus_repeater_nets: nets or crossings, not $which" }
  set crossings [expr {$which eq "crossings"}]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![bus_repeater_name [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {$crossings} {
        set crossing 0
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [bus_repeater_name [[$load getInst] getName]]} { set crossing 1 }
        }
        if {!$crossing} continue
      }
      $net setDoNotTouch $mark
      incr count
    }
  }
  puts "bus repeater [expr {$crossings ? "crossings" : "nets"}] marked [expr {$mark ? "do-not-touch" : "free"}]: $count"
}

proc bus_repeater_name {name} {
  return [expr {[string match *bus_rep_* $name] || [string match *bcast_rep_* $name]}]
}
