# ==============================================================================
# route_master.tcl : the tiles as the global router should see them
# ==============================================================================
# The global router halves a layer's capacity over a block's obstruction on
# the layer below it, wherever the layer's default via is wide (a
# "transition layer"; in ASAP7 M5, M6 and M7). The tile's abstract blocks
# M5 whole, so the router halved M6 over every tile, the reserved band
# included, and the far tiles' buses overflowed into the blocked area
# (run r07). For global routing only, each tile is swapped to a copy of its
# abstract without the M5 obstruction, and the cluster blocks M5 over each
# tile instead; both are hard blockages to the router, and the band keeps
# its full M6 capacity. route_master_end swaps the tiles back and removes
# the cluster's M5 obstructions before detailed routing, which reads the
# true abstract.

# LEF and Liberty copies under the name emu_tile_route, read into this session;
# libs is {corner file ...}, empty where no timing is loaded.
proc route_master_begin {lef libs folder} {
  set block [ord::get_db_block]
  set stream [open $lef]
  set text [read $stream]
  close $stream
  set text [string map {"MACRO emu_tile\n" "MACRO emu_tile_route\n" "END emu_tile\n" "END emu_tile_route\n"} $text]
  set start [string first "\n  OBS\n" $text]
  set m5 [string first "\n    LAYER M5 ;\n" $text $start]
  set next [string first "\n    LAYER " $text [expr {$m5 + 1}]]
  if {$start < 0 || $m5 < 0 || $next < 0} { error "route_master: no M5 obstruction in $lef" }
  set text [string replace $text $m5 [expr {$next - 1}] ""]
  set copy $folder/emu_tile_route.lef
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_lef -library $copy

  foreach {corner lib} $libs {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regsub {cell \("?emu_tile"?\)} $text {cell ("emu_tile_route")} text]} {
      error "route_master: no cell emu_tile in $lib"
    }
    regsub {^library \((\w+)\)} $text {library (\1_route)} text
    set copy $folder/emu_tile_route_$corner.lib
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    read_liberty -corner $corner $copy
  }

  set master [[ord::get_db] findMaster emu_tile_route]
  set m5 [[ord::get_db_tech] findLayer M5]
  set margin [ord::microns_to_dbu 0.3]
  set ::route_master_obstructions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "emu_tile"} continue
    set box [$inst getBBox]
    lappend ::route_master_obstructions [odb::dbObstruction_create $block $m5 \
        [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
    if {![$inst swapMaster $master]} { error "route_master: cannot swap [$inst getName]" }
  }
  puts "route master: [llength $::route_master_obstructions] tiles swapped to emu_tile_route"
}

proc route_master_end {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster emu_tile]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "emu_tile_route"} continue
    if {![$inst swapMaster $master]} { error "route_master: cannot swap [$inst getName] back" }
    incr swapped
  }
  foreach obstruction $::route_master_obstructions { odb::dbObstruction_destroy $obstruction }
  set ::route_master_obstructions {}
  puts "route master: $swapped tiles swapped back to emu_tile"
}
