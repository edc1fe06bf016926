# ==============================================================================
# tile_eco_footprint.tcl : slew repair on the routed tile, in place
# ==============================================================================
# Sign-off's slew limit is 320 ps at SS. After the threshold swaps
# (tile_eco.tcl) a few pins still read over it on the extracted SPEF (run
# r17: one, place11784/A at 329.6 ps, on a 92 um net from a BUFx2). Every
# edit here keeps each cell's footprint and place, so that no neighbour
# moves and no cell grows under a neighbour's wires:
#   - a buffer or inverter becomes a stronger one of the same kind and width
#     where the library has one;
#   - otherwise a buffer whose net's only load is another buffer becomes,
#     with that buffer, a pair of inverters of the same widths (BUFx2 and
#     INVx3 are both 0.27 um wide), which keeps the logic and drives the
#     net harder;
#   - a pin that no such edit brings under the target stays if it is under
#     the limit, and stops the stage if it is over.
# Where the old wires reach the new pins (the pair's BUFx2 and INVx3 put
# their pins on the same M1 bars), no net is routed again; a net whose
# wires miss the new pin loses them and is routed by the detailed router
# on the guides of the tile's global route, and every other net keeps its
# wires and guides.
# Buffers that grew (ECO_MODE = resize of tile_eco_buffers.tcl, run r20)
# left 422 markers after the router's first pass, as the added buffers of
# run r19 had left 415.
set tile_dir       [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/emu_tile"}]
set reports        $tile_dir/reports
file mkdir $reports
read_db $tile_dir/7_2_eco.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# ==============================================================================
# Corners
# ==============================================================================
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_64x256.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}
set ::clock_tree_built 1
read_sdc constraints/port_drive.sdc
read_sdc constraints/emu_tile_flow.sdc
read_sdc constraints/flow_scan_enable.sdc
set_propagated_clock [all_clocks]
# No net is added, so the extracted SPEF stands for every net.
read_spef -corner ss $tile_dir/7_route.spef
read_spef -corner ff $tile_dir/7_route.spef

set limit_ps    320.0
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 4}]
set target_ps   [expr {$limit_ps * (1.0 - $slew_margin / 100.0)}]

proc worst {corner delay} {
  return [sta::worst_slack -corner $corner -$delay]
}
proc slew_misses {limit} {
  set count 0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} { incr count }
  }
  return $count
}
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
proc master_width {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { return -1 }
  return [$master getWidth]
}
# Masters of one kind (BUF or INV) and flavour with the given width.
proc same_width {kind flavour width} {
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$flavour] {
    set name [get_name $lib_cell]
    if {![regexp "^${kind}x\\d+f?_ASAP7_75t_${flavour}\$" $name]} continue
    if {[master_width $name] == $width} { lappend found $name }
  }
  return [lsort -unique $found]
}
proc single_driver_cell {net} {
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} { return "" }
  return [get_cells -of_objects $drivers]
}

puts [format "eco footprint before: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over %.1f ps, %d over %.0f ps" \
    [worst ss max] [worst ff min] [slew_misses $target_ps] $target_ps \
    [slew_misses $limit_ps] $limit_ps]

# ==============================================================================
# Edits
# ==============================================================================
set drivers [dict create]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $target_ps} continue
  if {[get_property $pin direction] ne "input"} continue
  set net  [get_nets -of_objects $pin]
  set cell [single_driver_cell $net]
  if {$cell eq ""} { error "eco footprint: [get_full_name $pin] ($slew ps) has no single driving cell" }
  dict set drivers [get_full_name $cell] [get_full_name $net]
}

set changed [dict create]
set stream [open $reports/eco_footprint.txt w]
dict for {cell_name net_name} $drivers {
  set cell   [get_cells $cell_name]
  set net    [get_nets $net_name]
  set master [get_property $cell ref_name]
  set before_ps [net_worst_slew $net]
  set done ""
  if {[regexp {^(BUF|INV)x\d+f?_ASAP7_75t_(\w+)$} $master -> kind flavour]} {
    # A stronger cell of the same kind and width.
    foreach candidate [same_width $kind $flavour [master_width $master]] {
      if {$candidate eq $master} continue
      replace_cell $cell $candidate
      if {[net_worst_slew $net] <= $target_ps} { set done "$master -> $candidate"; break }
      replace_cell $cell $master
    }
    # A buffer pair becomes an inverter pair of the same widths.
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {$done eq "" && $kind eq "BUF" && [llength $loads] == 1} {
      set load_cell   [get_cells -of_objects $loads]
      set load_master [get_property $load_cell ref_name]
      if {[regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} $load_master -> load_flavour]
          && ![dict exists $changed [get_full_name $load_cell]]} {
        set load_net [get_nets -of_objects [get_pins -of_objects $load_cell -filter "direction==output"]]
        set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
        foreach first [same_width INV $flavour [master_width $master]] {
          foreach second [same_width INV $load_flavour [master_width $load_master]] {
            replace_cell $cell $first
            replace_cell $load_cell $second
            if {[net_worst_slew $net] <= $target_ps && [net_worst_slew $load_net] <= $target_ps
                && [net_worst_slew $input_net] <= $limit_ps} {
              set done "$master -> $first, with its load [get_full_name $load_cell] $load_master -> $second"
              dict set changed [get_full_name $load_cell] $load_master
              break
            }
            replace_cell $cell $master
            replace_cell $load_cell $load_master
          }
          if {$done ne ""} break
        }
      }
    }
  }
  if {$done eq ""} {
    if {$before_ps > $limit_ps} {
      error [format "eco footprint: no edit in place brings %s (%s, %.1f ps) under %.1f ps" $net_name $master $before_ps $target_ps]
    }
    set line [format "%s %s kept: no edit in place brings %s under %.1f ps; it reads %.1f ps, under the %.0f ps limit" \
        $cell_name $master $net_name $target_ps $before_ps $limit_ps]
  } else {
    dict set changed $cell_name $master
    set line [format "%s %s: %s from %.1f to %.1f ps" $cell_name $done $net_name $before_ps [net_worst_slew $net]]
  }
  puts "eco footprint: $line"
  puts $stream $line
}
close $stream
puts [format "eco footprint after: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over %.1f ps, %d over %.0f ps" \
    [worst ss max] [worst ff min] [slew_misses $target_ps] $target_ps \
    [slew_misses $limit_ps] $limit_ps]
if {[slew_misses $limit_ps] > 0} { error "eco footprint: pins over $limit_ps ps remain" }

# ==============================================================================
# Nets to route
# ==============================================================================
# A changed cell keeps its place and width, so the wires that reached its
# old pins may reach the new ones: BUFx2 and INVx3 have their input on the
# same M1 bar and their output on the same M1 frame. A net keeps its wires
# when every M1 shape of its wiring inside the cell (via pads and
# segments) overlaps a shape of the same pin of the new cell, and stays at
# least the M1 spacing from every other pin and obstruction of it. A pad
# that only abuts the pin is not enough: sign-off's LVS traced such a joint,
# but its extraction read the net as open (run r23, place11785/A).
# Any other net on a changed cell loses its wires and keeps the guides of
# the tile's global route, for the detailed router below.
proc signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
proc place_box {inst x0 y0 x1 y1} {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  lassign [$inst getLocation] X Y
  switch -- [$inst getOrient] {
    R0   { return [list [expr {$X + $x0}] [expr {$Y + $y0}] [expr {$X + $x1}] [expr {$Y + $y1}]] }
    MX   { return [list [expr {$X + $x0}] [expr {$Y + $h - $y1}] [expr {$X + $x1}] [expr {$Y + $h - $y0}]] }
    MY   { return [list [expr {$X + $w - $x1}] [expr {$Y + $y0}] [expr {$X + $w - $x0}] [expr {$Y + $y1}]] }
    R180 { return [list [expr {$X + $w - $x1}] [expr {$Y + $h - $y1}] [expr {$X + $w - $x0}] [expr {$Y + $h - $y0}]] }
    default { error "eco footprint: orientation [$inst getOrient] of [$inst getName]" }
  }
}
# Gap between two boxes: negative for overlap, 0 when they abut.
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
  if {$dx < 0 && $dy < 0} { return [expr {max($dx, $dy)}] }
  if {$dx >= 0 && $dy >= 0} { return [expr {hypot($dx, $dy)}] }
  return [expr {max($dx, $dy)}]
}
# The cell's M1 shapes by pin name, OBS for its obstructions.
proc cell_m1 {inst} {
  set shapes [dict create]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M1"} continue
        dict lappend shapes [$mterm getName] [place_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
    dict lappend shapes OBS [place_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}
# M1 shapes of a net's wiring that touch a box.
proc net_m1_near {net box} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $found }
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { error "eco footprint: [$net getName] has a via that is not the technology's" }
        lassign [$shape getViaXY] x y
        foreach b [$via getBoxes] {
          set layer [$b getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
          lappend boxes [list [expr {$x + [$b xMin]}] [expr {$y + [$b yMin]}] [expr {$x + [$b xMax]}] [expr {$y + [$b yMax]}]]
        }
      } else {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M1"} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      foreach r $boxes {
        if {[box_gap $r $box] <= 0} { lappend found $r }
      }
    }
  }
  return $found
}
set m1_spacing [[[$db getTech] findLayer M1] getSpacing]
# The check's bad input: ECO_CHECK_BAD = 1 mirrors each changed cell, so
# that the old input wires land on the output's side; the check must then
# send every such net to the router. In that mode the stage stops after the
# check, and fails unless the check refused a net.
set check_bad [expr {[info exists ::env(ECO_CHECK_BAD)] && $::env(ECO_CHECK_BAD)}]
if {$check_bad} {
  dict for {cell_name master} $changed {
    set inst [$block findInst $cell_name]
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : [$inst getOrient] eq "MX" ? "R180" : [$inst getOrient] eq "MY" ? "R0" : "MX"}]
  }
}
set reroute [dict create]
set kept_wires 0
dict for {cell_name master} $changed {
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} { error "eco footprint: no instance $cell_name in the database" }
  set bbox   [$inst getBBox]
  set box    [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  set shapes [cell_m1 $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![signal_net $net]} continue
    set pin  [[$iterm getMTerm] getName]
    set good 1
    set near [net_m1_near $net $box]
    if {[llength $near] == 0} { set good 0 }
    foreach r $near {
      set on_pin 0
      foreach own [expr {[dict exists $shapes $pin] ? [dict get $shapes $pin] : {}}] {
        if {[box_gap $r $own] < 0} { set on_pin 1 }
      }
      if {!$on_pin} { set good 0 }
      dict for {other other_shapes} $shapes {
        if {$other eq $pin} continue
        foreach o $other_shapes {
          if {[box_gap $r $o] < $m1_spacing} { set good 0 }
        }
      }
    }
    if {$good} {
      incr kept_wires
      puts "eco footprint: $cell_name/$pin keeps the wires of [$net getName] ([llength $near] M1 shapes on the new pin)"
    } else {
      dict set reroute [$net getName] $net
      puts "eco footprint: $cell_name/$pin: [$net getName] is to be routed again"
    }
  }
}
if {$check_bad} {
  if {[dict size $reroute] == 0} { error "eco footprint: bad input: the check kept every wire of mirrored cells" }
  puts "eco footprint: bad input: the check refused [dict size $reroute] nets of mirrored cells"
  exit 0
}
proc unroute {net} {
  if {[llength [$net getGuides]] == 0} { error "eco footprint: net [$net getName] has no route guide" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
dict for {name net} $reroute { unroute $net }
puts [format "eco footprint: %d cells changed, %d pins keep their wires, %d nets to route" \
    [dict size $changed] $kept_wires [dict size $reroute]]
# ==============================================================================
# Detailed route
# ==============================================================================
# Only when a net lost its wires. A pin left without an access point
# (DRT-1231) stops the router: that pin's net then joins the route, and the
# router runs again, up to five times. The log names the pin.
if {[dict size $reroute] > 0} {
  set log_file [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "$tile_dir/logs/7_3_eco.log"}]
  set attempt 0
  while {1} {
    incr attempt
    if {![catch {detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 30 -drc_report_iter_step 4 -verbose 1} message]} break
    if {$attempt >= 5 || ![string match *DRT-1231* $message]} { error "eco footprint: detailed route failed: $message" }
    set text ""
    foreach file [list $log_file $log_file.out] {
      if {![file exists $file]} continue
      set stream [open $file]
      append text [read $stream]
      close $stream
    }
    set added 0
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "eco footprint: no instance for $pin" }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {![signal_net $net] || [dict exists $reroute [$net getName]]} continue
      dict set reroute [$net getName] $net
      unroute $net
      incr added
    }
    if {!$added} { error "eco footprint: DRT-1231 named no new net: $message" }
    puts "eco footprint: attempt $attempt stopped on DRT-1231; $added nets join the route"
  }
  set stream  [open $reports/eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  puts "eco footprint: $markers markers after detailed route"
  if {$markers > 0} {
    write_db $tile_dir/7_3_eco_markers.odb
    error "eco footprint: $markers markers left"
  }
}
write_db $tile_dir/7_3_eco.odb
