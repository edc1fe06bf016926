# ==============================================================================
# tile_eco.tcl : in-place threshold swaps on the routed tile
# ==============================================================================
# LVT and SLVT cells share their footprints and pin shapes, so a swap between
# them leaves every wire in place and needs no routing. Buffer insertion with
# a new detailed route was tried first and failed (run r12).
set tile_dir       [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/emu_tile"}]
set reports        $tile_dir/reports
file mkdir $reports
read_db $tile_dir/7_route.odb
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
set ::clock_tree_built 1
read_sdc constraints/port_drive.sdc
read_sdc constraints/emu_tile_flow.sdc
read_sdc constraints/flow_scan_enable.sdc
set_propagated_clock [all_clocks]

# Extraction drops the router's patch shapes from the database, so it runs
# in a session of its own (tile_eco_extract.tcl) and this one reads its SPEF.
read_spef -corner ss $tile_dir/7_route.spef
read_spef -corner ff $tile_dir/7_route.spef

# ==============================================================================
# Margins
# ==============================================================================
# The targets sit inside sign-off's limits: the slew limit is 320 ps, and
# setup and hold are met at zero.
set setup_target   10.0
set hold_target    3.0
set slew_target    290.0
set log            [open $reports/eco_swaps.txt w]

# Cells are found by the timer: odb names keep the netlist's escapes.
proc slvt_twin {cell} {
  set name [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} { return "" }
  if {[get_lib_cells -quiet */$twin] eq ""} { return "" }
  return $twin
}

proc swap {cell twin reason} {
  puts $::log [format "%-8s %-56s %-28s -> %s" $reason [get_full_name $cell] [get_property $cell ref_name] $twin]
  replace_cell $cell $twin
}

proc worst {corner delay} {
  return [sta::worst_slack -corner $corner -$delay]
}

puts [format "eco before: setup %.1f ps at SS, hold %.1f ps at FF" [worst ss max] [worst ff min]]

# ==============================================================================
# Slew
# ==============================================================================
# A driver whose net has a pin over the target at SS takes its SLVT twin.
set slew_swaps 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $slew_target} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set twin [slvt_twin $cell]
    if {$twin eq ""} continue
    swap $cell $twin slew
    incr slew_swaps
  }
}
puts [format "eco slew: %d drivers swapped" $slew_swaps]

# ==============================================================================
# Setup
# ==============================================================================
# Every LVT cell between a missing path's launch register and its endpoint
# takes its SLVT twin, round by round until the endpoints meet the target.
set setup_swaps 0
for {set round 0} {$round < 10} {incr round} {
  set cells {}
  foreach end [find_timing_paths -corner ss -path_delay max -slack_max $setup_target \
                   -group_path_count 200 -endpoint_path_count 1] {
    set start [get_full_name [get_property $end startpoint]]
    foreach pin [[$end path] pins] {
      if {[get_full_name $pin] eq $start} break
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} { dict set cells [get_full_name $cell] 1 }
    }
  }
  set changed 0
  foreach name [dict keys $cells] {
    set cell [get_cells $name]
    set twin [slvt_twin $cell]
    if {$twin eq ""} continue
    swap $cell $twin setup
    incr changed
  }
  incr setup_swaps $changed
  if {!$changed} break
}
puts [format "eco setup: %d cells swapped, setup %.1f ps at SS" $setup_swaps [worst ss max]]

# ==============================================================================
# Hold
# ==============================================================================
# A missing endpoint's register, then its clock leaf buffer, takes its SLVT
# twin: a faster register needs less hold, and an earlier leaf brings the
# capture edge forward. Both also launch paths, so a swap is kept only if
# hold improves in total without a worse worst slack at either corner.
# Path ends go stale at the first swap: the endpoints are kept by name.
set hold_swaps 0
set tried {}
set endpoints {}
foreach end [find_timing_paths -corner ff -path_delay min -slack_max $hold_target \
                 -group_path_count 500 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $end endpoint]]
}
foreach endpoint $endpoints {
  set register [get_cells -of_objects [get_pins $endpoint]]
  set candidates [list $register]
  set clock_pin [get_pins -quiet -of_objects $register -filter "is_clock"]
  if {$clock_pin ne ""} {
    lappend candidates [get_cells -quiet -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  }
  foreach cell $candidates {
    if {$cell eq "" || [get_full_name $cell] in $tried} continue
    lappend tried [get_full_name $cell]
    set twin [slvt_twin $cell]
    if {$twin eq ""} continue

    set hold_before  [worst ff min]
    set total_before [sta::total_negative_slack -corner ff -min]
    set setup_before [worst ss max]
    set master [get_property $cell ref_name]
    replace_cell $cell $twin
    set hold_after  [worst ff min]
    set total_after [sta::total_negative_slack -corner ff -min]
    set setup_after [worst ss max]
    if {$hold_after < $hold_before || $total_after <= $total_before ||
        ($setup_after < $setup_target && $setup_after < $setup_before)} {
      replace_cell $cell $master
      puts $log [format "undone   %-56s hold %.1f -> %.1f, total %.1f -> %.1f, setup %.1f -> %.1f" [get_full_name $cell] \
                     $hold_before $hold_after $total_before $total_after $setup_before $setup_after]
    } else {
      puts $log [format "hold     %-56s %-28s -> %s" [get_full_name $cell] $master $twin]
      incr hold_swaps
    }
  }
}
close $log
puts [format "eco hold: %d registers and clock leaves swapped" $hold_swaps]
puts [format "eco after: setup %.1f ps at SS, hold %.1f ps at FF" [worst ss max] [worst ff min]]
report_check_types -max_slew -violators -digits 1

write_db $tile_dir/7_2_eco.odb
