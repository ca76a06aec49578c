# Release 1.1: CONTROL.CACHE_OFF, the lines of eco/rtl.patch

# Registers of the start database
set cmd_addr [lmap bit {0 1 2 3} {string cat "u_reg_port.cmd_addr\[$bit\]\$_DFF_P_"}]
set core_state [lmap bit {0 1 2} {string cat "u_reg_port.core_state\[$bit\]\$_SDFFE_PP0P_"}]
set flush_start {u_reg_port.flush_start$_SDFF_PP0_}
set cmd_wdata_0 {u_reg_port.cmd_wdata[0]$_DFF_P_}
set read_data_0 {u_reg_port.read_data[0]$_DFF_P_}
set act_hit {u_meta_ctrl.act_hit$_DFF_P_}
set act_victim_dirty {u_meta_ctrl.act_victim_dirty$_DFF_P_}
set second_line_valid {u_meta_ctrl.second_line_valid$_DFF_P_}
set second_line_dirty {u_meta_ctrl.second_line_dirty$_DFF_P_}
# The new register takes the name that synthesis gives it from the patched RTL.
set cache_off_name {u_reg_port.cfg_cache_off$_SDFFE_PP0P_}

# Every register here is a scan flop with only an inverted output, so QN nets
# carry the complement of the register.
set addr_n [lmap reg $cmd_addr {pin_net $reg QN}]
set state_n [lmap reg $core_state {pin_net $reg QN}]

# localparam logic [3:0] ADDR_CONTROL = 4'd6;
# cmd_addr == ADDR_CONTROL, that is ~a3 & a2 & a1 & ~a0
set addr_21 [new_net eco_addr_bits_2_1]
add_cell eco_addr_bits_2_1_nor NOR2x1_ASAP7_75t_R [list Y $addr_21 A [lindex $addr_n 2] B [lindex $addr_n 1]]
set control_select [new_net eco_control_select]
add_cell eco_control_select_and AND3x1_ASAP7_75t_R [list Y $control_select \
  A [lindex $addr_n 3] B [lindex $addr_n 0] C $addr_21]

# The new register sits on the same clock leaf, scan enable and chain as the
# register port's core state, next to which it is placed.
set cache_off_n [new_net eco_cache_off_n]
set cache_off_d [new_net eco_cache_off_d]
set state_0 [lindex $core_state 0]
set chain_next {}
set chain_in {}

# ADDR_CONTROL: cfg_cache_off <= cmd_wdata[0];  (in CORE_APPLY)
# core_state == CORE_APPLY (4), that is s2 & ~s1 & ~s0
set state_low_n [new_net eco_state_low_n]
add_cell eco_state_low_nand NAND2x1_ASAP7_75t_R [list Y $state_low_n A [lindex $state_n 1] B [lindex $state_n 0]]
set state_apply [new_net eco_state_apply]
add_cell eco_state_apply_nor NOR2x1_ASAP7_75t_R [list Y $state_apply A [lindex $state_n 2] B $state_low_n]
set control_write [new_net eco_control_write]
add_cell eco_control_write_and AND2x2_ASAP7_75t_R [list Y $control_write A $state_apply B $control_select]
set control_write_n [new_net eco_control_write_n]
add_cell eco_control_write_inv INVx1_ASAP7_75t_R [list Y $control_write_n A $control_write]
# next value, inverted: the written bit while the write applies, else the register
set cache_off_next_n [new_net eco_cache_off_next_n]
add_cell eco_cache_off_next_ao AO22x1_ASAP7_75t_R [list Y $cache_off_next_n \
  A1 $control_write A2 [pin_net $cmd_wdata_0 QN] B1 $control_write_n B2 $cache_off_n]

# cfg_cache_off <= 1'b0;  (on core_reset)
# The reset is taken from the leaf of the core reset's buffer tree nearest the
# register port's state, which is the synchronizer's output buffered.
set core_reset [buffered_leaf_net [pin_net u_core_reset.u_bypass Y] [find_inst $state_0]]
puts "eco: core reset taken from net [$core_reset getName]"
add_cell eco_cache_off_reset_nor NOR2x1_ASAP7_75t_R [list Y $cache_off_d A $cache_off_next_n B $core_reset]

# logic cfg_cache_off;
# A scan flop like every other register. It joins the chain in front of the
# chain flop nearest to the register port's state, so that flop's scan input
# feeds it and it feeds that flop.
proc nearest_chain_flop {near_inst} {
  lassign [$near_inst getLocation] near_x near_y
  set best {}
  set best_distance 1e30
  set stream [open $::env(ECO_CHAIN_FLOPS)]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    set name [lindex $line 1]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: chain flop $name is not in the start database"
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$distance < $best_distance && $inst ne $near_inst} {
      set best $name
      set best_distance $distance
    }
  }
  close $stream
  if {$best eq ""} {
    error "eco: no chain flop in $::env(ECO_CHAIN_FLOPS)"
  }
  return $best
}

set chain_next [nearest_chain_flop [find_inst $state_0]]
set chain_in [pin_net $chain_next SI]
set cache_off [add_cell $cache_off_name SDFHx1_ASAP7_75t_R [list QN $cache_off_n D $cache_off_d \
  CLK [pin_net $state_0 CLK] SE [pin_net $state_0 SE] SI $chain_in]]
set next_si [[find_inst $chain_next] findITerm SI]
$next_si disconnect
$next_si connect $cache_off_n
touch $chain_in
puts "eco: $cache_off_name joins the chain in front of $chain_next"
write_lines $flow_dir/eco_chain.txt [list "insert $cache_off_name before $chain_next"]

# if ((cmd_addr <= ADDR_FLUSH) | (cmd_addr == ADDR_CONTROL))  (in CORE_DRAIN)
# In CORE_DRAIN with ADDR_CONTROL the old next state is CORE_DRAIN (2), CORE_APPLY
# (4) once the drain has ended, or 0 in reset. Its bit 2 therefore marks the end
# of the drain, and that step now goes to CORE_FLUSH (3) with flush_start set.
# Each register gains one gate behind its old next state, which arrives late.
lassign [cut_d_pin [lindex $core_state 0] eco_core_state_0_d] state_0_old state_0_d
lassign [cut_d_pin [lindex $core_state 1] eco_core_state_1_d] state_1_old state_1_d
lassign [cut_d_pin [lindex $core_state 2] eco_core_state_2_d] state_2_old state_2_d
lassign [cut_d_pin $flush_start eco_flush_start_d] flush_old flush_d
# core_state == CORE_DRAIN and cmd_addr == ADDR_CONTROL: ~s2 & s1 & ~s0 & select
set drain_select_n [new_net eco_drain_select_n]
add_cell eco_drain_select_nand NAND3x1_ASAP7_75t_R [list Y $drain_select_n \
  A [lindex $state_n 2] B [lindex $state_n 0] C $control_select]
set drain_control [new_net eco_drain_control]
add_cell eco_drain_control_nor NOR2x1_ASAP7_75t_R [list Y $drain_control A [lindex $state_n 1] B $drain_select_n]
set drain_control_n [new_net eco_drain_control_n]
add_cell eco_drain_control_inv INVx1_ASAP7_75t_R [list Y $drain_control_n A $drain_control]
# state <= CORE_FLUSH;  flush_start <= 1'b1;  where the old next state is CORE_APPLY
add_cell eco_core_state_2_and AND2x2_ASAP7_75t_R [list Y $state_2_d A $state_2_old B $drain_control_n]
add_cell eco_core_state_1_ao AO21x1_ASAP7_75t_R [list Y $state_1_d A1 $drain_control A2 $state_2_old B $state_1_old]
add_cell eco_core_state_0_ao AO21x1_ASAP7_75t_R [list Y $state_0_d A1 $drain_control A2 $state_2_old B $state_0_old]
add_cell eco_flush_start_ao AO21x1_ASAP7_75t_R [list Y $flush_d A1 $drain_control A2 $state_2_old B $flush_old]

# ADDR_CONTROL: read_value = {31'b0, cfg_cache_off};
# Addresses 6 to 15 read 0 in release 1.0, so bit 0 gains the new term by an OR.
set cache_off_q [new_net eco_cache_off_q]
add_cell eco_cache_off_inv INVx1_ASAP7_75t_R [list Y $cache_off_q A $cache_off_n]
lassign [cut_d_pin $read_data_0 eco_read_data_0_d] read_old read_d
add_cell eco_read_data_0_ao AO21x1_ASAP7_75t_R [list Y $read_d A1 $control_select A2 $cache_off_q B $read_old]

# .cfg_cache_off (cfg_cache_off) into dsp_meta_ctrl
# assign second_hit = ... & ~cfg_cache_off;
# second_hit reaches two registers: act_hit takes it as it is, and
# act_victim_dirty takes valid & dirty & ~second_hit, which gains valid & dirty
# & cache_off.
lassign [cut_d_pin $act_hit eco_act_hit_d] hit_old hit_d
add_cell eco_act_hit_and AND2x2_ASAP7_75t_R [list Y $hit_d A $hit_old B $cache_off_n]
set victim_own [new_net eco_victim_own]
add_cell eco_victim_own_nor NOR3x1_ASAP7_75t_R [list Y $victim_own \
  A [pin_net $second_line_valid QN] B [pin_net $second_line_dirty QN] C $cache_off_n]
lassign [cut_d_pin $act_victim_dirty eco_act_victim_dirty_d] victim_old victim_d
add_cell eco_act_victim_dirty_or OR2x2_ASAP7_75t_R [list Y $victim_d A $victim_old B $victim_own]
