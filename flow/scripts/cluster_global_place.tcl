# ==============================================================================
# cluster_global_place.tcl : cluster ties, checks and global placement
# ==============================================================================
source flow/scripts/flow_checks.tcl
read_db build/emu_cluster/4_scan.odb
source flow/scripts/libraries.tcl
read_liberty build/emu_tile/emu_tile_SS.lib
read_constraints constraints/port_drive.sdc constraints/emu_cluster_flow.sdc constraints/cluster_flow_scan_enable.sdc
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ==============================================================================
# Checks
# ==============================================================================
check_constraints
check_supplies
check_macros {R0 MX}

# ==============================================================================
# Ties
# ==============================================================================
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# ==============================================================================
# Column fence
# ==============================================================================
# The column's logic is held in the west 40 um beside its ports. Left free,
# the placer spread it along the channels toward the tiles, which stretched
# every net from the AHB-Lite port and scan_en over the whole cluster. The
# lockup latches of hops 0 to 3 stay free, so that each sits between the two
# tiles whose chains it joins. Hop 4 drives scan_out: in the column, its
# latch takes the long wire from the row's last tile on its input, which has
# a whole cycle, and not on its output, which has half of one (run r10).
set block          [ord::get_db_block]
set column_width   40.0
set column         [odb::dbRegion_create $block column]
odb::dbBox_create $column 0 0 [ord::microns_to_dbu $column_width] [[$block getDieArea] yMax]
set column_group   [odb::dbGroup_create $column column]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
  if {[string match g_chain* [$inst getName]] && ![string match {g_chain*g_hop??4??*} [$inst getName]]} continue
  $column_group addInst $inst
}

# ==============================================================================
# Global placement
# ==============================================================================
# The timing-driven pass's buffers are not kept (-keep_resize_below_overflow
# 0): they join no fence and landed across the channels, so that the far
# tiles' nets ran back and forth (run r09). Repair comes after the fence.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.6 -pad_left 1 -pad_right 1

# The fence has set the column's global placement. Legalisation, repair and
# the clock tree then work without it, since the legaliser cannot place the
# port buffers and repeaters that join no group inside a region.
odb::dbGroup_destroy [$block findGroup column]
odb::dbRegion_destroy [$block findRegion column]

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db build/emu_cluster/5_1_global_place.odb
