# dsplane scan shift mode: both clocks at 100 MHz from their own ports

# The crossings keep the functional core period as their bound in this mode.
if {[info exists ::env(CORE_PERIOD)]} {
  set func_period $::env(CORE_PERIOD)
} else {
  set func_period 714
}
set core_period 10000
set reg_period 10000
set core_setup_margin 120
set reg_setup_margin 120
set scan_value 1

set west_delay [expr {0.4 * $core_period}]
set reg_port_delay [expr {0.4 * $reg_period}]

source [file join [file dirname [info script]] dsplane_common.sdc]

# resets
# In scan mode both synchronizers are bypassed and the tester drives the resets
# on the shift clocks, so each is an ordinary input of its own domain.
set_input_delay {*}$core_edge -max $scan_delay [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$reg_edge -max $reg_port_delay [get_ports reg_rst_n]
set_input_delay {*}$reg_edge -min 0 [get_ports reg_rst_n]
