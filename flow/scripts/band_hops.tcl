# ==============================================================================
# band_hops.tcl : M6 to M7 vias of each bus repeater net
# ==============================================================================
# A crossing routed straight along its band track has two V6 vias at most.
# Prints the repeater nets with more than 8, worst first. ODB names the
# routed database.
read_db $::env(ODB)
set block [ord::get_db_block]

set rows {}
foreach net [$block getNets] {
  if {![string match *bus_rep_* [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set vias 0
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      if {[[[$decoder getTechVia] getBottomLayer] getName] eq "M6"} { incr vias }
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      if {[[[$decoder getVia] getBottomLayer] getName] eq "M6"} { incr vias }
    }
  }
  lappend rows [list $vias [$net getName]]
}
if {![llength $rows]} { error "band_hops: no routed bus repeater net in $::env(ODB)" }

set rows [lsort -integer -decreasing -index 0 $rows]
set over [lmap row $rows { if {[lindex $row 0] > 8} { set row } else continue }]
puts "band hops: [llength $rows] repeater nets, [llength $over] with more than 8 V6 vias"
foreach row $over { puts [format "%6d  %s" {*}$row] }
