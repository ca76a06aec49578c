# dsplane functional mode: core clock 1.40 GHz or 1.60 GHz, register port 250 MHz

# The core period of a speed grade comes from CORE_PERIOD in ps: 625 for the
# 1.60 GHz grade. Without it the period is release 1.0's 714 ps.
if {[info exists ::env(CORE_PERIOD)]} {
  set func_period $::env(CORE_PERIOD)
} else {
  set func_period 714
}
set core_period $func_period
set reg_period 4000
set core_setup_margin 21
set reg_setup_margin 120
set scan_value 0

# The L2 slice abuts the west edge and takes 40% of the core period, in whole
# ps (285 at 714, 250 at 625).
set west_delay [expr {int(0.4 * $core_period)}]
# The partition's control hub is far from the register port.
set reg_port_delay 2000

source [file join [file dirname [info script]] dsplane_common.sdc]

# resets
# Each reset pin is sampled by a two-flop synchronizer in its own domain, for
# assertion and release alike, and reaches nothing else in this mode. The pins are
# asynchronous to both clocks, so they carry no budget outside (input delay 0) and
# their way into the first flop is bounded by one core period, as for a crossing.
set_input_delay {*}$core_edge -max 0 [get_ports rst_n]
set_input_delay {*}$reg_edge -max 0 [get_ports reg_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
# The same bound for the register domain's reset.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n] -to $reg_reset_sync
# The resets' hold is cut because the pins are asynchronous to the clocks.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
