# ==============================================================================
# cluster_detail_route.tcl : cluster detailed route
# ==============================================================================
# Reads the global route, whose guides the database keeps. ROUTE_FROM names
# another database of the same global route that a DEF round trip gave a
# new tile abstract (cluster_abstract_in.tcl), whose guides are then read
# from the global route's guide file (run r18).
set cluster_dir    [expr {[info exists ::env(CLUSTER_DIR)] ? $::env(CLUSTER_DIR) : "build/emu_cluster"}]
set from           [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "7_1_grt"}]
set reports        $cluster_dir/reports
file mkdir $reports
read_db $cluster_dir/$from.odb
if {$from ne "7_1_grt"} {
  read_guides $cluster_dir/route.guide
}
if {![grt::have_routes]} {
  error "$from.odb holds no global route"
}
if {[info exists ::env(PIN_ACCESS_ONLY)]} {
  pin_access -verbose 1
  exit
}

# ==============================================================================
# Detailed route
# ==============================================================================
# Every third band track closed over tile columns 1 and 2 (band_spacing.tcl)
source flow/scripts/band_spacing.tcl
set band_spacers [band_spacers_create]
band_spacers_check $band_spacers

set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -output_drc $reports/route_drc.rpt -output_maze $cluster_dir/maze.log \
    -droute_end_iter 64 -drc_report_iter_step 4 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# The band's closed tracks (band_spacing.tcl) are no part of the layout.
band_spacers_check $band_spacers 1

write_db $cluster_dir/7_route.odb
