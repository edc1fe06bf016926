# ==============================================================================
# cluster_abstract_out.tcl : clock-tree database out to DEF
# ==============================================================================
# The cluster is placed and its tree built on the tile's earlier abstracts,
# whose obstructions stop 0.3 um inside the outline. The routed tile has
# metal up to its edge, so routing must see the routed tile's abstract. An
# odb master cannot be replaced, so the database goes out to DEF and is read
# back with the new LEF (cluster_abstract_in.tcl).
set cluster_dir    [expr {[info exists ::env(CLUSTER_DIR)] ? $::env(CLUSTER_DIR) : "build/emu_cluster"}]
read_db $cluster_dir/6_cts.odb

# DEF keeps no do-not-touch mark
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} { lappend names [$inst getName] }
}
set stream [open $cluster_dir/6_cts_dont_touch.txt w]
puts $stream $names
close $stream
write_def $cluster_dir/6_cts.def
