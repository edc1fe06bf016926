# ==============================================================================
# cluster_cts.tcl : cluster clock trunk, column tree and timing repair
# ==============================================================================
source flow/scripts/flow_checks.tcl
source flow/scripts/bus_repeaters.tcl
set cluster_dir    [expr {[info exists ::env(CLUSTER_DIR)] ? $::env(CLUSTER_DIR) : "build/emu_cluster"}]
set sdc_files      {constraints/port_drive.sdc constraints/emu_cluster_flow.sdc constraints/cluster_flow_scan_enable.sdc}
set reports        $cluster_dir/reports
file mkdir $reports
read_db $cluster_dir/5_place.odb
set block [ord::get_db_block]

# ==============================================================================
# Corners
# ==============================================================================
# Slow for setup, fast for hold, each with the tile's view of that corner.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*]
    }
  }
  read_liberty -corner $corner $::env(TILE_LIB_$tag)
  # The early view, for hold (tile_min_views.tcl), where one is given.
  if {[info exists ::env(TILE_MIN_LIB_$tag)] && $::env(TILE_MIN_LIB_$tag) ne ""} {
    read_liberty -corner $corner -min $::env(TILE_MIN_LIB_$tag)
  }
}
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
read_constraints {*}$sdc_files
# The clock's inner nets (the trunk and the branch trees above their leaves)
# route on M5 to M7. Left on M2 to M7, the router put the trunk low and the
# tiles' clk pins arrived 230 ps later at global route than the tree had
# planned, against column registers that moved little (run r10).
set_routing_layers -signal M2-M7 -clock M5-M7

# The trunk runs east on M6 (11.9 ohm/um) with M5 and M7 between, not at
# the platform's 51 ohm/um estimate.
set_wire_rc -clock -layer M6

# ==============================================================================
# Tile insertion delay
# ==============================================================================
# A routed tile's view counts its arcs from the clk pin, its tree included,
# and gives the tree's early and late latency as clock-tree-path arcs. The
# midpoint lies within about 10 ps of the port registers' mean. The early
# views are written with an ideal clock: their arcs hold no tree, and their
# early clock-tree path is zero.
proc view_insertion_ps {file} {
  set stream [open $file]
  set text   [read $stream]
  close $stream
  set start [string first {pin("clk")} $text]
  set pattern {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  regexp -start $start [format $pattern min_clock_tree_path] $text -> early
  regexp -start $start [format $pattern max_clock_tree_path] $text -> late
  if {$early == 0.0} { return 0.0 }
  return [expr {($early + $late) / 2.0}]
}

# The routed tile's port registers' mean latency (tile_min_views.tcl),
# where it is given, stands in for the midpoint: 332.3 ps against 337.9 ps
# at SS, 220.5 against 220.8 ps at FF (run r33's tile).
proc port_mean_ps {file} {
  set stream [open $file]
  set text   [read $stream]
  close $stream
  if {![regexp -line {^port_register_mean_ps\s+([-0-9.]+)$} $text -> mean]} { error "no port_register_mean_ps in $file" }
  return $mean
}
set insertion_ps {}
foreach {corner tag} {ss SS ff FF} {
  if {[info exists ::env(TILE_PORTS_$tag)] && $::env(TILE_PORTS_$tag) ne ""} {
    dict set insertion_ps $corner [port_mean_ps $::env(TILE_PORTS_$tag)]
  } else {
    dict set insertion_ps $corner [view_insertion_ps $::env(TILE_LIB_$tag)]
  }
}
puts "tile insertion: $insertion_ps ps"

# ==============================================================================
# Sinks
# ==============================================================================
# The tiles' clk pins, the column's registers and the clock gates are taken
# off the port net. A third of the registers, the stations and controls of
# each tile, stand in the channel at that tile's port field: each such site
# gets a branch of its own, tapped from the trunk beside it.
set clock_net      [$block findNet clk]
set tile_pins      {}
set sinks          {}
set gates          {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    lappend tile_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend sinks $iterm
  }
}
foreach iterm [concat $tile_pins $sinks $gates] { $iterm disconnect }

proc place_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Sinks by site: "column", or the x of the nearest tile column
proc site_groups {iterms column_x column_limit} {
  set groups {}
  foreach iterm $iterms {
    set x [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 0]]
    set site column
    if {$x >= $column_limit} {
      set site [lindex $column_x 0]
      foreach cx $column_x { if {abs($cx - $x) < abs($site - $x)} { set site $cx } }
    }
    dict lappend groups $site $iterm
  }
  return $groups
}

proc centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [ord::dbu_to_microns [expr {$sx / $n}]] [ord::dbu_to_microns [expr {$sy / $n}]]]
}

proc inst_names {iterms} { lmap iterm $iterms { [$iterm getInst] getName } }

# ==============================================================================
# Trunk
# ==============================================================================
# One buffer at the port, then a chain east along the middle channel to the
# middle of the tile rows, where a symmetric tree splits to the four tile
# columns. Each column's buffer sits between its north and south clk pins,
# so all eight pins are reached through the same stages and about the same
# wire.
set pin_columns {}
foreach iterm $tile_pins {
  set box [$iterm getBBox]
  set x [expr {round([ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]])}]
  dict lappend pin_columns $x $iterm
}
set column_x       [lsort -integer [dict keys $pin_columns]]
if {[llength $column_x] != 4} { error "expected four tile columns, found $column_x" }

# Registers west of the first tile column, channel 0's lockup latches among
# them, belong to the column's tree. As a site of their own the two hop-0
# latches, 127 um apart, got a two-sink tree that arrived 116 ps after the
# port registers' mean at SS in sign-off (run r18).
set column_limit   [tcl::mathfunc::min {*}[lmap iterm $tile_pins { ord::dbu_to_microns [[[$iterm getInst] getBBox] xMin] }]]

set die            [$block getDieArea]
set row_edges      {}
foreach iterm $tile_pins {
  set box [[$iterm getInst] getBBox]
  lappend row_edges [expr {[$box yMin] > [$die yMax] / 2 ? [$box yMin] : [$box yMax]}]
}
set channel_y      [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$row_edges] + [tcl::mathfunc::max {*}$row_edges]) / 2}]]
set root_x         4.0
set trunk_cell     BUFx12f_ASAP7_75t_L
set leaf_cell      BUFx16f_ASAP7_75t_L
set west_x         [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set east_x         [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]
set middle_x       [expr {($west_x + $east_x) / 2.0}]

set root_net [place_buffer clk_trunk_root $trunk_cell $root_x $channel_y $clock_net]
set net $root_net
foreach step {1 2} {
  set x [expr {$root_x + $step * ($middle_x - $root_x) / 3.0}]
  set net [place_buffer clk_trunk_$step $trunk_cell $x $channel_y $net]
}
set middle_net [place_buffer clk_trunk_middle $trunk_cell $middle_x $channel_y $net]

set leaf_nets {}
foreach {side side_x pair} [list west $west_x [lrange $column_x 0 1] east $east_x [lrange $column_x 2 3]] {
  set net [place_buffer clk_trunk_${side}_span $trunk_cell [expr {($middle_x + $side_x) / 2.0}] $channel_y $middle_net]
  set net [place_buffer clk_trunk_$side $trunk_cell $side_x $channel_y $net]
  foreach x $pair {
    set leaf [place_buffer clk_trunk_tiles_$x $leaf_cell $x $channel_y $net]
    foreach iterm [dict get $pin_columns $x] { $iterm connect $leaf }
    dict set leaf_nets $x $leaf
  }
}

# ==============================================================================
# Branches
# ==============================================================================
# Each branch is a head pin and the groups of registers behind it; the
# balance below brings its latest group to the target.
set branches       {}
set tree_nets      {}
# The column's own registers and gates hang on the first tile column's
# leaf, 30 um from them, so that they share the whole trunk with the tiles'
# clk pins and only the tiles' insertion is matched by delay buffers. Fed
# from the root (run r35), they matched the trunk too, with 25 BUFx2 where
# the tiles have six BUFx12f on long wires: balanced on the mean of SS and
# FF at the tree, the column then stood 42 ps late at SS and 40 ps early
# at FF, since a chain of small buffers speeds up more at FF.
set column_net     [dict get $leaf_nets [lindex $column_x 0]]
dict for {site iterms} [site_groups $sinks $column_x $column_limit] {
  set input [expr {$site eq "column" ? $column_net : [dict get $leaf_nets $site]}]
  set net   [place_buffer clk_site_$site $trunk_cell {*}[centroid $iterms] $input]
  foreach iterm $iterms { $iterm connect $net }
  lappend tree_nets [$net getName]
  dict set branches clk_site_$site/A [list [inst_names $iterms]]
}

# A gate clocks sites across the die. Its gated clock runs east along the
# channel, 2 um south of the trunk, with a repeater every half tile pitch
# and a site root at each tile column that has registers. The gate itself
# is balanced to its latest site, and the nearer sites get their own delay.
set gate_index 0
foreach gate $gates {
  set gate_inst  [$gate getInst]
  set gated_net  [[$gate_inst findITerm GCLK] getNet]
  set gated      [lmap iterm [$gated_net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  foreach iterm $gated { $iterm disconnect }
  $gate connect $column_net

  set groups     [site_groups $gated $column_x $column_limit]
  # The gate stands beside its column site's root, or at the channel's
  # west end. Where placement left it (run r35: the stations' gate 120 um
  # north of its root), its ICGx2 drove that wire in 137 ps at SS and the
  # gated registers came 56 ps after the ungated ones once routed, where
  # the tree had balanced them; hold then missed by 21.9 ps at FF.
  if {[dict exists $groups column]} {
    lassign [centroid [dict get $groups column]] gate_x gate_y
  } else {
    lassign [list $column_limit [expr {$channel_y - 2.0}]] gate_x gate_y
  }
  $gate_inst setLocation [ord::microns_to_dbu [expr {$gate_x - 3.0}]] [ord::microns_to_dbu $gate_y]
  $gate_inst setPlacementStatus PLACED
  puts [format "clock gate %s placed at (%.1f, %.1f)" [$gate_inst getName] [expr {$gate_x - 3.0}] $gate_y]
  set east_site  0
  foreach site [dict keys $groups] {
    if {$site ne "column"} { set east_site [expr {max($east_site, $site)}] }
  }
  set chain_nets {}
  set net $gated_net
  set last_x $column_limit
  foreach x $column_x {
    if {$x > $east_site} break
    set half [expr {($last_x + $x) / 2.0}]
    set net [place_buffer clk_gated_${gate_index}_[expr {round($half)}] $trunk_cell $half [expr {$channel_y - 2.0}] $net]
    set net [place_buffer clk_gated_${gate_index}_$x $trunk_cell $x [expr {$channel_y - 2.0}] $net]
    dict set chain_nets $x $net
    set last_x $x
  }
  set site_branches {}
  set gate_groups   {}
  dict for {site iterms} $groups {
    set name  clk_gated_${gate_index}_site_$site
    set input [expr {$site eq "column" ? $gated_net : [dict get $chain_nets $site]}]
    set net   [place_buffer $name $trunk_cell {*}[centroid $iterms] $input]
    foreach iterm $iterms { $iterm connect $net }
    lappend tree_nets [$net getName]
    lappend gate_groups [inst_names $iterms]
    dict set site_branches $name/A [list [inst_names $iterms]]
  }
  dict set branches [$gate_inst getName]/CLK $gate_groups
  set branches [dict merge $branches $site_branches]
  incr gate_index
}
detailed_placement

# ==============================================================================
# Branch trees
# ==============================================================================
# With two corners loaded the tree builder finds no layout for its dummy
# loads (CTS-0118), so it balances without them. Its clock-net repair would
# buffer the trunk's spans again, so it is left out.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -sink_clustering_enable -dont_use_dummy_load
detailed_placement

# The tree builder's sink clusters can span 150 um: the hop-4 lockup latch
# of chain 7 stood 112 um from its leaf buffer, whose other sinks lay 150 um
# away, and read 103 ps of clock slew at SS at the tree (94 ps at TT in
# sign-off, run r29, against 60). A sink farther than 40 um from its leaf
# moves to the nearest leaf of the same tree, if that one is at most half
# as far: the same number of stages, with a short wire.
proc leaf_distance {leaf iterm} {
  set a  [$leaf getBBox]
  set b  [[$iterm getInst] getBBox]
  set lx [expr {([$a xMin] + [$a xMax]) / 2}]
  set ly [expr {([$a yMin] + [$a yMax]) / 2}]
  set sx [expr {([$b xMin] + [$b xMax]) / 2}]
  set sy [expr {([$b yMin] + [$b yMax]) / 2}]
  return [ord::dbu_to_microns [expr {abs($lx - $sx) + abs($ly - $sy)}]]
}
set leaves_of {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} { dict lappend leaves_of $tree $inst }
}
set moved 0
dict for {tree leaves} $leaves_of {
  foreach leaf $leaves {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set here [leaf_distance $leaf $iterm]
      if {$here <= 40.0} continue
      set best $leaf
      set best_distance $here
      foreach other $leaves {
        set d [leaf_distance $other $iterm]
        if {$d < $best_distance} { set best $other; set best_distance $d }
      }
      if {$best ne $leaf && $best_distance <= $here / 2.0} {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        puts [format "clock sink %s: %s (%.1f um) -> %s (%.1f um)" $name [$leaf getName] $here [$best getName] $best_distance]
        incr moved
      }
    }
  }
}
puts "clock sinks moved to a nearer leaf: $moved"

# ==============================================================================
# Balance
# ==============================================================================
# The column's registers are balanced to the tiles' port registers: the
# mean clk pin arrival plus the view's insertion. Each branch gets delay
# buffers at its head, a few at a time by the last measured step, until its
# latest group's mean at SS is within half a buffer of the target.
set ::clock_tree_built 1
read_constraints {*}$sdc_files
set_propagated_clock [all_clocks]

proc tile_pin_arrival {tile_pins corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach iterm $tile_pins {
    set pin [get_pins [$iterm getName]]
    lappend times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

proc branch_arrival {groups corner} {
  estimate_parasitics -placement
  set latency {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set latency [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners $corner]
  }
  set means {}
  foreach names $groups {
    set times [lmap name $names { expr {[dict exists $latency $name] ? [dict get $latency $name] : [continue]} }]
    if {![llength $times]} { error "no clocked register among [llength $names] branch sinks" }
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
  }
  return [tcl::mathfunc::max {*}$means]
}

set delay_cell     BUFx2_ASAP7_75t_L
set max_delays     80
estimate_parasitics -placement
set target_ps      [expr {[tile_pin_arrival $tile_pins ss] + [dict get $insertion_ps ss]}]
set target_ff_ps   [expr {[tile_pin_arrival $tile_pins ff] + [dict get $insertion_ps ff]}]
puts [format "balance target: %.1f ps at SS, %.1f ps at FF" $target_ps $target_ff_ps]

# A chain of delay buffers is 0.56 times as fast at FF as at SS, the tiles'
# trees (wider buffers on longer wires) 0.65 times: run r35's column,
# balanced at SS alone, came 30 ps late at SS and 46 ps early at FF at the
# tree. Each branch is balanced on the mean of its errors at SS and FF, so
# that the two lie either side of the tiles' port registers.
proc balance_error {groups target_ss target_ff} {
  return [expr {([branch_arrival $groups ss] - $target_ss + [branch_arrival $groups ff] - $target_ff) / 2.0}]
}

# The stations of tiles 0 and 4 stand at those tiles' pins, so their buses
# have almost no wire. Run r13 balanced them 70 ps early for hold; the
# stages now read the tile's early views (tile_min_views.tcl), so hold
# repair sees those paths, and every site is balanced to the same target.

# The column's gated and ungated trees share the delay that matches the
# tiles' insertion, ahead of the clock gate, and differ only by the gate and
# a few buffers. Built apart (run r18: 20 delay buffers ahead of the gate, 26
# ahead of the ungated tree), they parted by tens of ps between SS and FF
# and in the routed views, and the AHB inputs missed hold into the ungated
# registers against a reference pin in the gated tree.
set column_heads   {}
dict for {head groups} $branches {
  if {[[[$block findITerm $head] getNet] getName] eq [$column_net getName]} { lappend column_heads $head }
}
proc column_groups {branches heads} {
  set groups {}
  foreach head $heads { lappend groups {*}[dict get $branches $head] }
  return $groups
}
proc column_arrival {branches heads corner} {
  return [branch_arrival [column_groups $branches $heads] $corner]
}
if {[llength $column_heads]} {
  # The shared delays stand among the heads they drive.
  set head_x 0.0
  set head_y 0.0
  foreach head $column_heads {
    lassign [[[$block findITerm $head] getInst] getLocation] x y
    set head_x [expr {$head_x + [ord::dbu_to_microns $x] / [llength $column_heads]}]
    set head_y [expr {$head_y + [ord::dbu_to_microns $y] / [llength $column_heads]}]
  }
  set root_xy [list $head_x $head_y]
  set error   [balance_error [column_groups $branches $column_heads] $target_ps $target_ff_ps]
  set step    15.0
  set count   0
  set loads   $column_heads
  while {$error < -$step / 2.0} {
    set batch [expr {max(1, int(-$error / $step) - 1)}]
    if {$count + $batch > $max_delays} { error "column trunk: $max_delays delay buffers leave it $error ps early" }
    for {set i 0} {$i < $batch} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $loads] -location $root_xy \
          -buffer_name clk_delay_column_trunk -net_name clk_delay_column_trunk
      set driver [[[$block findITerm [lindex $loads 0]] getNet] getFirstOutput]
      set loads  [list [[$driver getInst] getName]/A]
    }
    set before  $error
    set error   [balance_error [column_groups $branches $column_heads] $target_ps $target_ff_ps]
    set step    [expr {max(($error - $before) / $batch, 1.0)}]
    incr count $batch
  }
  puts [format "column trunk: %d shared delay buffers ahead of %s, latest group %.1f ps at SS, %.1f ps at FF" $count $column_heads \
            [column_arrival $branches $column_heads ss] [column_arrival $branches $column_heads ff]]
}

dict for {head groups} $branches {
  set branch  [regsub {/[^/]+$} $head ""]
  set branch_target $target_ps
  set branch_ff     $target_ff_ps
  set head_xy [lmap v [[$block findInst $branch] getLocation] { ord::dbu_to_microns $v }]
  set name    clk_delay_[regsub -all {\W} $branch _]
  set error   [balance_error $groups $branch_target $branch_ff]
  set step    15.0
  set count   0
  while {$error < -$step / 2.0} {
    set batch [expr {max(1, int(-$error / $step) - 1)}]
    if {$count + $batch > $max_delays} { error "branch $branch: $max_delays delay buffers leave it $error ps early" }
    for {set i 0} {$i < $batch} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $head] -location $head_xy \
          -buffer_name $name -net_name $name
      set head [[[[[$block findITerm $head] getNet] getFirstOutput] getInst] getName]/A
    }
    set before  $error
    set error   [balance_error $groups $branch_target $branch_ff]
    set step    [expr {max(($error - $before) / $batch, 1.0)}]
    incr count $batch
  }
  puts [format "branch %-40s %3d delay buffers, latest group %.1f ps at SS, %.1f ps at FF (error %.1f ps)" $branch $count \
            [branch_arrival $groups ss] [branch_arrival $groups ff] $error]
}

# The lockup latches open on the falling edge, which sign-off's skew check
# takes as their clock arrival. At the column tree's ungated leaves it
# comes about 48 ps after the rising edge at SS, through the branch's
# delay buffers: the hop-0 latches read 792 to 805 ps at SS against the
# port registers' mean of 744, and the flops on the same leaf 747 (run
# r34, limit 50 ps). The latches of the column's tree therefore leave it
# for branches of their own, balanced on the falling edge (below).
proc edge_arrival {pin edge corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] $edge]
  return [expr {[dict get $times clk $corner] * 1e12}]
}
estimate_parasitics -placement
set column_sum {ss 0.0 ff 0.0}
set column_count 0
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  if {[string match *u_lockup_latch* [get_full_name $pin]]} continue
  foreach corner {ss ff} { dict set column_sum $corner [expr {[dict get $column_sum $corner] + [dict get $corners $corner] * 1e12}] }
  incr column_count
}
set column_mean [dict map {corner sum} $column_sum { expr {$sum / $column_count} }]
puts [format "column sinks: %d, mean %.1f ps at SS, %.1f ps at FF" $column_count [dict get $column_mean ss] [dict get $column_mean ff]]
set tree_buffers {}
foreach inst [$block getInsts] {
  if {![string match *_clk_site_column [$inst getName]]} continue
  if {[$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} continue
  lappend tree_buffers $inst
}
# On an earlier tap the latches shared a BUFx8 net with the tap's subtree,
# up to 100 um of wire and eight latches, and read 117.9 ps of clock slew
# at TT in sign-off (run r35, limit 60 ps); a tap is also a fixed step of
# about 40 ps. Each hop's latches now have a branch of their own from the
# column's heads: a root at their centroid, a BUFx2 beside each latch, and
# delay buffers ahead of the root until the latches' mean falling edge
# lies on the column's mean, averaged over SS and FF.
set latch_buffer_cell BUFx2_ASAP7_75t_L
set column_latches {}
set latch_groups   {}
foreach inst [$block getInsts] {
  if {![string match *u_lockup_latch/u_latch [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  set driver [[[$clock getNet] getFirstOutput] getInst]
  if {$driver ni $tree_buffers} continue
  if {![regexp {g_hop\\?\[(\d+)\\?\]} [$inst getName] -> hop]} { error "no hop in [$inst getName]" }
  lappend column_latches $inst
  set latch_xy [lmap v [$inst getLocation] { ord::dbu_to_microns $v }]
  insert_buffer -buffer_cell $latch_buffer_cell -load_pins [get_pins [$clock getName]] -location $latch_xy \
      -buffer_name clk_delay_latch -net_name clk_delay_latch
  set local [[[$clock getNet] getFirstOutput] getInst]
  dict lappend latch_groups $hop [list $inst $local]
}
# The latches' roots hang on the first tile column's leaf, ahead of the
# column's shared delays. Hung on the column's heads' net, whose driver is
# the last shared BUFx2, their wires delayed every column register by
# about 25 ps at SS after the column had been balanced (run r36's tree).
set latch_source_net $column_net
proc latch_error {latches} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set error 0.0
  foreach corner {ss ff} {
    set sum 0.0
    foreach inst $latches { set sum [expr {$sum + [edge_arrival [[$inst findITerm CLK] getName] fall $corner]}] }
    set error [expr {$error + ($sum / [llength $latches] - [dict get $::column_mean $corner]) / 2.0}]
  }
  return $error
}
dict for {hop members} $latch_groups {
  set inputs  [lmap member $members { [lindex $member 1] findITerm A }]
  set latches [lmap member $members { lindex $member 0 }]
  lassign [centroid $inputs] head_x head_y
  foreach input $inputs { $input disconnect }
  set net [place_buffer clk_site_latch_hop$hop $trunk_cell $head_x $head_y $latch_source_net]
  foreach input $inputs { $input connect $net }
  # Named inside the latches' modules, out of reach of the dont_touch below
  foreach member $members { [lindex $member 1] setDoNotTouch 1 }
  set head    clk_site_latch_hop$hop/A
  set name    clk_delay_latch_hop$hop
  set error   [latch_error $latches]
  set step    15.0
  set count   0
  while {$error < -$step / 2.0} {
    set batch [expr {max(1, int(-$error / $step) - 1)}]
    if {$count + $batch > $max_delays} { error "latches of hop $hop: $max_delays delay buffers leave them $error ps early" }
    for {set i 0} {$i < $batch} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $head] -location [list $head_x $head_y] \
          -buffer_name $name -net_name $name
      set head [[[[[$block findITerm $head] getNet] getFirstOutput] getInst] getName]/A
    }
    set before $error
    set error  [latch_error $latches]
    set step   [expr {max(($error - $before) / $batch, 1.0)}]
    incr count $batch
  }
  puts [format "lockup latches of hop %s: %d latches, %d delay buffers, mean falling edge %.1f ps from the column's mean" \
            $hop [llength $latches] $count $error]
}
set latches_moved [llength $column_latches]
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach inst $column_latches {
  set clock [[$inst findITerm CLK] getName]
  puts [format "lockup latch %s: falling edge %.1f ps at SS, %.1f ps at FF (column mean %.1f, %.1f)" [$inst getName] \
            [edge_arrival $clock fall ss] [edge_arrival $clock fall ff] [dict get $column_mean ss] [dict get $column_mean ff]]
}
puts "lockup latches on branches of their own: $latches_moved"

# Each lockup latch (DLLx1) drives its scan hop through a BUFx4 beside it.
# Left to the hop's wire, the latch's output read up to 433 ps of slew at
# SS at the buffer that repair put in the hop (g_chain[0].g_hop[1], run
# r35, limit 320 ps): 5 of sign-off's 15 slew misses.
set hop_buffers 0
foreach inst [$block getInsts] {
  if {![string match *u_lockup_latch/u_latch [$inst getName]]} continue
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads [$iterm getName] }
  }
  if {![llength $loads]} continue
  set latch_xy [lmap v [$inst getLocation] { ord::dbu_to_microns $v }]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $loads] -location $latch_xy \
      -buffer_name scan_hop_driver -net_name scan_hop_driver
  incr hop_buffers
}
puts "scan hop drivers beside the lockup latches: $hop_buffers"
detailed_placement

# Timing repair leaves the trunk, the site roots and the delays alone.
set_dont_touch [get_cells {clk_trunk_* clk_site_* clk_gated_* clk_delay_*}]

# ==============================================================================
# Propagated clock
# ==============================================================================
# The SDC is read again with the tree built, so that the port budgets count
# from the column registers' mean arrival through a reference pin.
read_constraints {*}$sdc_files
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner ss
report_clock_skew -hold  -corner ff
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ==============================================================================
# Timing repair
# ==============================================================================
# The hold margin covers flat timing across the levels, which read hold a
# few ps worse than the tile's view.
mark_bus_repeater_nets 1 crossings
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
mark_bus_repeater_nets 0 crossings
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $cluster_dir/6_cts.odb

# ==============================================================================
# Reports
# ==============================================================================
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set clock_report [open $reports/cts_clock.txt w]
puts $clock_report [format "%-6s %12s %12s %12s %12s %12s %12s" corner tile_pin_ps tile_ins_ps target_ps \
    column_ps column_min column_max]
lassign [::clock_arrival::measure clk] name arrivals means
foreach corner {ss ff} {
  set pin_ps [tile_pin_arrival $tile_pins $corner]
  set offsets {}
  dict for {pin corners} $arrivals { lappend offsets [expr {[dict get $corners $corner] * 1e12}] }
  puts $clock_report [format "%-6s %12.1f %12.1f %12.1f %12.1f %12.1f %12.1f" $corner $pin_ps \
      [dict get $insertion_ps $corner] [expr {$pin_ps + [dict get $insertion_ps $corner]}] \
      [expr {[dict get $means $corner] * 1e12}] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
puts $clock_report ""
foreach iterm $tile_pins {
  set times [::clock_arrival::at_vertex [lindex [[get_pins [$iterm getName]] vertices] 0] rise]
  puts $clock_report [format "%-14s ss %7.1f  ff %7.1f" [$iterm getName] \
      [expr {[dict get $times clk ss] * 1e12}] [expr {[dict get $times clk ff] * 1e12}]]
}
close $clock_report
puts [exec cat $reports/cts_clock.txt]
