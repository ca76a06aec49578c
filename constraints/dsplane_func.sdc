# dsplane functional mode: core clock 1.40 GHz, register port 250 MHz

set core_period 714
set reg_period 4000
set core_setup_margin 21
set reg_setup_margin 120
set scan_value 0

# The L2 slice abuts the west edge and takes 40% of the core period.
set west_delay 285
# The partition's control hub is far from the register port.
set reg_port_delay 2000

source [file join [file dirname [info script]] dsplane_common.sdc]

# resets
# Both resets are asserted asynchronously and released through a synchronizer in
# their own domain, so they have no input delay. Their way into the synchronizer
# is bounded by one core period instead, as for a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
# The same bound for the register domain's reset.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n] -to $reg_reset_sync
# The resets' hold is cut for the same reason.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
