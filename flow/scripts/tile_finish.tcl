# ==============================================================================
# tile_finish.tcl : tile fill, final database, DEF and reports
# ==============================================================================
set tile_dir       [expr {[info exists ::env(TILE_DIR)] ? $::env(TILE_DIR) : "build/emu_tile"}]
set reports        $tile_dir/reports
file mkdir $reports
source flow/scripts/dangling_ties.tcl
# From the slew ECO (tile_eco_buffers.tcl), which starts from the threshold
# swaps of tile_eco.tcl.
read_db $tile_dir/7_3_eco.odb
set block [ord::get_db_block]

# The scan inputs' tie cells, left driving nothing by the chain stitch.
remove_dangling_ties

# ==============================================================================
# Fill
# ==============================================================================
# Fillers only, in both flavours (a gap beside an SLVT cell takes an SLVT
# filler): decap cells added after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ==============================================================================
# Final database
# ==============================================================================
write_db $tile_dir/final.odb
write_def $tile_dir/final.def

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

# Fillers and taps have no Liberty: they are named by their layouts.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $tile_dir/final.v

# ==============================================================================
# Extraction
# ==============================================================================
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $tile_dir/final.spef
read_spef -corner ss $tile_dir/final.spef
read_spef -corner ff $tile_dir/final.spef

# ==============================================================================
# Reports
# ==============================================================================
set timing $reports/final_timing.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $timing
report_checks -corner ff -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $timing
report_checks -corner ff -path_delay max -group_path_count 1 -digits 1 >> $timing
report_checks -corner ss -path_delay min -group_path_count 1 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing


# Router markers, as detailed_route left them
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set stream [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $stream]]
  close $stream
}

# Signal wiring on M6 inside the reserved band, from the DEF's NETS section
source flow/scripts/tile_geometry.tcl
set stream [open $tile_dir/final.def]
set def [read $stream]
close $stream
set nets [string range $def [string first "\nNETS " $def] end]
set band_wires 0
foreach {match y} [regexp -all -inline {(?:ROUTED|NEW) M6 \( -?\d+ (-?\d+) } $nets] {
  set y [ord::dbu_to_microns $y]
  if {$y > $band_bottom && $y < $band_top} { incr band_wires }
}

set summary [open $reports/final_summary.txt w]
puts $summary "level                emu_tile"
puts $summary "parasitics           OpenRCX, rcx_patterns.rules"
foreach corner {ss ff} {
  puts $summary [format "%s_setup_wns_ps       %.1f" $corner [sta::worst_slack -corner $corner -max]]
  puts $summary [format "%s_setup_tns_ps       %.1f" $corner [sta::total_negative_slack -corner $corner -max]]
  puts $summary [format "%s_hold_wns_ps        %.1f" $corner [sta::worst_slack -corner $corner -min]]
  puts $summary [format "%s_hold_tns_ps        %.1f" $corner [sta::total_negative_slack -corner $corner -min]]
}
puts $summary "router_markers       $markers"
puts $summary "band_m6_signal_wires $band_wires"
puts $summary ""
foreach {corner delay label} {ss max setup ff min hold} {
  puts $summary "worst $label endpoints at $corner"
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts $summary [format "  %8.1f  %-56s <- %s" [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}
close $summary
puts [exec cat $reports/final_summary.txt]
