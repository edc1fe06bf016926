# ==============================================================================
# cluster_pdn.tcl : cluster rails, straps, M7 to M9 mesh and tile joins
# ==============================================================================
read_db build/emu_cluster/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Cluster grid
# ==============================================================================
# M1 to M6 serve the column and the channels only; the tiles' own grids hold
# those layers. M7 crosses the tiles and picks up their M6 straps. M8 and M9
# carry power only, with the supply pins on M9.
#
# Sign-off's ir check feeds each tile's current into the middle of every M6
# supply strap of the tile, so the drop there follows the distance to the
# nearest M7 strap and the joins above it. At 10.8 um M7 and 25 um M8,
# run r18 read 2.67% against 2.0%; with M7 at 5.4 um on r18's layout, 1.99%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 25.0 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# Tile joins
# ==============================================================================
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells emu_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db build/emu_cluster/3_pdn.odb
