# ==============================================================================
# scan_en_paths.tcl : scan_en fan-out cone of the cluster and tile
# ==============================================================================

# The flow's multicycle on scan_en is safe only if scan_en steers nothing but
# scan: the cone from the port may pass buffers and inverters, and must end on
# scan enable pins reached with an even number of inversions.

proc kind {master} {
  set name [$master getName]
  if {[regexp {^(BUFx|HB\d)} $name]} { return buffer }
  if {[regexp {^INVx} $name]}        { return inverter }
  return other
}

proc load_kind {master pin tile} {
  set name [$master getName]
  if {[string match SDFH* $name] && $pin eq "SE"}               { return flops }
  if {[string match ICG* $name] && $pin eq "SE"}                { return gates }
  if {[$master isBlock] && $name eq $tile && $pin eq "scan_en"} { return tiles }
  return ""
}

proc open_block {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { error "no design in $path" }
  return [$chip getBlock]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# ==============================================================================
# Bad input
# ==============================================================================

# Hooks one input pin of the first instance matching a pattern onto the net
# of the first buffer behind scan_en, in memory only.
proc hook {block label master_pattern pin} {
  set target NULL
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [kind [$inst getMaster]] eq "buffer"} {
      set target [output_net $inst]
      break
    }
  }
  if {$target eq "NULL"} { error "$label: no buffer behind scan_en" }
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $target
      puts "bad input: $label [$inst getName]/$pin ([[$inst getMaster] getName]) moved onto [$target getName]"
      return
    }
  }
  error "$label: no $master_pattern instance"
}

# ==============================================================================
# Cone walk
# ==============================================================================

proc walk {block label tile} {
  set count [dict create nets 0 buffers 0 inverters 0 flops 0 gates 0 tiles 0 faults 0]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAULT $label: no scan_en port or net"
    dict set count faults 1
    return $count
  }
  set pending [list [list [$port getNet] 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    dict incr count nets

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        puts "FAULT $label: scan_en reaches the port [$bterm getName]"
        dict incr count faults
      }
    }

    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      set where  "[$inst getName]/$pin ([$master getName])"
      switch [kind $master] {
        buffer {
          dict incr count buffers
          lappend pending [list [output_net $inst] $inversions]
        }
        inverter {
          dict incr count inverters
          lappend pending [list [output_net $inst] [expr {$inversions + 1}]]
        }
        default {
          set load [load_kind $master $pin $tile]
          if {$load eq ""} {
            puts "FAULT $label: scan_en reaches $where"
            dict incr count faults
          } elseif {$inversions % 2} {
            puts "FAULT $label: scan_en reaches $where inverted"
            dict incr count faults
          } else {
            dict incr count $load
          }
        }
      }
    }
  }
  return $count
}

proc population {block pattern} {
  set total 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { incr total }
  }
  return $total
}

# ==============================================================================
# Both levels
# ==============================================================================

set cluster [open_block $::env(SCAN_CLUSTER_DB)]
set tile    [open_block $::env(SCAN_TILE_DB)]
set tile_name [$tile getName]
set bad [expr {[info exists ::env(SCAN_BAD)] && $::env(SCAN_BAD) ne ""}]

if {$bad} {
  hook $cluster cluster NAND2x* A
  hook $tile    tile    SDFH*   D
}

set faults 0
set empty 0
foreach label {cluster tile} block [list $cluster $tile] {
  set count [walk $block $label $tile_name]
  set tiles [population $block $tile_name]
  puts [format "cone %-7s %4d nets %4d buffers %3d inverters   SE of %5d / %5d scan flops   SE of %2d / %2d clock gates   scan_en of %d / %d tiles" \
    $label [dict get $count nets] [dict get $count buffers] [dict get $count inverters] \
    [dict get $count flops] [population $block SDFH*] [dict get $count gates] [population $block ICG*] \
    [dict get $count tiles] $tiles]
  incr faults [dict get $count faults]
  if {[dict get $count flops] == 0 || ($tiles > 0 && [dict get $count tiles] == 0)} {
    puts "FAULT $label: scan_en reaches no scan flop or tile"
    incr empty
  }
}

if {$faults || $empty} {
  puts "PROOF FAIL: [expr {$faults + $empty}] faults in the scan_en cones of $::env(SCAN_CLUSTER_DB) and $::env(SCAN_TILE_DB)"
} else {
  puts "PROOF PASS: scan_en reaches only scan enable pins in $::env(SCAN_CLUSTER_DB) and $::env(SCAN_TILE_DB)"
}
