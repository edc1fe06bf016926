# ==============================================================================
# tile_eco_extract.tcl : parasitics of the routed tile for the ECO
# ==============================================================================
set tile_dir       [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/emu_tile"}]
read_db $tile_dir/7_route.odb

set platform_dir $::env(FLOW_HOME)/platforms/asap7
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $tile_dir/7_route.spef
