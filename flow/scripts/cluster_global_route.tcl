# ==============================================================================
# cluster_global_route.tcl : cluster global route, repair and antennas
# ==============================================================================
# With CONGESTION_MAP set, a GUI session only draws the global route's map.
set cluster_dir    [expr {[info exists ::env(CLUSTER_DIR)] ? $::env(CLUSTER_DIR) : "build/emu_cluster"}]
set reports        $cluster_dir/reports
file mkdir $reports

if {[info exists ::env(CONGESTION_MAP)]} {
  # ============================================================================
  # Congestion map
  # ============================================================================
  # The router's heat map, one pixel a gcell: blue empty, green half full,
  # red full, white over capacity; north is up. The map fills only in a GUI
  # session (-gui, QT_QPA_PLATFORM=offscreen) that loads the global route
  # after the window is up.
  proc write_heat_map_png {csv png} {
    set stream [open $csv]
    gets $stream
    set values {}
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] x0 y0 x1 y1 value
      dict set values $y0 $x0 $value
    }
    close $stream
    set rows    [lsort -real -decreasing [dict keys $values]]
    set columns [lsort -real [dict keys [dict get $values [lindex $rows 0]]]]
    set pixels  ""
    foreach y $rows {
      append pixels [binary format c 0]
      foreach x $columns {
        set v [expr {[dict exists $values $y $x] ? [dict get $values $y $x] / 100.0 : 0.0}]
        if {$v > 1.0} {
          set rgb {255 255 255}
        } elseif {$v > 0.5} {
          set rgb [list [expr {int(510 * ($v - 0.5))}] [expr {int(510 * (1.0 - $v))}] 0]
        } else {
          set rgb [list 0 [expr {int(510 * $v)}] [expr {int(255 - 510 * $v)}]]
        }
        append pixels [binary format ccc {*}$rgb]
      }
    }
    set header [binary format IIccccc [llength $columns] [llength $rows] 8 2 0 0 0]
    set file [open $png wb]
    puts -nonewline $file [binary format H* 89504e470d0a1a0a]
    foreach {type data} [list IHDR $header IDAT [zlib compress $pixels 9] IEND ""] {
      puts -nonewline $file [binary format I [string length $data]]
      puts -nonewline $file $type$data
      puts -nonewline $file [binary format I [zlib crc32 $type$data]]
    }
    close $file
  }

  # The map shows the capacity that the router worked with.
  source flow/scripts/route_master.tcl
  read_db $cluster_dir/7_1_grt.odb
  route_master_begin $::env(TILE_LEF) {} $cluster_dir
  grt::have_routes
  gui::dump_heatmap Routing $reports/congestion_map.csv
  write_heat_map_png $reports/congestion_map.csv $::env(CONGESTION_MAP)
  exit
}

source flow/scripts/flow_checks.tcl
source flow/scripts/route_master.tcl
source flow/scripts/bus_repeaters.tcl
set sdc_files      {constraints/port_drive.sdc constraints/emu_cluster_flow.sdc constraints/cluster_flow_scan_enable.sdc}
read_db $cluster_dir/6_1_abstract.odb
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
  read_liberty -corner $corner $::env(TILE_LIB_$tag)
  # The early view, for hold (tile_min_views.tcl), where one is given.
  if {[info exists ::env(TILE_MIN_LIB_$tag)] && $::env(TILE_MIN_LIB_$tag) ne ""} {
    read_liberty -corner $corner -min $::env(TILE_MIN_LIB_$tag)
  }
}
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set ::clock_tree_built 1
read_constraints {*}$sdc_files
set_propagated_clock [all_clocks]

# ==============================================================================
# Global route
# ==============================================================================
# Signals end at M7; M8 and M9 carry only the mesh. Over each tile, M1 to M5
# and M6 outside the reserved band are the tile's (its abstract's
# obstructions); the far tiles' buses cross the band on M6 and M7.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# M6 takes no adjustment. Over the tiles it is open only in the reserved
# band, whose straps take about 70 of its 972 tracks, and the far tiles'
# bits run straight along it, one track each, from repeater to repeater.
# At 0.10 the band over tile column 0 read 95% used, and 74 of its 1,198
# nets were moved down to M2 to M4 along the middle channel, where the
# sign-off's worst slews were (run r18). A region adjustment over the band
# underflows where the straps leave no capacity (GRT-0113).
set_global_routing_layer_adjustment M6 0.0

# The router would halve M6 over the tiles (route_master.tcl).
route_master_begin $::env(TILE_LEF) [list ss $::env(TILE_LIB_SS) ff $::env(TILE_LIB_FF)] $cluster_dir

global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# Overflow stops the stage here, after the database that the map is drawn from.
proc congestion_markers {file} {
  if {![file exists $file]} { return 0 }
  set stream [open $file]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}
set overflow [congestion_markers $reports/congestion.rpt]
puts "global route overflow markers: $overflow"
if {$overflow} {
  route_master_end
  write_db $cluster_dir/7_1_grt.odb
  error "global route left $overflow overflowing gcells"
}

# The port delays count from a reference register that at_mean_arrival
# picks from the timing it sees, so the SDC is read again with the routes'
# parasitics. Read before them, it kept a pick that the routed cluster moved
# 8 ps (run r18).
estimate_parasitics -global_routing
read_constraints {*}$sdc_files
set_propagated_clock [all_clocks]

# The column's branches balanced on the global routes (clock_rebalance.tcl).
# The delay buffers are placed and the design routed again, and the SDC is
# read again, since its reference register may have moved.
source flow/scripts/clock_rebalance.tcl
if {[rebalance_column clk_site_column/A BUFx2_ASAP7_75t_L 14.5 $reports/clock_rebalance.txt]} {
  detailed_placement
  check_placement -verbose
  global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
  set overflow [congestion_markers $reports/congestion.rpt]
  puts "global route overflow markers after the rebalance: $overflow"
  if {$overflow} {
    route_master_end
    write_db $cluster_dir/7_1_grt.odb
    error "global route after the clock rebalance left $overflow overflowing gcells"
  }
  estimate_parasitics -global_routing
  read_constraints {*}$sdc_files
  set_propagated_clock [all_clocks]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

source flow/scripts/band_report.tcl
write_guides $reports/band_guides.txt
band_report $reports/band_guides.txt $reports/band_first.txt ss

# ==============================================================================
# Incremental repair
# ==============================================================================
# The hold margin covers part of what extraction takes back: on the AHB
# inputs the global route's loads read 1.4 to 1.6 times the extracted ones,
# and their hold fell by 21 to 45 ps from global route to sign-off (run
# r18, at a 10 ps margin).
global_route -start_incremental
# The slew margin as at placement (cluster_place.tcl).
mark_bus_repeater_nets 1
repair_design -slew_margin 20
mark_bus_repeater_nets 0
mark_bus_repeater_nets 1 crossings
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 20 -max_buffer_percent 20
mark_bus_repeater_nets 0 crossings
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

set overflow [congestion_markers $reports/congestion_repair.rpt]
if {$overflow} {
  route_master_end
  write_db $cluster_dir/7_1_grt.odb
  error "global route after repair left $overflow overflowing gcells"
}

# A second hold round on the rerouted nets (run r18): after the first
# round, which ended at +10.0 ps with its margin, the incremental reroute
# left hold at -22.9 ps at SS and -1.0 ps at FF.
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
global_route -start_incremental
mark_bus_repeater_nets 1 crossings
repair_timing -hold -hold_margin 20 -max_buffer_percent 20
mark_bus_repeater_nets 0 crossings
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt
set overflow [congestion_markers $reports/congestion_hold.rpt]
if {$overflow} {
  route_master_end
  write_db $cluster_dir/7_1_grt.odb
  error "global route after the second hold round left $overflow overflowing gcells"
}

estimate_parasitics -global_routing
rebalance_measure $reports/clock_rebalance.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set grt_report [open $reports/grt_timing.txt w]
foreach corner {ss ff} {
  puts $grt_report [format "%s_setup_wns_ps  %8.1f" $corner [sta::worst_slack -corner $corner -max]]
  puts $grt_report [format "%s_setup_tns_ps  %8.1f" $corner [sta::total_negative_slack -corner $corner -max]]
  puts $grt_report [format "%s_hold_wns_ps   %8.1f" $corner [sta::worst_slack -corner $corner -min]]
}
close $grt_report
foreach corner {ss ff} {
  report_checks -corner $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
      -format end >> $reports/grt_timing.txt
}

# Detailed routing starts only with timing nearly met at global route and
# every bus net on the band (band_report.tcl). The
# hops from a lockup latch into a tile's scan_in are left out of the setup
# gate: the tile's timing view keeps its scan_in setup arcs, which only
# shift mode (10 ns) uses, and the flow's SDC leaves scan_en free, so they
# read as half-cycle paths at 1 GHz (listed in signoff/pending).
proc gate_setup_slack {} {
  foreach path [find_timing_paths -corner ss -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                    -sort_by_slack] {
    if {[regexp {^u_tile_\d/scan_in\[\d+\]$} [get_full_name [get_property $path endpoint]]]} continue
    return [get_property $path slack]
  }
  return 0.0
}
# The gate's setup figure is held by the AHB-Lite inputs into the slave
# (from rst_n and ahb_haddr): the flow holds them longer than
# sign-off does (emu_cluster_flow.sdc), so hold repair strings buffers on
# them at global route (three on rst_n, 135 ps, in run r30). Run r30 read
# -50.7 ps there (r25 -6.7, r26 -12.4); sign-off does not hold these
# inputs the 35 ps longer, and it read setup met at every corner on r29's
# routed cluster. Run r36's first global route read -62.2 ps on rst_n
# into the slave's read-data registers, with the stations' gated branch,
# which holds the budgets' reference register, 12 ps after the ungated one
# on the mean of SS and FF; balanced on the global routes
# (clock_rebalance.tcl), the same paths read -39.9 ps.
set setup_gate_ps  -60.0
set hold_gate_ps   0.0
set gate_setup     [gate_setup_slack]
puts [format "setup at global route, scan hops into the tiles left out: %.1f ps" $gate_setup]
write_guides $reports/band_guides.txt
set off_band       [band_report $reports/band_guides.txt $reports/band.txt ss]
set gate_hold      [expr {min([sta::worst_slack -corner ss -min], [sta::worst_slack -corner ff -min])}]
if {$gate_setup < $setup_gate_ps || $gate_hold < $hold_gate_ps || $off_band} {
  route_master_end
  write_db $cluster_dir/7_1_grt.odb
  # make deletes the stage's target on the error: a copy stays for reading.
  write_db $cluster_dir/7_1_grt_gate.odb
  error "global route is short of the gate ($setup_gate_ps ps setup, $hold_gate_ps ps hold, no bus net off the band): see $reports/grt_timing.txt and $reports/band.txt"
}

# The tiles' true abstract for the rest.
route_master_end

# ==============================================================================
# Antennas
# ==============================================================================
repair_antennas -iterations 5
check_placement -verbose
write_guides $cluster_dir/route.guide
write_db $cluster_dir/7_1_grt.odb

