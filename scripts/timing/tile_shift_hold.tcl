# ==============================================================================
# tile_shift_hold.tcl : shift-mode hold of the routed tile at FF (DR-10)
# ==============================================================================
# Environment: HOLD_DIR (folder with final.v and final.spef), HOLD_OUT
# (report folder), HOLD_EXTRA_SDC (optional SDC read last: the bad input).
# The tile's final netlist and extracted parasitics, the FF libraries and the
# shift-mode SDC, as routed and without an ECO. Prints "HOLD ..." lines that
# tile_shift_hold.sh checks.
set dir           $::env(HOLD_DIR)
set out           $::env(HOLD_OUT)
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
foreach file [list $dir/final.v $dir/final.spef] {
  if {![file exists $file]} { error "missing $file" }
}

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_verilog $dir/final.v
link_design emu_tile
read_spef $dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/emu_tile_shift.sdc
if {[info exists ::env(HOLD_EXTRA_SDC)] && $::env(HOLD_EXTRA_SDC) ne ""} { read_sdc $::env(HOLD_EXTRA_SDC) }
set_propagated_clock [all_clocks]

# Every driver with a load must be annotated: a missing SPEF is no pass.
# Drivers of nets with no load (unused memory outputs, a leaf buffer left
# without sinks) have no wire and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_all]} {
  error "unparsed parasitic annotation report:\n$annotation"
}
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "unannotated driver $name not found" }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  set ports [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $loads] + [llength $ports]} { incr unannotated }
}
puts "HOLD unannotated_drivers $unannotated"
puts [format "HOLD hold_wns_ps %.1f" [sta::worst_slack -min]]
puts [format "HOLD hold_tns_ps %.1f" [sta::total_negative_slack -min]]
set violators 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr violators
}
puts "HOLD violators $violators"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap} -digits 1 \
    > $out/shift_hold_ff.rpt
puts "HOLD done"
