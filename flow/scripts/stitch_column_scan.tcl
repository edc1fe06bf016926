# ==============================================================================
# stitch_column_scan.tcl : the column's scan flops stitched into the chains
# ==============================================================================
# Uses remove_dangling_tie from stitch_scan.tcl.

# The cluster's chain k runs scan_in[k], a segment of the column's flops and
# then the lockup latch g_chain[k].g_hop[0] (with any buffer that placement
# put before it) into the tiles. The column's
# flops are cut into eight horizontal slices: the north four feed chains 0
# to 3 (north row), the south four chains 4 to 7. Each slice runs west to
# east along its lower half and back along its upper half. No segment ends
# a chain, so no chain ends on the reset's first register.
proc stitch_column_segments {} {
  set block [ord::get_db_block]
  set chain_count 8

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  # North first, so slice s feeds chain s.
  set flops [lsort -integer -decreasing -index 2 $flops]
  set total [llength $flops]
  if {$total < $chain_count} { error "column has $total scan flops" }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set slice [lrange $flops $first $last]
    set middle [expr {[llength $slice] / 2}]
    set order [concat \
        [lsort -integer -increasing -index 1 [lrange $slice $middle end]] \
        [lsort -integer -decreasing -index 1 [lrange $slice 0 [expr {$middle - 1}]]]]

    # The port's loads (the hop 0 latch, or the buffer that placement put
    # before it) move to the segment's last stage.
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port_loads [$port_net getITerms]
    if {[llength $port_loads] != 1} {
      error "chain $chain: scan_in\[$chain\] has [llength $port_loads] loads, expected one"
    }
    set port_load [lindex $port_loads 0]
    set load_inst [$port_load getInst]
    set load_name [string map {\\ ""} [$load_inst getName]]
    if {[string first "g_chain\[$chain\].g_hop\[0\].u_lockup_latch/" $load_name] != 0} {
      error "chain $chain: scan_in\[$chain\] drives [$load_inst getName], not the hop 0 latch"
    }
    $port_load disconnect

    set previous $port_net
    set index 0
    foreach entry $order {
      set flop [lindex $entry 0]
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "column_scan_${chain}_$index"]
        $output connect $previous
      }
      incr index
    }
    $port_load connect $previous
    puts "column scan segment $chain: [llength $order] flops"
  }

  remove_dangling_tie [$block findNet scan_tie_low]
}
