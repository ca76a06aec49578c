# Release 1.1 ECO: CONTROL.CACHE_OFF on the routed database of release 1.0
#
# Each edit below carries the line of eco/rtl.patch that it implements. Cells
# and nets are found by their register names, which synthesis keeps, and every
# new cell and net is named eco_*. The edits work at the registers' D pins, so
# each changed register's next state is the old one with the new term added.
# The result is saved under the name of the flow's global-route stage, and the
# flow's own route, fill and final stages carry it on in the ECO folder.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] route_checks.tcl]

set start_dir $::env(ECO_START_DIR)
read_db $start_dir/6_final.odb
read_stage_libraries
apply_cell_list
define_mode_scenes func
define_mode_scenes shift
read_tree_constraints
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# Filler and decap cells give up their sites to the new cells, and the fill
# stage puts them back in every gap that is left.
remove_fillers

# Start state
# Every other cell of the start database keeps its place: the placed ones are
# locked around each legalisation and set back to PLACED afterwards.
set start_insts [$block getInsts]
set start_names [dict create]
foreach inst $start_insts {
  dict set start_names [$inst getName] 1
}
set start_placed {}
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend start_placed $inst
  }
}
set start_nets [$block getNets]

# Lookup helpers
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

# Nets whose wires are torn up and routed again
set touched_nets [dict create]
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

# A new cell of kit cell $cell_name, with its pins on the given nets: the
# output pin first, as {pin net}. It is put down at the mean place of the
# cells that it joins, and the legaliser moves it to free sites.
set added_cells {}
proc add_cell {name cell_name connections} {
  set master [$::db findMaster $cell_name]
  if {$master eq "NULL"} {
    error "eco: no cell $cell_name"
  }
  if {![dict exists $::approved_cells $cell_name]} {
    error "eco: $cell_name is not on the approved list"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set xs {}
  set ys {}
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $cell_name has no pin $pin"
    }
    $iterm connect $net
    touch $net
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] > 0} {
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
  }
  lappend ::added_cells $name
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# Moves the D pin of register $reg onto a new net, and returns the net that
# fed it, which the new gate in front of it then reads.
proc cut_d_pin {reg new_net_name} {
  set iterm [[find_inst $reg] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  touch $old
  set net [new_net $new_net_name]
  $iterm connect $net
  touch $net
  return [list $old $net]
}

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
proc reset_leaf_net {near_inst} {
  set root [pin_net u_core_reset.u_bypass Y]
  lassign [$near_inst getLocation] near_x near_y
  set best $root
  set best_distance 1e30
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [llength [$inst getITerms]] > 4} {
        continue
      }
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell eq "" || ![get_property $cell is_buffer]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
          lassign [$inst getLocation] x y
          set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
          if {$distance < $best_distance} {
            set best [$out getNet]
            set best_distance $distance
          }
        }
      }
    }
  }
  return $best
}
set core_reset [reset_leaf_net [find_inst $state_0]]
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

set logic_cells [llength $added_cells]
puts "eco: $logic_cells cells added for the RTL change"

# Legal placement of the new cells alone
proc lock_start_cells {} {
  foreach inst $::start_placed {
    $inst setPlacementStatus LOCKED
  }
}
proc unlock_start_cells {} {
  foreach inst $::start_placed {
    $inst setPlacementStatus PLACED
  }
}
lock_start_cells
detailed_placement
unlock_start_cells
check_placement

# Repair
# Only the nets and cells that the ECO made or touched may change: every other
# net and cell of the start database is held. The wires of touched nets are
# torn up first, so that the global router routes them anew.
foreach name [dict keys $touched_nets] {
  set net [dict get $touched_nets $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -start_incremental
set held_nets {}
foreach net $start_nets {
  if {![dict exists $touched_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    lappend held_nets [$net getName]
  }
}
foreach inst $start_insts {
  $inst setDoNotTouch 1
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 1
}
global_route -end_incremental

estimate_parasitics -global_routing
set before [slack_figures]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
lock_start_cells
detailed_placement
unlock_start_cells
check_placement
global_route -end_incremental
foreach inst $start_insts {
  $inst setDoNotTouch 0
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 0
}
estimate_parasitics -global_routing
set after [slack_figures]

# Counts
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    incr added
  }
}
set lines [list "eco_logic_cells $logic_cells" "eco_cells_added $added" \
  "eco_nets_touched [dict size $touched_nets]" "eco_chain_next $chain_next"]
write_lines $report_dir/7_eco.rpt [concat $lines [lmap line $before {string cat "before_" $line}] $after]
puts [join $lines "\n"]
save_stage 6_1_global_route
