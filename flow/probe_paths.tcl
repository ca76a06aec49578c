# Worst setup path into each listed endpoint of the final layout at SS, with
# every stage, for the timing budget
# env: FLOW_DIR, DESIGN_SDC, MACRO_LIBS, PROBE_ENDS (endpoint pins), PROBE_REPORT

source [file join [file dirname [info script]] settings.tcl]

read_db $flow_dir/6_final.odb
read_libraries
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
read_spef $flow_dir/6_final.spef

set stream [open $::env(PROBE_REPORT) w]
foreach end $::env(PROBE_ENDS) {
  set pins [get_pins -quiet $end]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $end]
  }
  if {[llength $pins] == 0} {
    error "no pin or port $end"
  }
  with_output_to_variable text {report_checks -path_delay max -to $pins -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1}
  puts $stream $text
}
close $stream
