# ==============================================================================
# band_straighten_test.tcl : band_straighten.tcl on drawn sawtooth wires
# ==============================================================================
# Builds a block in memory with the kit's technology and an M6 track grid
# of the cluster's pitch (0.128 um), draws sawtooth crossings as the
# detailed router leaves them (M6 pieces alternating between two adjacent
# tracks, M7 jumpers of one track with V6 vias at both ends, an M5 stub and
# a V5 via at each end), and checks that:
#   1. a crossing that leaves on its first track becomes one M6 wire with
#      no V6 via, in one piece;
#   2. a crossing that leaves on the other track keeps its last jumper;
#   3. a crossing with another net's M6 wire on the track it would take is
#      left as it was (the bad input: straightening it would short);
#   4. a crossing with a via of its own between the jumpers is left as it was;
#   5. a wire written with a junction decodes to its shapes.
# Prints PASS or FAIL for each and exits non-zero on any FAIL.
source flow/scripts/band_straighten.tcl

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
set db    [ord::get_db]
set tech  [$db getTech]
set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip straighten_test]
$block setDieArea [odb::new_Rect 0 0 200000 20000]
set m6 [$tech findLayer M6]
set grid [odb::dbTrackGrid_create $block $m6]
$grid addGridPatternY 0 150 128
set grid7 [odb::dbTrackGrid_create $block [$tech findLayer M7]]
$grid7 addGridPatternX 0 3000 64
set v67 [lindex [straighten_via_names M6 M7] 0]
set v56 [lindex [straighten_via_names M5 M6] 0]

# A sawtooth from x0 to x1 on tracks ya (first) and yb, pieces of 4 um
proc draw_sawtooth {name y_first y_other x_start x_end pieces extra} {
  global v67 v56
  set shapes {}
  lappend shapes [list seg M5 $x_start [expr {$y_first - 2000}] "" $x_start $y_first ""]
  lappend shapes [list via $v56 $x_start $y_first]
  set x $x_start
  set y $y_first
  set step 4000
  # a piece on the first track, then jumpers
  for {set i 0} {$i < $pieces} {incr i} {
    set next [expr {$x + $step}]
    lappend shapes [list seg M6 $x $y "" $next $y ""]
    set x $next
    set other [expr {$y == $y_first ? $y_other : $y_first}]
    lappend shapes [list via $v67 $x $y] [list seg M7 $x $y "" $x $other ""] [list via $v67 $x $other]
    set y $other
  }
  lappend shapes [list seg M6 $x $y "" $x_end $y ""]
  lappend shapes [list via $v56 $x_end $y]
  lappend shapes [list seg M5 $x_end $y "" $x_end [expr {$y - 2000}] ""]
  lappend shapes {*}$extra
  set net [odb::dbNet_create [ord::get_db_block] $name]
  straighten_encode $net $shapes
  return $net
}

set ya [expr {150 + 128 * 40}]
set yb [expr {$ya + 128}]
# 1: 6 jumpers, leaves on its first track
draw_sawtooth bus_rep_even $ya $yb 10000 40000 6 {}
# 2: 5 jumpers, leaves on the other track
draw_sawtooth bus_rep_odd [expr {$ya + 128 * 10}] [expr {$yb + 128 * 10}] 10000 40000 5 {}
# 3: 6 jumpers, another net on the first track between the pieces
set y3 [expr {$ya + 128 * 20}]
draw_sawtooth bus_rep_blocked $y3 [expr {$y3 + 128}] 10000 40000 6 {}
set blocker [odb::dbNet_create $block blocker]
straighten_encode $blocker [list [list seg M6 15000 $y3 "" 17000 $y3 ""]]
# 4: a V5 via of its own between the jumpers
set y4 [expr {$ya + 128 * 30}]
draw_sawtooth bus_rep_via $y4 [expr {$y4 + 128}] 10000 40000 6 [list [list via $v56 19000 $y4]]

set expected {
  bus_rep_even    straightened 12 0
  bus_rep_odd     straightened 10 2
  bus_rep_blocked kept         12 12
  bus_rep_via     kept         12 12
}
set candidates [straighten_candidates 8]
set failures 0
if {[lsort $candidates] ne [lsort {bus_rep_even bus_rep_odd bus_rep_blocked bus_rep_via}]} {
  puts "FAIL candidates: $candidates"
  incr failures
}
set rows [straighten_nets $candidates]
foreach row $rows {
  lassign $row name status note before after
  set want [lrange $expected [expr {[lsearch -exact $expected $name] + 1}] [expr {[lsearch -exact $expected $name] + 3}]]
  set got [list $status $before $after]
  set pieces [straighten_pieces [straighten_decode [[$block findNet $name] getWire]]]
  if {$got eq $want && $pieces == 1} {
    puts "PASS $name: $status ($note), V6 vias $before -> $after, 1 piece"
  } else {
    puts "FAIL $name: $status ($note), V6 vias $before -> $after, $pieces pieces; expected $want"
    incr failures
  }
}
# 5. A wire written with a junction decodes to its three shapes
set jnet [odb::dbNet_create $block junction]
set jwire [odb::dbWire_create $jnet]
set encoder [odb::dbWireEncoder]
$encoder begin $jwire
$encoder newPath $m6 ROUTED
$encoder addPoint 1000 $ya
set junction [$encoder addPoint 3000 $ya]
$encoder addPoint 5000 $ya
$encoder newPath $junction ROUTED
$encoder addTechVia [$tech findVia $v67]
$encoder end
set decoded [straighten_decode $jwire]
set want [list [list seg M6 1000 $ya "" 3000 $ya ""] [list seg M6 3000 $ya "" 5000 $ya ""] [list via $v67 3000 $ya]]
if {$decoded eq $want && [straighten_pieces $decoded] == 1} {
  puts "PASS junction: $decoded"
} else {
  puts "FAIL junction: $decoded, expected $want"
  incr failures
}

# The straight wire of case 1 runs on its first track from the first jumper
# to the last
set m6_wires [lmap s [straighten_decode [[$block findNet bus_rep_even] getWire]] {
  if {[lindex $s 0] eq "seg" && [lindex $s 1] eq "M6"} { set s } else continue }]
if {[lsearch -exact $m6_wires [list seg M6 14000 $ya "" 34000 $ya ""]] < 0} {
  puts "FAIL bus_rep_even: no straight M6 wire from 14000 to 34000 at y $ya: $m6_wires"
  incr failures
}
if {$failures} {
  puts "band straighten test: $failures failures"
  exit 1
}
puts "band straighten test: all cases pass"
