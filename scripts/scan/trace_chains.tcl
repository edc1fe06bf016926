# ==============================================================================
# trace_chains.tcl : scan chains traced by SI connection, netlist written
# ==============================================================================
# Environment: SCAN_DB (database), SCAN_NETLIST (Verilog to write) and
# SCAN_CHAINS (chain listing to write). Each chain runs from a scan_in port
# along SI pins, buffers, inverters, lockup latches and block instances
# (a tile's scan_in[j] to its scan_out[j]) to a scan_out port.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Buffer, inverter and delay cells pass the chain on; inverters flip it.
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]}                   { return block }
  if {[string match SDF* $name]}           { return flop }
  if {[regexp {^(DLL|DHL)x} $name]}        { return latch }
  if {[regexp {^INVx} $name]}              { return inverter }
  if {[regexp {^(BUFx|HB\d)} $name]}       { return buffer }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Every chain stage reached from a net through buffers and inverters, as
# {kind object inversions}: a scan input pin, a latch input, a block's
# scan_in pin or the scan_out port.
proc successors {net inversions depth} {
  if {$net eq "NULL" || $depth > 64} { return {} }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    switch [cell_kind [$inst getMaster]] {
      flop     { if {$pin eq "SI"} { lappend found [list flop $iterm $inversions] } }
      latch    { if {$pin eq "D"} { lappend found [list latch $iterm $inversions] } }
      block    { if {[string match {scan_in\[*\]} $pin]} { lappend found [list block $iterm $inversions] } }
      buffer   { lappend found {*}[successors [output_net $inst] $inversions [expr {$depth + 1}]] }
      inverter { lappend found {*}[successors [output_net $inst] [expr {$inversions + 1}] [expr {$depth + 1}]] }
    }
  }
  return $found
}

# Bus ports sort by index, not by name.
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend inputs [list $index $bterm] }
}
if {![llength $inputs]} { error "no scan_in ports in $::env(SCAN_DB)" }
set inputs [lsort -integer -index 0 $inputs]

set listing [open $::env(SCAN_CHAINS) w]
puts $listing "design [$block getName]"
set faults 0
foreach entry $inputs {
  lassign $entry index bterm
  set net [$bterm getNet]
  set inversions 0
  set flops 0
  set stages {}
  set end ""
  while {1} {
    set next [successors $net 0 0]
    if {[llength $next] != 1} {
      set where [expr {$net eq "NULL" ? "an unconnected pin" : "net [$net getName]"}]
      puts "chain $index: [llength $next] successors at $where after $flops flops"
      incr faults
      break
    }
    lassign [lindex $next 0] kind object step
    incr inversions $step
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set inst [$object getInst]
    switch $kind {
      flop {
        incr flops
        lappend stages [list flop [$inst getName] [[$object getNet] getName]]
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        lappend stages [list latch [$inst getName] [[$object getNet] getName]]
        set net [[$inst findITerm Q] getNet]
      }
      block {
        regexp {\[(\d+)\]$} [[$object getMTerm] getName] -> tile_chain
        lappend stages [list block [$inst getName] $tile_chain]
        set net [[$inst findITerm "scan_out\[$tile_chain\]"] getNet]
      }
    }
    if {[llength $stages] > 100000} {
      puts "chain $index: no end after 100000 stages"
      incr faults
      break
    }
  }
  puts $listing "chain $index [$bterm getName] $end flops $flops inverters $inversions stages [llength $stages]"
  foreach stage $stages { puts $listing "  $stage" }
  puts "chain $index: [$bterm getName] to $end, $flops flops, $inversions inverters, [llength $stages] stages"
}
close $listing
if {$faults} { error "$faults chains could not be traced" }

# Fill and tap cells have no logic pins, and a routed tile holds about half a
# million of them: they stay out of the simulation netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
