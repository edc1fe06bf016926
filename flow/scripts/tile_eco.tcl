# ==============================================================================
# tile_eco.tcl : timing repair on the detail-routed tile
# ==============================================================================
# Reads the routed tile with its extracted parasitics and repairs slew and
# capacitance, setup at SS and hold at FF. Only the instances that repair adds, resizes or moves, and
# their nets, are routed again: global route in incremental mode, the wires
# of every touched net destroyed, then detailed route. Writes 7_2_eco.odb.
source flow/scripts/flow_checks.tcl
set tile_dir       [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/emu_tile"}]
set sdc_files      {constraints/port_drive.sdc constraints/emu_tile_flow.sdc constraints/flow_scan_enable.sdc}
set reports        $tile_dir/reports
read_db $tile_dir/7_route.odb
set block [ord::get_db_block]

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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set ::clock_tree_built 1
read_constraints {*}$sdc_files
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.10

# Extracted parasitics of the routing as it stands.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $tile_dir/7_route.spef
read_spef -corner ss $tile_dir/7_route.spef
read_spef -corner ff $tile_dir/7_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Instances before repair: master and location.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
# Only new and resized cells move: the rest are locked while legalizing.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets of every instance that repair added, resized or moved lose their wires.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed instances added, resized or moved; [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $tile_dir/7_2_eco.odb
