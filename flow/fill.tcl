# Filler and decap cells in every free site

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_checks.tcl]

read_db $flow_dir/6_2_route.odb
read_cell_list

# Each gap takes the flavour of its neighbours, so that the threshold implants
# stay continuous, and every flavour needs its own set. Decaps come first, so
# that they take the larger gaps.
set fill_cells {}
foreach flavour {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$flavour
  }
}
foreach cell $fill_cells {
  if {![dict exists $approved_cells $cell]} {
    error "fill cell $cell is not on the approved list"
  }
}
filler_placement $fill_cells
global_connect
check_placement

# The decaps have first-metal shapes of their own, so the routing is checked
# again against them.
set drc_report $report_dir/6_3_fill_drc.rpt
file delete $drc_report
run_hook fill
set violations [tcl::mathop::+ 0 {*}[dict values [drc_counts $drc_report]]]

set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $fill_cells} {
    dict incr counts $name
  }
}
set lines [list "router_violations $violations"]
dict for {name count} $counts {
  lappend lines "placed $name $count"
}
write_lines $report_dir/6_3_fill.rpt $lines
puts [join $lines "\n"]
save_stage 6_3_fill
