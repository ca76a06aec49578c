# dsplane constraints of both modes, in ps and fF, sourced by each mode's file

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup $core_setup_margin [get_clocks clk]
set_clock_uncertainty -setup $reg_setup_margin [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Scan enable and scan mode are static in each mode: 0 in functional operation,
# 1 while the chains shift.
set_case_analysis $scan_value [get_ports {scan_en scan_mode}]

# drive and load
set west_inputs [get_ports -filter "direction == input" {pk_* pl_*}]
set west_outputs [get_ports -filter "direction == output" {pk_* pl_*}]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports scan_out*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $west_outputs
set_load 10 $reg_outputs
set_load 4 $scan_outputs

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
foreach macro {fakeregfile_128x64 fakeram7_256x34 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers. The sign-off
# session loads at_mean_arrival itself, and our own sessions find it through
# SIGNOFF_HOME, which the Makefile takes from the installed command.
if {[llength [info commands at_mean_arrival]] == 0} {
  source [file join $::env(SIGNOFF_HOME) sdc.tcl]
}
set core_edge [at_mean_arrival clk]
set reg_edge [at_mean_arrival reg_clk]

# west ports
set_input_delay {*}$core_edge -max $west_delay $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs
set_output_delay {*}$core_edge -max $west_delay $west_outputs
set_output_delay {*}$core_edge -min 0 $west_outputs

# register port
set_input_delay {*}$reg_edge -max $reg_port_delay $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set_output_delay {*}$reg_edge -max $reg_port_delay $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs

# scan ports
# Chain 15 holds the register clock's flops, so its two ports are timed on reg_clk.
set core_scan_input_names {scan_en scan_mode}
set core_scan_output_names {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_input_names "scan_in\[$chain\]"
  lappend core_scan_output_names "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_input_names]
set core_scan_outputs [get_ports $core_scan_output_names]
set scan_delay [expr {0.4 * $core_period}]
set_input_delay {*}$core_edge -max $scan_delay $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_delay $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set reg_scan_delay [expr {0.4 * $reg_period}]
set_input_delay {*}$reg_edge -max $reg_scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_edge -max $reg_scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[15]}]

# register port crossing
# Instance names that the exceptions rest on, all in one place: the capture flops
# of the crossing and the flops of the two reset synchronizers. The request and
# the acknowledge and busy flags enter two-flop synchronizers. The core copies the
# held command only once the synchronized request is up, and the register side
# loads the read data only once the synchronized acknowledge is up, so both words
# are stable when they are taken.
set into_core [get_pins {u_reg_port.u_req_sync.first_stage*/D u_reg_port.cmd_*/D}]
set into_reg [get_pins {u_reg_port.u_ack_sync.first_stage*/D u_reg_port.u_busy_sync.first_stage*/D
  u_reg_port.reg_rdata*/D}]
set core_reset_sync [get_pins u_core_reset.first_stage*/D]
set reg_reset_sync [get_pins u_reg_reset.first_stage*/D]

# The two clocks are asynchronous in both modes, so each crossing path is bounded
# by one functional core period instead. That keeps a synchronizer's resolution
# time, and a held word arrives before its qualifier.
set crossing_bound $func_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $into_core
# The same bound from the core into the register side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $into_reg
# Hold has no meaning between asynchronous clocks, and the bound above covers the path.
set_false_path -hold -from [get_clocks reg_clk] -to $into_core
# Hold has no meaning between asynchronous clocks, and the bound above covers the path.
set_false_path -hold -from [get_clocks clk] -to $into_reg
