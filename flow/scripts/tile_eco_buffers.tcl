# ==============================================================================
# tile_eco_buffers.tcl : hold and slew buffers on the routed tile
# ==============================================================================
# The threshold swaps (tile_eco.tcl) met setup but left hold at FF and the
# slew of a few wide nets at SS open (run r12); both need buffers. This
# stage adds them on the routed database and routes only what changed:
#   - timing reads the extracted SPEF of the routed tile, and placement
#     estimates for the nets that the repair makes;
#   - the cells that were there stay LOCKED through detailed placement;
#   - every net with a pin on a new, resized or moved cell loses its wires,
#     and only those nets keep their route guides, so that the detailed
#     router routes them among the others' wires, which it leaves alone.
# An earlier buffer ECO handed the detailed router guides for every net
# over the existing wires, and it stalled at 1.1 million markers (run r12).
#
# ECO_MODE selects the edit:
#   resize (default): each buffer or inverter that drives a pin over the slew
#     target is made one or more sizes larger in its own threshold flavour,
#     the smallest size that brings every pin of its net under the target
#     on the extracted SPEF. No cell is added. A miss that such a resize
#     cannot mend, or whose driver is no buffer or inverter, stops the stage.
#   repair: repair_design and hold repair add buffers (runs r16 and r19,
#     whose large buffers left spacing markers in the detailed route).
set tile_dir       [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/emu_tile"}]
set threads        [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set reports        $tile_dir/reports
file mkdir $reports
read_db $tile_dir/7_2_eco.odb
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
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}
set ::clock_tree_built 1
read_sdc constraints/port_drive.sdc
read_sdc constraints/emu_tile_flow.sdc
read_sdc constraints/flow_scan_enable.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.10

# ==============================================================================
# Parasitics
# ==============================================================================
# The nets that the repair makes carry placement estimates; the extracted
# SPEF stands for every net that was routed. (Global-route estimates fail
# on this database: the global route of a routed tile reaches 15 of 16
# pins of some nets, RSZ-0074.) The global route is for the incremental
# route of the changed nets.
global_route -allow_congestion
estimate_parasitics -placement
read_spef -corner ss $tile_dir/7_route.spef
read_spef -corner ff $tile_dir/7_route.spef

proc worst {corner delay} {
  return [sta::worst_slack -corner $corner -$delay]
}
proc slew_misses {limit_ps} {
  set count 0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} { incr count }
  }
  return $count
}
puts [format "eco buffers before: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over 300 ps" \
    [worst ss max] [worst ff min] [slew_misses 300.0]]

# ==============================================================================
# Repair
# ==============================================================================
# Every cell as it stands, to find what the repair changes.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# Sign-off's slew limit is 320 ps and its hold bar 0 ps. Flow timing read
# hold 7 ps better than sign-off on this tile (run r12: +3.0 against -3.6),
# and nets that the repair makes carry only estimates, so both targets keep
# a margin. New cells are LVT (the SLVT twins are kept from repair).
# ECO_SLEW_MARGIN and ECO_HOLD_MARGIN (percent and ps) narrow the repair to
# the worst misses: run r19 repairs run r17's one slew pin with 4% and 0.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 4}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "resize"}]
global_route -start_incremental
if {$eco_mode eq "repair"} {
  repair_design -slew_margin $slew_margin -cap_margin 10
  repair_timing -hold -hold_margin $hold_margin -setup_margin 5 -max_buffer_percent 5
} elseif {$eco_mode eq "resize"} {
  # Sign-off's limit is 320 ps at SS; the target keeps the margin.
  set target [expr {320.0 * (1.0 - $slew_margin / 100.0)}]
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target} continue
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { error "eco resize: [get_full_name $pin] ($slew ps) has no single driving pin" }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
  }
  dict for {cell_name net_name} $drivers {
    set cell   [get_cells $cell_name]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> kind size fast flavour]} {
      error "eco resize: $cell_name drives $net_name over $target ps and is $master, no buffer or inverter"
    }
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]
    set done 0
    foreach bigger {3 4 5 6 8 10 11 12 13 16} {
      if {$bigger <= $size} continue
      foreach suffix [list $fast [expr {$fast eq "f" ? "" : "f"}]] {
        set candidate ${kind}x${bigger}${suffix}_ASAP7_75t_$flavour
        if {[llength [get_lib_cells -quiet */$candidate]] == 0} continue
        replace_cell $cell $candidate
        set worst 0.0
        foreach load $loads { set worst [expr {max($worst, [get_property $load slew_max])}] }
        if {$worst <= $target} { set done 1; break }
      }
      if {$done} break
    }
    if {!$done} {
      # A net that no size brings under the target, but that is under
      # sign-off's limit as it stands, keeps its driver; one over the
      # limit stops the stage.
      replace_cell $cell $master
      set worst 0.0
      foreach load $loads { set worst [expr {max($worst, [get_property $load slew_max])}] }
      if {$worst > 320.0} { error "eco resize: no size of $master brings $net_name under $target ps ($worst ps)" }
      puts [format "eco resize: %s %s kept, no size brings %s under %.1f ps; it reads %.1f ps, under the 320 ps limit" \
          $cell_name $master $net_name $target $worst]
      continue
    }
    puts [format "eco resize: %s %s -> %s, worst slew on %s %.1f ps" $cell_name $master $candidate $net_name $worst]
  }
  if {[dict size $drivers] == 0} { puts "eco resize: no pin over $target ps" }
} else {
  error "eco buffers: unknown ECO_MODE $eco_mode"
}
puts [format "eco buffers after the edit: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over 300 ps, %d over 320 ps" \
    [worst ss max] [worst ff min] [slew_misses 300.0] [slew_misses 320.0]]

# The cells that were there, unchanged, stay where they are.
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed_insts $inst
    continue
  }
  lassign [dict get $before $name] master x y status
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed_insts $inst
    continue
  }
  if {$status in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New and resized cells keep a site free on each side: a buffer that abutted
# a flop left the flop's SI pin with no access point, and the detailed
# router stopped on it (DRT-1231, twice in run r16).
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Cells that detailed placement moved count as changed too.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master x y status
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y} {
    if {[lsearch -exact $changed_insts $inst] < 0} { lappend changed_insts $inst }
  }
}
global_route -end_incremental -allow_congestion

# ==============================================================================
# Nets to route
# ==============================================================================
# Every signal net on a changed cell loses its wires; every other net keeps
# its wires and loses its guides. A first run that rerouted only the
# changed cells' nets stopped in its third iteration
# with DRT-1231 (no access point) on an untouched neighbour's pin; a second
# that rerouted the neighbours' nets too stopped on the same pin.
proc signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
# With a free site kept beside every new cell (above), the neighbours' nets
# stay as they are: rerouting them too (1.0 um across, 0.3 um up and down)
# made 4,783 nets to route and 29,768 markers after the first iteration.
set neighbour_reach_um 0.0
set reach_x    [ord::microns_to_dbu $neighbour_reach_um]
set reach_y    [ord::microns_to_dbu $neighbour_reach_um]
set reroute    [dict create]
set changed_names [dict create]
foreach inst $changed_insts { dict set changed_names [$inst getName] 1 }
set neighbours 0
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[signal_net $net]} { dict set reroute [$net getName] $net }
  }
}
# Neighbours, found through a coarse grid of the instances' boxes.
set near [dict create]
if {$neighbour_reach_um > 0.0} {
  set bucket [ord::microns_to_dbu 5.0]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    for {set gx [expr {[$box xMin] / $bucket}]} {$gx <= [$box xMax] / $bucket} {incr gx} {
      for {set gy [expr {[$box yMin] / $bucket}]} {$gy <= [$box yMax] / $bucket} {incr gy} {
        dict lappend grid "$gx,$gy" $inst
      }
    }
  }
  foreach inst $changed_insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y1 [expr {[$box yMax] + $reach_y}]
    for {set gx [expr {$x0 / $bucket}]} {$gx <= $x1 / $bucket} {incr gx} {
      for {set gy [expr {$y0 / $bucket}]} {$gy <= $y1 / $bucket} {incr gy} {
        if {![dict exists $grid "$gx,$gy"]} continue
        foreach other [dict get $grid "$gx,$gy"] {
          set ob [$other getBBox]
          if {[$ob xMax] < $x0 || [$ob xMin] > $x1 || [$ob yMax] < $y0 || [$ob yMin] > $y1} continue
          dict set near [$other getName] $other
        }
      }
    }
  }
}
dict for {name other} $near {
  if {[dict exists $changed_names $name]} continue
  incr neighbours
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {[signal_net $net]} { dict set reroute [$net getName] $net }
  }
}

# The guides of every net are kept aside, so that a net can be added to
# the route after a failed attempt.
set saved_guides [dict create]
set kept 0
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  if {[dict exists $reroute [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  } else {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    dict set saved_guides [$net getName] $guides
    $net clearGuides
    incr kept
  }
}
puts [format "eco buffers: %d cells new, resized or moved, %d beside them, %d nets to route, %d nets kept" \
    [llength $changed_insts] $neighbours [dict size $reroute] $kept]
set stream [open $reports/eco_buffers.txt w]
foreach inst $changed_insts {
  set name [$inst getName]
  puts $stream [format "%-60s %s%s" $name [[$inst getMaster] getName] \
      [expr {[dict exists $before $name] ? " (was [lindex [dict get $before $name] 0])" : " (new)"}]]
}
close $stream

# ==============================================================================
# Detailed route
# ==============================================================================
# A pin left without an access point (DRT-1231) stops the router: that
# pin's net then joins the route, and the router runs again, up to five
# times. The log names the pin.
set log_file [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "$tile_dir/logs/7_3_eco_buffers.log"}]
set attempt 0
while {1} {
  incr attempt
  if {![catch {detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 30 -drc_report_iter_step 4 -verbose 1} message]} break
  if {$attempt >= 5 || ![string match *DRT-1231* $message]} { error "eco buffers: detailed route failed: $message" }
  set text ""
  foreach file [list $log_file $log_file.out] {
    if {![file exists $file]} continue
    set stream [open $file]
    append text [read $stream]
    close $stream
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  set added 0
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco buffers: no instance for $pin" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {![signal_net $net] || [dict exists $reroute [$net getName]]} continue
    dict set reroute [$net getName] $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach guide [dict get $saved_guides [$net getName]] {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    incr added
  }
  if {!$added} { error "eco buffers: DRT-1231 named no new net: $message" }
  puts "eco buffers: attempt $attempt stopped on DRT-1231; $added nets join the route"
}
set stream  [open $reports/eco_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "eco buffers: $markers markers after detailed route"
if {$markers > 0} {
  write_db $tile_dir/7_3_eco_buffers_markers.odb
  error "eco buffers: $markers markers left"
}
write_db $tile_dir/7_3_eco_buffers.odb
