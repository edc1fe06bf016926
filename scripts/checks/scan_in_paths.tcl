# ==============================================================================
# scan_in_paths.tcl : what a tile's scan inputs reach, for a functional false path
# ==============================================================================
# Environment: SCAN_DB (the tile's database, default build/emu_tile/final.odb)
# and SCAN_BAD (set: the bad input, scan_in[0] also wired to a flop's D pin
# in memory, which must fail).
# The cluster's functional SDC sets a false path to the tiles' scan_in pins.
# It holds if every pin that a scan_in reaches through buffers and inverters
# is the SI pin of a scan flop whose SE is on scan_en (through buffers): with
# scan_en held at 0 in functional mode, no flop takes its SI. Prints one
# "PROOF PASS" or "PROOF FAIL" line.
set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "build/emu_tile/final.odb"}]
read_db $database
set block [ord::get_db_block]

proc kind {master} {
  set name [$master getName]
  if {[regexp {^(BUFx|HB\d)} $name]} { return buffer }
  if {[regexp {^INVx} $name]} { return inverter }
  return other
}

# The net at the end of a buffer or inverter chain that drives a net.
proc source_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {[kind [$inst getMaster]] eq "other"} { return $net }
    set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set net [$input getNet]
    if {$net eq "NULL"} { return NULL }
  }
  return NULL
}

set scan_enable [[$block findBTerm scan_en] getNet]

if {[info exists ::env(SCAN_BAD)] && $::env(SCAN_BAD) ne ""} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set d [$inst findITerm D]
      $d disconnect
      $d connect [[$block findBTerm {scan_in[0]}] getNet]
      puts "bad input: [$inst getName]/D wired to scan_in\[0\]"
      break
    }
  }
}

set faults 0
set reached 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[kind $master] ne "other"} {
        foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend pending [$out getNet] } }
        continue
      }
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        set se [[$inst findITerm SE] getNet]
        if {$se eq "NULL" || [source_net $se] ne $scan_enable} {
          puts "FAULT [$bterm getName] reaches [$inst getName]/SI, whose SE is not on scan_en"
          incr faults
        }
        incr reached
        continue
      }
      puts "FAULT [$bterm getName] reaches [$inst getName]/$pin ([$master getName])"
      incr faults
    }
    foreach other [$net getBTerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        puts "FAULT [$bterm getName] reaches the port [$other getName]"
        incr faults
      }
    }
  }
}

if {$reached == 0} {
  puts "PROOF FAIL: no scan_in reaches any scan flop in $database"
} elseif {$faults} {
  puts "PROOF FAIL: $faults pins other than a scan flop's SI are reached from scan_in in $database"
} else {
  puts "PROOF PASS: the scan inputs reach only $reached SI pins of scan flops enabled by scan_en in $database"
}
