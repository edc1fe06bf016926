# ==============================================================================
# scan_track_report.tcl : repeater rows, hop slot order and hop 0 nets
# ==============================================================================
# Reads the cluster database named by ODB and writes the report named by
# OUT. It stops on any object that it cannot find, so that a database
# without the repeaters never reads as a clean one.
foreach variable {ODB OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "scan_track_report: $variable is not set" }
}
if {![file exists $::env(ODB)]} { error "scan_track_report: no database $::env(ODB)" }
read_db $::env(ODB)
source flow/scripts/tile_geometry.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ==============================================================================
# Net walks and lengths
# ==============================================================================
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Downstream through single-load buffers: the nets, the buffers and the
# loads where the walk stops.
proc follow_loads {net} {
  set nets    {}
  set buffers {}
  while {$net ne "NULL"} {
    lappend nets $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} { return [list $nets $buffers $loads] }
    set buffer [[lindex $loads 0] getInst]
    lappend buffers $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  return [list $nets $buffers {}]
}

# Upstream through buffers, from a load pin
proc follow_drivers {iterm} {
  set buffers {}
  while {[$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    lappend buffers [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $buffers
}

# Routed length where the net has wires, else the rectilinear length of
# its pins: exact for two pins, a spanning tree's for more.
proc net_length {net} {
  if {[$net getWire] ne "NULL"} { return [list [ord::dbu_to_microns [[$net getWire] getLength]] routed] }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] < 2} { return [list 0.0 none] }
  set reached [list [lindex $points 0]]
  set left    [lrange $points 1 end]
  set total   0
  while {[llength $left]} {
    set best -1
    foreach point $left {
      foreach other $reached {
        set distance [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
        if {$best < 0 || $distance < $best} { set best $distance; set nearest $point }
      }
    }
    incr total $best
    lappend reached $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
  }
  return [list [ord::dbu_to_microns $total] [expr {[llength $points] == 2 ? "steiner" : "spanning"}]]
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# ==============================================================================
# Tiles, channels and rows
# ==============================================================================
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match emu_tile* [[$inst getMaster] getName]]} { lappend tiles $inst }
}
if {[llength $tiles] != 8} { error "scan_track_report: expected eight tiles, found [llength $tiles]" }
set lefts [lsort -unique -integer [lmap inst $tiles { [$inst getBBox] xMin }]]
if {[llength $lefts] != 4} { error "scan_track_report: expected four tile columns, found [llength $lefts]" }
set tile_box      [[lindex $tiles 0] getBBox]
set tile_width    [expr {[$tile_box xMax] - [$tile_box xMin]}]
set channel_width [expr {[lindex $lefts 1] - [lindex $lefts 0] - $tile_width}]
set tile_rows     [lsort -unique -integer [lmap inst $tiles { [$inst getBBox] yMin }]]
set row_name      [dict create [lindex $tile_rows 0] south [lindex $tile_rows 1] north]

# Channel k lies west of tile column k, channel 0 between the column and
# tile column 0.
proc channel_of {x} {
  for {set k 0} {$k < 4} {incr k} {
    set east [lindex $::lefts $k]
    if {$x >= $east - $::channel_width && $x <= $east} { return $k }
  }
  return -1
}

set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_y     [[$block getCoreArea] yMin]
set halo       [ord::microns_to_dbu 1.0]
set end_cap    [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
# The repeater cell of cluster_place.tcl sets the slot pitch.
set slot_width [[[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] getWidth]

proc slot_x {k slot} {
  if {$k == 0} {
    set edge [expr {[lindex $::lefts 0] - $::halo - $::end_cap - ($slot + 1) * $::slot_width}]
    return [expr {int(floor(double($edge) / $::site_width)) * $::site_width}]
  }
  set edge [expr {[lindex $::lefts [expr {$k - 1}]] + $::tile_width + $::halo + $::end_cap + $slot * $::slot_width}]
  return [expr {int(ceil(double($edge) / $::site_width)) * $::site_width}]
}

proc row_of {y} {
  return [expr {int(floor(double($y - $::core_y) / $::row_height))}]
}

# Cells by placement row, for the slot and row counts
set row_cells [dict create]
set bus_repeaters   {}
set bcast_repeaters {}
set hop_latches     {}
set clock_tree      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_cells [row_of [$box yMin]] [list [$box xMin] [$box xMax] $inst]
  if {[string match *bus_rep_* [$inst getName]]} { lappend bus_repeaters $inst }
  if {[string match *bcast_rep_* [$inst getName]]} { lappend bcast_repeaters $inst }
  if {[regexp {g_hop\\?\[[123]\\?\]\.u_lockup_latch/u_latch$} [$inst getName]]} { lappend hop_latches $inst }
  if {[string match clk_trunk_* [$inst getName]]} { set clock_tree 1 }
}
if {![llength $bus_repeaters]} { error "scan_track_report: no bus repeaters (bus_rep_*) in $::env(ODB)" }
if {![llength $bcast_repeaters]} { error "scan_track_report: no broadcast repeaters (bcast_rep_*) in $::env(ODB)" }

# ==============================================================================
# Tracks and slots
# ==============================================================================
# insert_bus_repeaters is replayed on the tile pins: the same far nets in
# the same order on the same free tracks, and the slots handed out in the
# same order. Each pin's repeaters are found along its net, from the tile
# outward.
set far_pins  {}
set near_pins {}
set hop_pins  {}
foreach inst $tiles {
  set column [lsearch -exact $lefts [[$inst getBBox] xMin]]
  set row_y  [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [[$iterm getMTerm] getName]
    set box  [$iterm getBBox]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$name eq "scan_en" && $column == 0} {
      lappend far_pins [list "" bcast,$row_y 0 $y $row_y {}]
      continue
    }
    if {$name eq "clk" || ([string match scan_* $name] && ![string match scan_out* $name])} continue
    if {[$iterm isInputSignal]} {
      set found [follow_drivers $iterm]
    } else {
      set found [lindex [follow_loads $net] 1]
    }
    set repeaters [lmap buffer $found { expr {[string match *bus_rep_* [$buffer getName]] ? $buffer : [continue]} }]
    if {[regexp {^scan_out\[(\d+)\]$} $name -> chain]} {
      set expected [expr {$column == 3 ? 4 : 2}]
      if {[llength $repeaters] != $expected} {
        error "scan_track_report: [$iterm getName] has [llength $repeaters] repeaters, $expected expected"
      }
      if {$column == 3} {
        lappend far_pins [list $iterm "" $column $y $row_y $repeaters]
        continue
      }
      if {$column == 0} { lappend far_pins [list "" hop,$row_y,$chain 0 $y $row_y {}] }
      set latch [lindex [lindex [follow_loads [[[lindex $repeaters end] findITerm Y] getNet]] 2] 0]
      if {$latch eq "" || ![regexp {g_chain\\?\[(\d+)\\?\]\.g_hop\\?\[(\d+)\\?\]\.u_lockup_latch/u_latch$} \
                              [[$latch getInst] getName] -> cluster_chain hop]} {
        error "scan_track_report: [$iterm getName] reaches no lockup latch"
      }
      lappend hop_pins [list $iterm $column $row_y $chain $repeaters $cluster_chain $hop]
      continue
    }
    # A pin without repeaters was skipped by the insertion.
    if {![llength $repeaters]} continue
    set expected [expr {$column + 1}]
    if {[llength $repeaters] != $expected} {
      error "scan_track_report: [$iterm getName] has [llength $repeaters] repeaters, $expected expected"
    }
    if {$column == 0} {
      lappend near_pins [list $iterm $y $repeaters]
    } else {
      lappend far_pins [list $iterm "" $column $y $row_y $repeaters]
    }
  }
}
if {[llength $hop_pins] != 24} { error "scan_track_report: expected 24 scan hops across one tile, found [llength $hop_pins]" }

# Free M6 tracks of each row's band, and the ordered assignment
set m6    [$tech findLayer M6]
set grid  [$block findTrackGrid $m6]
if {$grid eq "NULL"} { error "scan_track_report: no M6 track grid" }
set track_ys  [$grid getGridY]
set clearance [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set scan_tracks [dict create]
set assigned    {}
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
  set pins [lsort -integer -index 3 [lsort -integer -index 2 [lsearch -all -inline -exact -index 4 $far_pins $row_y]]]
  set count  [llength $pins]
  set tracks [llength $free]
  for {set i 0} {$i < $count} {incr i} {
    set pin [lindex $pins $i]
    set ty  [lindex $free [expr {int(($i + 0.5) * $tracks / double($count))}]]
    if {[lindex $pin 0] eq ""} {
      dict set scan_tracks [lindex $pin 1] $ty
    } else {
      lappend assigned [lappend pin $ty]
    }
  }
  set far_counts($row_y) [list $count $tracks]
}

# Intended places by repeater: x, y, track, channel and slot. A slot that
# holds a well tap is passed over, as in bus_repeaters.tcl.
set intended [dict create]
set slots    [dict create]
proc next_slot {k row} {
  while 1 {
    set slot [expr {[dict exists $::slots $k,$row] ? [dict get $::slots $k,$row] : 0}]
    dict set ::slots $k,$row [expr {$slot + 1}]
    set x [slot_x $k $slot]
    set clear 1
    if {[dict exists $::row_cells $row]} {
      foreach cell [dict get $::row_cells $row] {
        lassign $cell x0 x1 inst
        if {$x0 < $x + $::slot_width && $x1 > $x && [string match TAPCELL* [[$inst getMaster] getName]]} { set clear 0; break }
      }
    }
    if {$clear} { return $slot }
  }
}
set track_labels [dict create]
foreach pin $assigned {
  lassign $pin iterm key column y row_y repeaters ty
  set row [row_of $ty]
  for {set k 0} {$k <= $column} {incr k} {
    set slot [next_slot $k $row]
    set repeater [lindex $repeaters [expr {$column - $k}]]
    dict set intended [$repeater getName] [list [slot_x $k $slot] [expr {$core_y + $row * $row_height}] $ty $k $slot]
  }
  if {[string match scan_out* [[$iterm getMTerm] getName]]} {
    set latch [lindex [lindex [follow_loads [[[lindex $repeaters end] findITerm Y] getNet]] 2] 0]
    if {$latch eq "" || ![regexp {g_chain\\?\[(\d+)\\?\]} [[$latch getInst] getName] -> cluster_chain]} {
      error "scan_track_report: [$iterm getName] reaches no lockup latch"
    }
    dict set track_labels $ty "chain $cluster_chain hop 4"
  }
}
foreach hop $hop_pins {
  lassign $hop iterm column row_y chain repeaters cluster_chain
  set key hop,$row_y,$chain
  if {![dict exists $scan_tracks $key]} {
    error "scan_track_report: no track for tile chain $chain in the row at [microns $row_y] um"
  }
  set ty  [dict get $scan_tracks $key]
  set row [row_of $ty]
  dict set track_labels $ty "chain $cluster_chain hops 1 to 3"
  foreach k [list [expr {$column + 1}] $column] index {1 0} {
    set slot [next_slot $k $row]
    dict set intended [[lindex $repeaters $index] getName] \
        [list [slot_x $k $slot] [expr {$core_y + $row * $row_height}] $ty $k $slot]
  }
}

# Broadcast repeaters: the channel's middle, on the scan enable's track
foreach inst $bcast_repeaters {
  lassign [$inst getLocation] x y
  set k [channel_of $x]
  set row_y ""
  foreach tile_y $tile_rows { if {$y >= $tile_y && $y <= $tile_y + [$tile_box getDY]} { set row_y $tile_y } }
  if {$k < 0 || $row_y eq "" || ![dict exists $scan_tracks bcast,$row_y]} {
    error "scan_track_report: broadcast repeater [$inst getName] stands in no channel of a tile row"
  }
  set serves 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "scan_en"} { set serves 1 }
  }
  if {!$serves} { error "scan_track_report: broadcast repeater [$inst getName] drives no tile scan_en pin" }
  set ty [dict get $scan_tracks bcast,$row_y]
  dict set track_labels $ty scan_en
  dict set intended [$inst getName] [list [expr {[lindex $lefts $k] - $channel_width / 2}] \
      [expr {$core_y + [row_of $ty] * $row_height}] $ty $k -]
}

# Near repeaters: the middle of channel 0, at their pin's height
set near_count 0
set near_worst [list 0 "" 0 0]
foreach pin $near_pins {
  lassign $pin iterm y repeaters
  incr near_count [llength $repeaters]
  set inst [lindex $repeaters 0]
  lassign [$inst getLocation] placed_x placed_y
  set dx [expr {$placed_x - ([lindex $lefts 0] - $channel_width / 2)}]
  set dy [expr {$placed_y - ($y - $row_height / 2)}]
  if {abs($dx) + abs($dy) > [lindex $near_worst 0]} {
    set near_worst [list [expr {abs($dx) + abs($dy)}] [$inst getName] $dx $dy]
  }
}
if {[dict size $intended] + $near_count != [llength $bus_repeaters] + [llength $bcast_repeaters]} {
  error "scan_track_report: [dict size $intended] repeaters on tracks and $near_count near repeaters found along\
         the tile pins' nets, but the database holds [llength $bus_repeaters] bus and [llength $bcast_repeaters]\
         broadcast repeaters"
}

set out [open $::env(OUT) w]
puts $out "database: $::env(ODB)"
foreach row_y [lsort -integer [array names far_counts]] {
  lassign $far_counts($row_y) count tracks
  puts $out "[dict get $row_name $row_y] row: $count far nets on $tracks free tracks"
}
puts $out ""

# ==============================================================================
# DR-43: repeaters off their track's row
# ==============================================================================
set off_row   [dict create]
set displaced {}
set in_place  0
dict for {name place} $intended {
  lassign $place x y ty k slot
  set inst [$block findInst $name]
  lassign [$inst getLocation] placed_x placed_y
  set dx [expr {$placed_x - $x}]
  set dy [expr {$placed_y - $y}]
  if {$dx == 0 && $dy == 0} { incr in_place }
  lappend displaced [list $name [expr {abs($dx) + abs($dy)}] $dx $dy]
  if {[row_of $placed_y] != [row_of $ty]} { dict set off_row $name 1 }
}
set displaced [lsort -integer -decreasing -index 1 $displaced]

# The cells that now cover a repeater's intended place
proc cells_at {name} {
  lassign [dict get $::intended $name] x y
  set width [[[$::block findInst $name] getMaster] getWidth]
  set found {}
  if {![dict exists $::row_cells [row_of $y]]} { return $found }
  foreach cell [dict get $::row_cells [row_of $y]] {
    lassign $cell x0 x1 inst
    if {$x1 > $x && $x0 < $x + $width && [$inst getName] ne $name} {
      lappend found "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  return $found
}

puts $out "DR-43 repeaters off their track's row"
puts $out "repeaters on tracks: [dict size $intended] ([llength $bcast_repeaters] broadcast), $in_place at their intended place"
lassign $near_worst distance name dx dy
puts $out [format "near repeaters without a track: %d, farthest from its place %s (dx %s, dy %s um)" $near_count $name \
    [microns $dx] [microns $dy]]
set by_channel [dict create 0 0 1 0 2 0 3 0]
set scan_off   0
foreach name [dict keys $off_row] {
  dict incr by_channel [lindex [dict get $intended $name] 3]
  if {[regexp {scan_out|bcast_rep_} $name]} { incr scan_off }
}
puts $out "off their track's row: [dict size $off_row] (0 expected), $scan_off of them scan or broadcast repeaters"
puts $out "off their track's row by channel: [join [lmap {k count} $by_channel { string cat "channel $k " $count }] ", "]"
set tapped [dict create 0 0 1 0 2 0 3 0]
dict for {name place} $intended {
  if {[lsearch -glob [cells_at $name] "*(TAPCELL_*"] >= 0} { dict incr tapped [lindex $place 3] }
}
puts $out "intended places that hold a well tap: [join [lmap {k count} $tapped { string cat "channel $k " $count }] ", "]"
# A channel's middle lies this many slots from its edge.
set middle_slots [expr {($channel_width / 2 - $halo - $end_cap) / $slot_width}]
for {set k 0} {$k < 4} {incr k} {
  set most 0
  set past 0
  dict for {key count} $slots {
    if {[lindex [split $key ,] 0] != $k} continue
    set most [expr {max($most, $count)}]
    if {$count > $middle_slots} { incr past }
  }
  puts $out "channel $k: at most $most slots in a row,\
             $past rows with more than the $middle_slots slots up to the channel's middle"
}
puts $out "repeaters off their track's row:"
puts $out [format "  %-72s %7s %9s %9s %9s %8s %8s  %s" repeater channel track_um row_um placed_um dx_um dy_um \
    "cells at its intended place"]
foreach entry $displaced {
  lassign $entry name distance dx dy
  if {![dict exists $off_row $name]} continue
  lassign [dict get $intended $name] x y ty k
  set inst [$block findInst $name]
  puts $out [format "  %-72s %7d %9s %9s %9s %8s %8s  %s" $name $k [microns $ty] [microns $y] \
      [microns [lindex [$inst getLocation] 1]] [microns $dx] [microns $dy] [join [cells_at $name] ", "]]
}
puts $out "largest displacements from the intended place:"
foreach entry [lrange $displaced 0 9] {
  lassign $entry name distance dx dy
  if {$distance == 0} break
  lassign [dict get $intended $name] x y ty k
  puts $out [format "  %-72s %7d %9s %9s %9s %8s %8s  %s" $name $k [microns $ty] [microns $y] \
      [microns [lindex [[$block findInst $name] getLocation] 1]] [microns $dx] [microns $dy] [join [cells_at $name] ", "]]
}

# Cells in the rows of the scan tracks, by channel
set scan_rows [dict create]
dict for {ty label} $track_labels { dict lappend scan_rows [row_of $ty] "$label at [microns $ty]" }
set usable [expr {$channel_width - 2 * ($halo + $end_cap)}]
puts $out "cells in the rows of the scan tracks, by channel (usable row width [microns $usable] um)"
puts $out [format "  %7s %9s %9s %9s %7s %7s %7s %7s %7s %9s  %s" channel row_um repeaters broadcast latches drivers \
    clock taps other used_um tracks]
foreach row [lsort -integer [dict keys $scan_rows]] {
  for {set k 0} {$k < 4} {incr k} {
    set counts [dict create repeater 0 broadcast 0 latch 0 driver 0 clock 0 tap 0 other 0]
    set used 0
    set east [expr {[lindex $lefts $k] - $halo - $end_cap}]
    set west [expr {[lindex $lefts $k] - $channel_width + $halo + $end_cap}]
    foreach cell [expr {[dict exists $row_cells $row] ? [dict get $row_cells $row] : {}}] {
      lassign $cell x0 x1 inst
      if {$x1 <= $west || $x0 >= $east} continue
      set name [$inst getName]
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        # End caps left out
        if {$x0 < $west || $x1 > $east} continue
        dict incr counts tap
      } elseif {[string match *bus_rep_* $name]} {
        dict incr counts repeater
      } elseif {[string match *bcast_rep_* $name]} {
        dict incr counts broadcast
      } elseif {[string match *u_lockup_latch/u_latch $name]} {
        dict incr counts latch
      } elseif {[string match *scan_hop_driver* $name]} {
        dict incr counts driver
      } elseif {[string match *clk_* $name]} {
        dict incr counts clock
      } else {
        dict incr counts other
      }
      incr used [expr {$x1 - $x0}]
    }
    puts $out [format "  %7d %9s %9d %9d %7d %7d %7d %7d %7d %9s  %s" $k [microns [expr {$core_y + $row * $row_height}]] \
        {*}[dict values $counts] [microns $used] [join [dict get $scan_rows $row] ", "]]
  }
}
if {[llength $hop_latches] != 24} {
  error "scan_track_report: expected 24 lockup latches of hops 1 to 3, found [llength $hop_latches]"
}
puts $out "lockup latches of hops 1 to 3 (row, x in um):"
foreach row_y [lsort -integer -decreasing $tile_rows] {
  for {set k 1} {$k < 4} {incr k} {
    set places {}
    foreach inst $hop_latches {
      lassign [$inst getLocation] x y
      if {[channel_of $x] != $k && [channel_of [expr {$x + [[$inst getMaster] getWidth]}]] != $k} continue
      if {$y < $row_y || $y > $row_y + [$tile_box getDY]} continue
      lappend places [list $y "[microns $y]/[microns $x]"]
    }
    set places [lmap place [lsort -integer -index 0 $places] { lindex $place 1 }]
    puts $out [format "  %-5s channel %d: %s" [dict get $row_name $row_y] $k [join $places " "]]
  }
}
puts $out ""

# ==============================================================================
# DR-44: slot order on the shared hop tracks
# ==============================================================================
# In channel k the hop that crossed tile column k - 1 ends at its
# repeater's input, and the hop that crosses tile column k starts at its
# repeater's output. The arriving repeater must stand west of the leaving
# one, or the two nets overlap on their track.
set hop_index [dict create]
foreach hop $hop_pins {
  lassign $hop iterm column row_y chain repeaters cluster_chain
  dict set hop_index $row_y,$chain,$column [list $repeaters $cluster_chain]
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}

# M6 wire rectangles of a net between x0 and x1
proc m6_shapes {net x0 x1} {
  set shapes {}
  if {[$net getWire] eq "NULL"} { return $shapes }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      if {[$box xMax] < $x0 || [$box xMin] > $x1} continue
      lappend shapes [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
    }
  }
  return $shapes
}

puts $out "DR-44 slot order on the shared hop tracks in channels 1 and 2"
if {$routed} {
  puts $out "routed database: M6 of both nets within 2 um of the channel"
} else {
  puts $out "no wires in the database: M6 not checked"
}
puts $out [format "  %-5s %5s %7s %9s %11s %11s %9s %9s %-8s %10s  %s" row chain channel track_um arriving_um leaving_um \
    arr_row leave_row order overlap_um m6]
set places 0
set west   0
foreach row_y $tile_rows {
  for {set chain 0} {$chain < 4} {incr chain} {
    foreach k {1 2} {
      set arriving_key $row_y,$chain,[expr {$k - 1}]
      set leaving_key  $row_y,$chain,$k
      if {![dict exists $hop_index $arriving_key] || ![dict exists $hop_index $leaving_key]} {
        error "scan_track_report: no hop pair for tile chain $chain in channel $k of the [dict get $row_name $row_y] row"
      }
      lassign [dict get $hop_index $arriving_key] arriving_repeaters cluster_chain
      set arriving [lindex $arriving_repeaters 1]
      set leaving  [lindex [lindex [dict get $hop_index $leaving_key] 0] 0]
      if {[channel_of [lindex [$arriving getLocation] 0]] != $k || [channel_of [lindex [$leaving getLocation] 0]] != $k} {
        error "scan_track_report: repeaters [$arriving getName] and [$leaving getName] are not both in channel $k"
      }
      lassign [[$arriving findITerm A] getAvgXY] found input_x
      lassign [[$leaving findITerm Y] getAvgXY] found output_x
      set order [expr {[lindex [$arriving getLocation] 0] < [lindex [$leaving getLocation] 0] ? "west" : "EAST"}]
      if {$order eq "west"} { incr west }
      set ty [dict get $scan_tracks hop,$row_y,$chain]
      set m6_note "-"
      if {$routed} {
        set x0 [expr {[lindex $lefts $k] - $channel_width - [ord::microns_to_dbu 2.0]}]
        set x1 [expr {[lindex $lefts $k] + [ord::microns_to_dbu 2.0]}]
        set arriving_shapes [m6_shapes [[$arriving findITerm A] getNet] $x0 $x1]
        set leaving_shapes  [m6_shapes [[$leaving findITerm Y] getNet] $x0 $x1]
        set ys [lsort -unique -integer [lmap shape [concat $arriving_shapes $leaving_shapes] { lindex $shape 0 }]]
        set overlap 0
        foreach a $arriving_shapes {
          foreach b $leaving_shapes {
            if {[lindex $a 0] == [lindex $b 0] && [lindex $a 2] > [lindex $b 1] && [lindex $b 2] > [lindex $a 1]} { set overlap 1 }
          }
        }
        set jog [expr {[llength $ys] > 1 || ([llength $ys] == 1 && [lindex $ys 0] != $ty)}]
        set m6_note [format "%s, %s, M6 at %s um" [expr {$overlap ? "overlap" : "no overlap"}] \
            [expr {$jog ? "jog" : "no jog"}] [join [lmap y $ys { microns $y }] " "]]
        if {![llength $arriving_shapes] || ![llength $leaving_shapes]} { append m6_note " (a net has no M6 here)" }
      }
      puts $out [format "  %-5s %5d %7d %9s %11s %11s %9s %9s %-8s %10s  %s" [dict get $row_name $row_y] $cluster_chain $k \
          [microns $ty] [microns [lindex [$arriving getLocation] 0]] [microns [lindex [$leaving getLocation] 0]] \
          [microns [lindex [$arriving getLocation] 1]] [microns [lindex [$leaving getLocation] 1]] $order \
          [microns [expr {max(0, $input_x - $output_x)}]] $m6_note]
      incr places
    }
  }
}
puts $out "arriving repeater west of the leaving one: $west of $places"
puts $out ""

# ==============================================================================
# DR-47: hop 0 nets
# ==============================================================================
# Each chain: scan_in port, its buffers, the hop 0 latch, its hop driver
# and repair buffers, and the tile's scan_in pin.
puts $out "DR-47 hop 0 latches, hop drivers and buffers"
set latches [dict create]
foreach inst [$block getInsts] {
  if {[regexp {g_chain\\?\[(\d+)\\?\]\.g_hop\\?\[0\\?\]\.u_lockup_latch/u_latch$} [$inst getName] -> chain]} {
    dict set latches $chain $inst
  }
}
if {[dict size $latches] != 8} { error "scan_track_report: expected eight hop 0 latches, found [dict size $latches]" }
set hop_drivers 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan_track_report: no port scan_in\[$chain\]" }
  set latch [dict get $latches $chain]
  lassign [follow_loads [$port getNet]] in_nets in_buffers ends
  if {[llength $ends] != 1 || [[lindex $ends 0] getInst] ne $latch} {
    error "scan_track_report: scan_in\[$chain\] does not reach [$latch getName] through buffers"
  }
  lassign [follow_loads [[$latch findITerm Q] getNet]] out_nets out_buffers ends
  set pin [lindex $ends 0]
  if {[llength $ends] != 1 || [$pin getInst] ni $tiles || ![string match scan_in* [[$pin getMTerm] getName]]} {
    error "scan_track_report: [$latch getName] does not reach a tile's scan_in pin through buffers"
  }
  set box [$port getBBox]
  set total 0.0
  set kinds {}
  foreach net [concat $in_nets $out_nets] {
    lassign [net_length $net] length kind
    set total [expr {$total + $length}]
    lappend kinds $kind
  }
  puts $out [format "chain %d: scan_in\[%d\] at (%s, %s) to %s, %.1f um in %d nets (%s)" $chain $chain \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$pin getName] \
      $total [llength [concat $in_nets $out_nets]] [join [lsort -unique $kinds] ", "]]
  set sequence {}
  foreach net $in_nets buffer $in_buffers {
    lappend sequence [list net $net]
    if {$buffer ne ""} { lappend sequence [list buffer $buffer] }
  }
  lappend sequence [list latch $latch]
  foreach net $out_nets buffer $out_buffers {
    lappend sequence [list net $net]
    if {$buffer ne ""} { lappend sequence [list buffer $buffer] }
  }
  foreach step $sequence {
    lassign $step role object
    if {$role eq "net"} {
      lassign [net_length $object] length kind
      puts $out [format "  %-10s %7.1f um %-8s %2d pins  %s" net $length $kind [llength [$object getITerms]] [$object getName]]
      continue
    }
    set name [$object getName]
    if {[string match *scan_hop_driver* $name]} {
      set role "hop driver"
      incr hop_drivers
    }
    lassign [$object getLocation] x y
    set row_note ""
    set k [channel_of $x]
    if {$k >= 0} {
      set row [row_of $y]
      set neighbours 0
      foreach cell [expr {[dict exists $row_cells $row] ? [dict get $row_cells $row] : {}}] {
        lassign $cell x0 x1 other
        if {[channel_of $x0] == $k && [regexp {bus_rep_|bcast_rep_} [$other getName]]} { incr neighbours }
      }
      set row_note [format "channel %d, %d repeaters in its row" $k $neighbours]
    }
    puts $out [format "  %-10s %-22s at (%8s, %8s)  %s  %s" $role [[$object getMaster] getName] [microns $x] [microns $y] \
        $name $row_note]
  }
}
# The hop drivers come with the clock tree.
if {$clock_tree && $hop_drivers != 8} {
  error "scan_track_report: clock tree present, but $hop_drivers hop drivers on the hop 0 nets"
}
puts $out "hop drivers on the hop 0 nets: $hop_drivers[expr {$clock_tree ? "" : " (no clock tree in this database)"}]"
close $out
puts [exec cat $::env(OUT)]
