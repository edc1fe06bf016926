# ==============================================================================
# dangling_ties.tcl : tie cells whose output drives nothing
# ==============================================================================
# repair_tie_fanout gives each scan input its own tie cell before the chains
# are stitched; stitching then takes the scan inputs and leaves the ties
# driving nothing. They and their one-pin nets go. Run before fill, so that
# fill covers their sites.
proc remove_dangling_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^TIE(LO|HI)x} [[$inst getMaster] getName]]} continue
    set loads 0
    set nets {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend nets $net
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads > 0} continue
    odb::dbInst_destroy $inst
    foreach net $nets { odb::dbNet_destroy $net }
    incr removed
  }
  puts "dangling ties removed: $removed"
  return $removed
}
