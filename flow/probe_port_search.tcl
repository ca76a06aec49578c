# Time of the per-port path searches that a timing audit makes, at SS, one mode
# env: ODB and SPEF (a sign-off run's layout and parasitics), SDC, PORTS, MACRO_LIBS

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# The constraints asked for clock arrivals, so the parasitics are read again.
read_spef $::env(SPEF)

set start [clock milliseconds]
sta::worst_slack_cmd max
puts "full search [expr {[clock milliseconds] - $start}] ms"

set inputs [lmap port [all_inputs] { if {[get_name $port] in {clk reg_clk}} continue; set port }]
set outputs [all_outputs]
puts "inputs [llength $inputs] outputs [llength $outputs]"

# evenly spaced samples of each direction
set samples $::env(PORTS)
foreach {kind ports option} [list input $inputs -from output $outputs -to] {
  set step [expr {max(1, [llength $ports] / $samples)}]
  set times {}
  for {set index 0} {$index < [llength $ports] && [llength $times] < $samples} {incr index $step} {
    set start [clock milliseconds]
    sta::find_timing_paths -path_delay min_max $option [lindex $ports $index]
    lappend times [expr {[clock milliseconds] - $start}]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts "$kind searches [llength $times] mean $mean ms max [tcl::mathfunc::max {*}$times] ms: $times"
}
