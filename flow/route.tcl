# Detailed route and antenna repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_checks.tcl]

load_tree_stage 6_1_global_route

# Signals are routed on M2 to M7, with M1 for pin access inside the cells. M8
# and M9 carry only the supply mesh.
set drc_report $report_dir/6_2_route_drc.rpt
file delete $drc_report
set route_options [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $drc_report -verbose 1]
detailed_route {*}$route_options

# A route that ends with violations, as at the mouth of a crowded macro
# channel, goes on from its own wires in a further call. That is repeated
# while the count falls, twice at most.
set left [tcl::mathop::+ 0 {*}[dict values [drc_counts $drc_report]]]
for {set round 0} {$round < 2 && $left > 0} {incr round} {
  detailed_route {*}$route_options
  set now [tcl::mathop::+ 0 {*}[dict values [drc_counts $drc_report]]]
  puts "route: $left violations before round [expr {$round + 2}], $now after"
  if {$now >= $left} {
    break
  }
  set left $now
}

# Antennas
# The kit's LEF carries no antenna rules today, so the check is expected to
# find nothing. Should it find violations, they are mended by jumpers to a
# higher layer, since the approved list has no diode, and routed again.
set antenna_report $report_dir/6_2_route_antennas.rpt
set antennas [check_antennas -report_file $antenna_report]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route {*}$route_options
  set antennas [check_antennas -report_file $antenna_report]
}

set violations [drc_counts $drc_report]
set total [tcl::mathop::+ 0 {*}[dict values $violations]]
set shorts [expr {[dict exists $violations Short] ? [dict get $violations Short] : 0}]
set opens [expr {[dict exists $violations Open] ? [dict get $violations Open] : 0}]
set unrouted [unrouted_nets]

# The router reports opens only where it sees them. The hook traces the metal
# of every net as well.
run_hook route
if {![info exists ::wiring_faults]} {
  error "no wiring trace ran, so opens are not counted"
}

set lines [list "router_violations $total" "shorts $shorts" "opens $opens" "wiring_faults $::wiring_faults" \
  "unrouted_nets $unrouted" "antenna_violations $antennas"]
dict for {type count} $violations {
  lappend lines "violation [string map {{ } _} $type] $count"
}
write_lines $report_dir/6_2_route.rpt $lines
puts [join $lines "\n"]
save_stage 6_2_route
