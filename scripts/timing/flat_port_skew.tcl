# ==============================================================================
# flat_port_skew.tcl : clock skew at the port registers of both levels
# ==============================================================================
# Sourced by flat_timing.tcl once the design is linked, annotated and
# constrained, with mode, corner, out and tiles set. Prints "FLAT <mode>
# <corner> port_..." lines and writes out/port_skew.txt.
#
# The registers at both ends of every path across a tile's edge: the tile's
# port registers in all eight positions and the column's stations, repeater
# chains ending at them and lockup latches included. clk, scan_en and the
# scan pins are left out. Each register's clock latency (midway between
# early and late, as sign-off's clocks check measures it) must lie within
# 5% of the period of the mean of all of them: 50 ps in func, 500 ps in the
# shift modes, the window of sign-off's port-register skew check at each
# level, here across both levels at once.
set skew_limit_ps [expr {$mode eq "func" ? 50.0 : 500.0}]
# FLAT_LATE_CLOCK names one tile whose cells, clock buffers included, are
# timed twice as slow: the bad input of this section.
if {[info exists ::env(FLAT_LATE_CLOCK)] && $::env(FLAT_LATE_CLOCK) ne ""} {
  set late_cells [get_cells $::env(FLAT_LATE_CLOCK)/*]
  set_timing_derate -early 2.0 -cell_delay $late_cells
  set_timing_derate -late 2.0 -cell_delay $late_cells
  puts "FLAT $mode $corner late_clock $::env(FLAT_LATE_CLOCK): [llength $late_cells] cells at twice their delay"
}
set latency {}
set measured [::clock_arrival::latencies]
if {![dict exists $measured clk]} { error "no clock latency found for clk" }
dict for {pin corners} [dict get $measured clk] {
  set values [dict values $corners]
  if {[llength $values] != 1} { error "expected one corner's latency at [get_full_name $pin], got $corners" }
  dict set latency [get_full_name [$pin instance]] [expr {[lindex $values 0] * 1e12}]
}
proc skew_registers {pins} {
  set found {}
  foreach pin $pins {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::latency $inst]} { dict set found $inst 1 }
  }
  return [dict keys $found]
}
set skew_sets {}
foreach tile [lsort -dictionary $tiles] {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $tile/*] {
    set port [regsub {\[\d+\]$} [regsub {^.*/} [get_full_name $pin] ""] ""]
    if {$port in {clk scan_en scan_in scan_out}} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  set ends   [get_fanout -from $inputs -flat -endpoints_only]
  set starts [get_fanin -to $outputs -flat -startpoints_only]
  set far    [concat [get_fanin -to $inputs -flat -startpoints_only] [get_fanout -from $outputs -flat -endpoints_only]]
  set inside {}
  set outside {}
  foreach inst [skew_registers [concat $ends $starts $far]] {
    if {[string match $tile/* $inst]} { lappend inside $inst } else { lappend outside $inst }
  }
  if {![llength $inside] || ![llength $outside]} {
    error "$tile: [llength $inside] port registers inside and [llength $outside] outside"
  }
  dict lappend skew_sets $tile {*}$inside
  foreach inst $outside {
    if {[regexp {^(u_tile_\d+)/} $inst -> other]} { dict lappend skew_sets $other $inst } else { dict lappend skew_sets column $inst }
  }
}
set all_registers {}
dict for {group names} $skew_sets { foreach name $names { dict set all_registers $name 1 } }
set values {}
foreach name [dict keys $all_registers] { lappend values [dict get $latency $name] }
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set skew_report [open $out/port_skew.txt w]
puts $skew_report [format "clock latency at the port registers of both levels (%s, %s): mean %.1f ps, limit %.0f ps" \
                       $mode $corner $mean $skew_limit_ps]
puts $skew_report [format "%-9s %6s %10s %10s %10s %6s" group count min_ps max_ps worst_ps over]
set worst -1.0
set worst_name ""
set over 0
foreach group [concat [lsort -dictionary [dict keys [dict remove $skew_sets column]]] column] {
  set names [lsort -unique [dict get $skew_sets $group]]
  set times {}
  set group_over 0
  foreach name $names {
    set time [dict get $latency $name]
    lappend times $time
    if {abs($time - $mean) > $skew_limit_ps} { incr group_over }
    if {abs($time - $mean) > $worst} { set worst [expr {abs($time - $mean)}]; set worst_name $name }
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $skew_report [format "%-9s %6d %10.1f %10.1f %10.1f %6d" $group [llength $names] $low $high \
                         [expr {max($high - $mean, $mean - $low)}] $group_over]
}
foreach name [dict keys $all_registers] {
  if {abs([dict get $latency $name] - $mean) > $skew_limit_ps} { incr over }
}
puts $skew_report [format "worst: %s at %.1f ps, %.1f ps from the mean" $worst_name [dict get $latency $worst_name] $worst]
close $skew_report
puts [format "FLAT %s %s port_registers %d" $mode $corner [dict size $all_registers]]
puts [format "FLAT %s %s port_skew_mean_ps %.1f" $mode $corner $mean]
puts [format "FLAT %s %s port_skew_ps %.1f" $mode $corner $worst]
puts [format "FLAT %s %s port_skew_limit_ps %.1f" $mode $corner $skew_limit_ps]
puts [format "FLAT %s %s port_skew_over %d" $mode $corner $over]
