# Final database and DEF, then timing on the extracted layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_tree_stage 6_3_fill
global_connect
check_placement

# Extraction drops the router's patches, so the database and DEF that go to
# sign-off are written first.
save_stage 6_final

# Parasitics
# The kit has one set of extraction rules, which serve every scene.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $flow_dir/6_final.spef
write_spef $spef
read_spef $spef

# Timing
set figures [slack_figures]
foreach corner {ss ff} {
  lassign [register_arrivals clk $corner] early mean late
  lappend figures [format "latency_clk_%s_ps %.1f %.1f %.1f" $corner $early $mean $late] \
    [format "skew_clk_%s_ps %.1f" $corner [expr {$late - $early}]]
}
foreach scene $scenes {
  report_checks -path_delay max -scene $scene -group_path_count 20 -format end \
    > $report_dir/6_final_setup_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 20 -format end \
    > $report_dir/6_final_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_limits.rpt
report_clock_skew -setup -digits 1 > $report_dir/6_final_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/6_final_skew.rpt

write_lines $report_dir/6_final.rpt $figures
puts [join $figures "\n"]
