# ==============================================================================
# flat_timing.tcl : timing across both levels in OpenSTA
# ==============================================================================
# Environment: FLAT_CORNER (SS or FF), FLAT_MODE (func, shift or shift_free),
# FLAT_OUT (report folder), FLAT_TILE_DIR and FLAT_CLUSTER_DIR (final.v and
# final.spef of each level). The cluster's netlist is linked with the tile's
# netlist in all eight positions; each tile instance reads the tile's SPEF
# by read_spef -path. shift_free is the shift mode with scan_en left free,
# so that the gated registers' enables are timed (specification section 13).
# Prints "FLAT <mode> <corner> ..." lines that flat_timing.sh checks.
set corner        $::env(FLAT_CORNER)
set mode          $::env(FLAT_MODE)
set out           $::env(FLAT_OUT)
set tile_dir      $::env(FLAT_TILE_DIR)
set cluster_dir   $::env(FLAT_CLUSTER_DIR)
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

foreach file [list $tile_dir/final.v $tile_dir/final.spef $cluster_dir/final.v $cluster_dir/final.spef] {
  if {![file exists $file]} { error "missing $file" }
}

# ==============================================================================
# Netlists and parasitics
# ==============================================================================
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_verilog $tile_dir/final.v
read_verilog $cluster_dir/final.v
link_design emu_cluster

read_spef $cluster_dir/final.spef
set tiles {}
foreach inst [get_cells -filter "ref_name == emu_tile" *] { lappend tiles [get_full_name $inst] }
if {[llength $tiles] != 8} { error "expected 8 emu_tile instances, found [llength $tiles]" }
# FLAT_SKIP_SPEF names one tile left without parasitics: the bad input.
set skip [expr {[info exists ::env(FLAT_SKIP_SPEF)] ? $::env(FLAT_SKIP_SPEF) : ""}]
foreach tile $tiles {
  if {$tile eq $skip} continue
  read_spef -path $tile $tile_dir/final.spef
}

# ==============================================================================
# Constraints
# ==============================================================================
set ::clock_tree_built 1
switch $mode {
  func       {
    read_sdc constraints/emu_cluster_func.sdc
    # The SDC's false path ends on the tiles' scan_in pins, which are
    # hierarchical here and no endpoint: it is applied through them instead.
    set_false_path -through [get_pins u_tile_*/scan_in[*]]
  }
  shift      { read_sdc constraints/emu_cluster_shift.sdc }
  shift_free {
    read_sdc constraints/emu_cluster_shift.sdc
    unset_case_analysis [get_ports scan_en]
  }
  default    { error "unknown mode $mode" }
}
set_propagated_clock [all_clocks]

# Every net with a wire must be annotated: a missing SPEF is no pass.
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
  # An input port drives its net of the same name.
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports]} { incr unannotated }
}
puts "FLAT $mode $corner unannotated_drivers $unannotated"
set annotation_file [open $out/annotation.txt w]
puts $annotation_file $annotation
close $annotation_file

# ==============================================================================
# Slack
# ==============================================================================
set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
set tns_setup   [sta::total_negative_slack -max]
set tns_hold    [sta::total_negative_slack -min]
puts [format "FLAT %s %s setup_wns_ps %.1f" $mode $corner $worst_setup]
puts [format "FLAT %s %s setup_tns_ps %.1f" $mode $corner $tns_setup]
puts [format "FLAT %s %s hold_wns_ps %.1f" $mode $corner $worst_hold]
puts [format "FLAT %s %s hold_tns_ps %.1f" $mode $corner $tns_hold]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.rpt

# Endpoints by owner: inside a tile, or the column and channels.
proc owner {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_tile_\d)/} $name -> tile]} { return $tile }
  return column
}
set summary [open $out/summary.txt w]
foreach {delay label} {max setup min hold} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 1e9 -sort_by_slack] {
    set key "[owner [get_property $path startpoint]] -> [owner [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
  }
  puts $summary "worst $label slack by level crossing ($mode, $corner)"
  foreach key [lsort [dict keys $worst]] {
    puts $summary [format "  %-24s %8.1f ps" $key [dict get $worst $key]]
    puts [format "FLAT %s %s %s_crossing {%s} %.1f" $mode $corner $label $key [dict get $worst $key]]
  }
}
close $summary

# ==============================================================================
# Tile 3 and the column (DR-8)
# ==============================================================================
# Tile 3 is the far tile of the north row: its buses run the whole row.
set tile3 [open $out/tile3_column.rpt w]
foreach {delay label} {max setup min hold} {
  foreach {from to} {tile column column tile} {
    # The tile's boundary pins, by direction.
    set direction [expr {$from eq "tile" ? "output" : "input"}]
    set boundary [get_pins -filter "direction == $direction" u_tile_3/*]
    set paths [find_timing_paths -path_delay $delay -through $boundary \
        -group_path_count 5000 -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]
    set kept 0
    foreach path $paths {
      set start [owner [get_property $path startpoint]]
      set end   [owner [get_property $path endpoint]]
      if {$from eq "tile" && !($start eq "u_tile_3" && $end eq "column")} continue
      if {$from eq "column" && !($start eq "column" && $end eq "u_tile_3")} continue
      if {$kept == 0} { puts $tile3 "$label, $from to $to ($mode, $corner)" }
      if {$kept < 20} {
        puts $tile3 [format "  %8.1f  %-50s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
      if {$kept == 0} {
        puts [format "FLAT %s %s tile3_%s_%s_to_%s %.1f" $mode $corner $label $from $to [get_property $path slack]]
      }
      incr kept
    }
    if {$kept == 0} { puts "FLAT $mode $corner tile3_${label}_${from}_to_${to} none" }
    puts $tile3 "  ($kept paths)"
  }
}
close $tile3

# ==============================================================================
# Tile buses
# ==============================================================================
# Worst slack through each tile's pins of each bus, for the bus plan.
source scripts/bus_plan/buses.tcl
set bus_report [open $out/bus_slack.txt w]
puts $bus_report "worst slack through each tile's bus pins in ps ($mode, $corner)"
puts $bus_report [format "%-9s %-14s %5s %10s %10s" tile bus pins setup_ps hold_ps]
foreach tile [lsort -dictionary $tiles] {
  foreach {bus ports width} $bus_groups {
    set pins {}
    foreach port $ports { lappend pins {*}[get_pins -quiet $tile/$port] }
    if {[llength $pins] != $width} { error "$tile has [llength $pins] pins of bus $bus, expected $width" }
    set worst {}
    foreach {delay label} {max setup min hold} {
      set slack ""
      foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 \
                        -endpoint_path_count 1 -slack_max 1e9] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} { set slack $value }
      }
      if {$slack eq ""} {
        dict set worst $label none
        puts "FLAT $mode $corner bus_${label}_${tile}_$bus none"
      } else {
        dict set worst $label [format %.1f $slack]
        puts [format "FLAT %s %s bus_%s_%s_%s %.1f" $mode $corner $label $tile $bus $slack]
      }
    }
    puts $bus_report [format "%-9s %-14s %5d %10s %10s" $tile $bus $width [dict get $worst setup] [dict get $worst hold]]
  }
}
close $bus_report
# ==============================================================================
# Cross-level port-register skew
# ==============================================================================
source scripts/timing/flat_port_skew.tcl
puts "FLAT $mode $corner done"
