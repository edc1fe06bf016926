# ==============================================================================
# tile_detail_route.tcl : tile detailed route
# ==============================================================================
# Reads the global route, whose guides the database keeps.
set tile_dir       [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/emu_tile"}]
set reports        $tile_dir/reports
file mkdir $reports
read_db $tile_dir/7_1_grt.odb
if {![grt::have_routes]} {
  error "7_1_grt.odb holds no global route"
}

# ==============================================================================
# Detailed route
# ==============================================================================
detailed_route -output_drc $reports/route_drc.rpt -output_maze $tile_dir/maze.log \
    -droute_end_iter 64 -drc_report_iter_step 4 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

write_db $tile_dir/7_route.odb
