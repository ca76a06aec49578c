# Hold repair in both modes at the slow and fast corners

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_tree_stage 4_cts
estimate_parasitics -placement
set before [slack_figures]

repair_timing -hold -hold_margin $hold_margin

# Legal placement
detailed_placement
check_placement

estimate_parasitics -placement
set after [slack_figures]
write_lines $report_dir/5_hold.rpt [concat [list "hold_margin_ps $hold_margin"] \
  [lmap line $before {string cat "before_" $line}] $after]
save_stage 5_hold
