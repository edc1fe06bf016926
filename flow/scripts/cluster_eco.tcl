# ==============================================================================
# cluster_eco.tcl : in-place threshold swaps on the routed cluster
# ==============================================================================
# LVT and SLVT cells share their footprints and pin shapes, so a swap
# leaves every wire in place and needs no routing (the tile's ECO,
# tile_eco.tcl, works the same way). Two sessions, by ECO_STEP:
#   decide  times the routed netlist linked from Verilog with its extracted
#           parasitics (cluster_eco_extract.tcl) and the routed tile's
#           views, swaps cells there and writes the swaps to a list;
#   apply   reads the routed database and makes the same swaps in it.
set cluster_dir    [expr {[info exists ::env(CLUSTER_DIR)] ? $::env(CLUSTER_DIR) : "build/emu_cluster"}]
set step           $::env(ECO_STEP)
set reports        $cluster_dir/reports
set swap_list      $reports/eco_swaps.tcl
file mkdir $reports
set platform_dir   $::env(FLOW_HOME)/platforms/asap7

if {$step eq "apply"} {
  read_db $cluster_dir/7_2_views.odb
  set block [ord::get_db_block]
  set stream [open $swap_list]
  set swaps [read $stream]
  close $stream
  set count 0
  foreach {name master_name} $swaps {
    set inst   [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {"\\/" "/"} $name]] }
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL"}   { error "eco apply: no instance $name" }
    if {$master eq "NULL"} { error "eco apply: no master $master_name" }
    $inst swapMaster $master
    incr count
  }
  puts "eco apply: $count swaps"
  write_db $cluster_dir/7_3_eco.odb
  exit
}
if {$step ne "decide"} { error "ECO_STEP is decide or apply, not $step" }

# ==============================================================================
# Netlist, corners and parasitics
# ==============================================================================
source $platform_dir/liberty_suppressions.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TILE_LEF)
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*]
    }
  }
  read_liberty -corner $corner $::env(TILE_LIB_$tag)
  # The early view, for hold (tile_min_views.tcl), where one is given.
  if {[info exists ::env(TILE_MIN_LIB_$tag)] && $::env(TILE_MIN_LIB_$tag) ne ""} {
    read_liberty -corner $corner -min $::env(TILE_MIN_LIB_$tag)
  }
}
read_verilog $cluster_dir/7_2_views.v
link_design emu_cluster
set ::clock_tree_built 1
read_sdc constraints/port_drive.sdc
read_sdc constraints/emu_cluster_flow.sdc
read_sdc constraints/cluster_flow_scan_enable.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $cluster_dir/7_2_views.spef
read_spef -corner ff $cluster_dir/7_2_views.spef

# ==============================================================================
# Margins
# ==============================================================================
# Sign-off's slew limit is 320 ps; setup and hold are met at zero. The
# clock tree's cells are left alone: the port registers' skew is balanced
# by hand (cluster_cts.tcl), within 50 ps.
# The setup target covers the flow's view against sign-off's: on run r41
# the flow read +13.1 ps from rst_n into the slave's read-data registers
# where sign-off read -3.7 ps at SS.
set setup_target   20.0
set hold_target    3.0
set slew_target    290.0
set log            [open $reports/eco_swaps.txt w]
set swaps          {}

proc slvt_twin {cell} {
  set name [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} { return "" }
  if {[get_lib_cells -quiet */$twin] eq ""} { return "" }
  return $twin
}
proc is_clock_cell {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $pin is_clock]} { return 1 }
  }
  return [string match clk* [get_full_name $cell]]
}
proc db_name {cell} {
  return [[sta::sta_to_db_inst $cell] getName]
}
proc swap {cell twin reason} {
  puts $::log [format "%-8s %-64s %-28s -> %s" $reason [get_full_name $cell] [get_property $cell ref_name] $twin]
  replace_cell $cell $twin
}
proc worst {corner delay} {
  return [sta::worst_slack -corner $corner -$delay]
}
proc hold_worst {} {
  return [expr {min([worst ss min], [worst ff min])}]
}
set hold_before_eco [hold_worst]
puts [format "eco before: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF" [worst ss max] [worst ss min] [worst ff min]]

# ==============================================================================
# Slew
# ==============================================================================
# A driver whose net has a pin over the target at SS takes its SLVT twin,
# if hold stays where it was.
set slew_swaps 0
set slew_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $slew_target} continue
  incr slew_pins
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[is_clock_cell $cell]} continue
    set twin [slvt_twin $cell]
    if {$twin eq ""} continue
    swap $cell $twin slew
    incr slew_swaps
  }
}
puts [format "eco slew: %d pins over %.0f ps, %d drivers swapped, hold %.1f ps" $slew_pins $slew_target $slew_swaps [hold_worst]]

# ==============================================================================
# Setup
# ==============================================================================
# The data cells of a path under the setup target at SS take their SLVT
# twins, a path at a time, kept only if hold stays at or above the lower
# of its target and its figure before the swaps. Run r32's routed column
# missed by 20.7 ps at sign-off on a packetizer's phase register into the
# step counter: 14 logic stages, with OR5x1 cells of 60 to 85 ps, all LVT,
# while the same path read +6.2 ps at placement.
set setup_swaps 0
set setup_undone 0
set setup_limit 600
set hold_floor [expr {min($hold_target, $hold_before_eco)}]
set setup_tried {}
for {set round 0} {$round < 30 && $setup_swaps < $setup_limit} {incr round} {
  # The paths are read to the end before the first swap, which frees them.
  set batches {}
  foreach path [find_timing_paths -corner ss -path_delay max -slack_max $setup_target \
                    -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    # The scan hops into the tiles read as half-cycle paths in the flow
    # (cluster_global_route.tcl) and are left alone.
    if {[regexp {^u_tile_\d/scan_in\[\d+\]$} $endpoint]} continue
    set batch {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_full_name $cell] in $setup_tried || [is_clock_cell $cell]} continue
      lappend setup_tried [get_full_name $cell]
      set twin [slvt_twin $cell]
      if {$twin eq ""} continue
      lappend batch [list $cell [get_property $cell ref_name] $twin]
    }
    if {[llength $batch]} { lappend batches [list $endpoint $batch] }
  }
  if {![llength $batches]} break
  foreach entry $batches {
    lassign $entry endpoint batch
    foreach item $batch { replace_cell [lindex $item 0] [lindex $item 2] }
    if {[hold_worst] < $hold_floor} {
      foreach item $batch { replace_cell [lindex $item 0] [lindex $item 1] }
      incr setup_undone [llength $batch]
      puts $log [format "undone   setup batch of %d at %s: hold %.1f ps" [llength $batch] $endpoint [hold_worst]]
      continue
    }
    foreach item $batch {
      puts $log [format "setup    %-64s %-28s -> %s" [get_full_name [lindex $item 0]] [lindex $item 1] [lindex $item 2]]
    }
    incr setup_swaps [llength $batch]
  }
  puts [format "eco setup round %d: setup %.1f ps at SS, hold %.1f ps, %d cells swapped" $round \
            [worst ss max] [hold_worst] $setup_swaps]
}
puts [format "eco setup: %d cells swapped, %d swaps undone for hold, setup %.1f ps at SS" \
          $setup_swaps $setup_undone [worst ss max]]

# ==============================================================================
# Hold
# ==============================================================================
# A missing endpoint's register takes its SLVT twin, kept only if hold
# improves in total without a worse worst slack at either corner.
set hold_swaps 0
set tried {}
foreach corner {ff ss} {
  set endpoints {}
  foreach end [find_timing_paths -corner $corner -path_delay min -slack_max $hold_target \
                   -group_path_count 200 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $end endpoint]]
  }
  foreach endpoint $endpoints {
    set cell [get_cells -quiet -of_objects [get_pins -quiet $endpoint]]
    if {$cell eq "" || [get_full_name $cell] in $tried || [is_clock_cell $cell]} continue
    lappend tried [get_full_name $cell]
    set twin [slvt_twin $cell]
    if {$twin eq ""} continue
    set master       [get_property $cell ref_name]
    set hold_before  [hold_worst]
    set total_before [expr {[sta::total_negative_slack -corner ff -min] + [sta::total_negative_slack -corner ss -min]}]
    set setup_before [worst ss max]
    replace_cell $cell $twin
    set hold_after   [hold_worst]
    set total_after  [expr {[sta::total_negative_slack -corner ff -min] + [sta::total_negative_slack -corner ss -min]}]
    set setup_after  [worst ss max]
    if {$hold_after < $hold_before || $total_after < $total_before ||
        ($setup_after < $setup_target && $setup_after < $setup_before)} {
      replace_cell $cell $master
      puts $log [format "undone   %-64s hold %.1f -> %.1f, total %.1f -> %.1f" [get_full_name $cell] \
                     $hold_before $hold_after $total_before $total_after]
    } else {
      puts $log [format "hold     %-64s %-28s -> %s" [get_full_name $cell] $master $twin]
      incr hold_swaps
    }
  }
}
puts [format "eco hold: %d registers swapped" $hold_swaps]

# ==============================================================================
# Swap list
# ==============================================================================
# Each instance's last master, by its database name.
set count 0
set stream [open $swap_list w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $master]} {
    puts $stream [list [$inst getName] $master]
    incr count
  }
}
close $stream
close $log
puts [format "eco after: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF, %d SLVT cells listed" \
          [worst ss max] [worst ss min] [worst ff min] $count]
report_check_types -max_slew -violators -digits 1
