# Global route, with timing repair on its wires

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_checks.tcl]

load_tree_stage 5_hold
set_routing_layers -clock M4-$max_signal_layer

# The route must not overflow. If it does the stage stops here, and the
# congestion report lists the crowded grid cells for the floorplan to mend.
set congestion_report $report_dir/6_1_global_route_congestion.rpt
file delete $congestion_report
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  error "global route failed, see $congestion_report: $message"
}
set overflow [congestion_count $congestion_report]
if {$overflow > 0} {
  error "global route overflows in $overflow grid cells, see $congestion_report"
}

# Repair on the global routes
# The repair adds and moves cells inside an incremental session, so that only
# the nets that it changed are routed anew.
estimate_parasitics -global_routing
set before [slack_figures]
global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion_report
set overflow [congestion_count $congestion_report]
if {$overflow > 0} {
  error "global route overflows in $overflow grid cells after the repair, see $congestion_report"
}

estimate_parasitics -global_routing
set after [slack_figures]
write_lines $report_dir/6_1_global_route.rpt [concat [lmap line $before {string cat "before_" $line}] \
  $after]
save_stage 6_1_global_route
