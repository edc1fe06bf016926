# ==============================================================================
# cluster_detail_route.tcl : cluster detailed route
# ==============================================================================
# Reads the global route, whose guides the database keeps.
set cluster_dir    [expr {[info exists ::env(CLUSTER_DIR)] ? $::env(CLUSTER_DIR) : "build/emu_cluster"}]
set reports        $cluster_dir/reports
file mkdir $reports
read_db $cluster_dir/7_1_grt.odb
if {![grt::have_routes]} {
  error "7_1_grt.odb holds no global route"
}

# ==============================================================================
# Detailed route
# ==============================================================================
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -output_drc $reports/route_drc.rpt -output_maze $cluster_dir/maze.log \
    -droute_end_iter 64 -drc_report_iter_step 4 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

write_db $cluster_dir/7_route.odb
