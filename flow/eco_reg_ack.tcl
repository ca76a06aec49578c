# The register side's request falls when it takes the acknowledge, the lines of eco/reg_ack.patch

# Registers and nets of the start database
# The flops hold only an inverted output, so a QN net is the register's
# complement. Each register's name is found by its prefix, since the suffix
# is synthesis's own.
proc find_register {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $prefix*, not one"
  }
  return [lindex $found 0]
}

set request_reg [find_register {u_reg_port.request$}]
set ack_flop_reg [find_register {u_reg_port.ack_flop$}]
set ack_seen_reg [find_register {u_reg_port.u_ack_sync.second_stage$}]
set request_n [pin_net $request_reg QN]
set ack_flop_n [pin_net $ack_flop_reg QN]
set ack_seen_n [pin_net $ack_seen_reg QN]

# The register domain's reset and reg_req, from the leaf of their buffer
# trees nearest the register port's flops
set reg_reset [buffered_leaf_net [pin_net u_reg_reset.u_bypass Y] [find_inst $request_reg]]
set reg_req_port [$block findBTerm reg_req]
if {$reg_req_port eq "NULL" || [$reg_req_port getNet] eq "NULL"} {
  error "eco: no net on port reg_req"
}
set reg_req [buffered_leaf_net [$reg_req_port getNet] [find_inst $ack_flop_reg]]
puts "eco: reg_reset taken from net [$reg_reset getName], reg_req from net [$reg_req getName]"

set ack_seen [new_net eco_ack_seen]
add_cell eco_ack_seen_inv INVx1_ASAP7_75t_R [list Y $ack_seen A $ack_seen_n]
set request [new_net eco_request]
add_cell eco_request_inv INVx1_ASAP7_75t_R [list Y $request A $request_n]
set ack_flop [new_net eco_ack_flop]
add_cell eco_ack_flop_inv INVx1_ASAP7_75t_R [list Y $ack_flop A $ack_flop_n]

# end else if (ack_rise) begin request <= 1'b0;
# With the request at 1 there is no start, so the next state is
# ~reg_reset & ~(ack_seen & ~ack_flop). With it at 0 both versions give
# ~reg_reset & start_request, and the old next state stands.
lassign [cut_d_pin $request_reg eco_request_d] request_old request_d
set request_held [new_net eco_request_held]
add_cell eco_request_held_aoi AOI21x1_ASAP7_75t_R [list Y $request_held \
  A1 $ack_seen A2 $ack_flop_n B $reg_reset]
add_cell eco_request_d_ao AO22x1_ASAP7_75t_R [list Y $request_d \
  A1 $request A2 $request_held B1 $request_n B2 $request_old]

# end else if (~ack_seen & ~reg_req) begin ack_flop <= 1'b0;
# With ack_flop at 1 there is no rise, so the next state is
# ~reg_reset & (ack_seen | reg_req). With it at 0 both versions give
# ~reg_reset & ack_rise, and the old next state stands.
lassign [cut_d_pin $ack_flop_reg eco_ack_flop_d] ack_old ack_d
set ack_released [new_net eco_ack_released]
add_cell eco_ack_released_nor NOR2x1_ASAP7_75t_R [list Y $ack_released A $ack_seen B $reg_req]
set ack_held [new_net eco_ack_held]
add_cell eco_ack_held_nor NOR2x1_ASAP7_75t_R [list Y $ack_held A $ack_released B $reg_reset]
add_cell eco_ack_flop_d_ao AO22x1_ASAP7_75t_R [list Y $ack_d \
  A1 $ack_flop A2 $ack_held B1 $ack_flop_n B2 $ack_old]
