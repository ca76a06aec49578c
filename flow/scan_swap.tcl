# Scan swap: every plain flop becomes the scan flop of the same edge, drive
# and threshold voltage

source [file join [file dirname [info script]] settings.tcl]

# The swap replaces instances, which would drop the constraints' exceptions on
# their pins, so this stage reads no constraints.
read_db $flow_dir/1_floorplan.odb
read_cell_list
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ASAP7's scan flops have only QN. A QN flop keeps its output net, and a Q
# flop gets an inverter on its data input, so that QN carries what Q did.
set swapped [dict create]
set kept [dict create]
set inverters 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])(QN|Q)x([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> edge output drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      dict lappend kept $master_name [$inst getName]
    }
    continue
  }
  set scan_name SDF${edge}x${drive}_ASAP7_75t_$vt
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master eq "NULL" || ![dict exists $::approved_cells $scan_name]} {
    error "no approved scan flop $scan_name for [$inst getName] ($master_name)"
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable
  if {$output_net ne "NULL"} {
    [$flop findITerm QN] connect $output_net
  }
  if {$output eq "Q"} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_$vt] ${name}_scan_inv]
    set inverted [odb::dbNet_create $block ${name}_scan_d]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted
    [$flop findITerm D] connect $inverted
    incr inverters
  } else {
    [$flop findITerm D] connect $data_net
  }
  dict incr swapped "$master_name $scan_name"
}
global_connect

set lines {}
set total 0
dict for {pair count} $swapped {
  lappend lines "swapped $pair $count"
  incr total $count
}
lappend lines "swapped_total $total" "data_inverters $inverters"
dict for {master names} $kept {
  lappend lines "kept $master [llength $names]"
  foreach name $names {
    lappend lines "  $name"
  }
}
write_lines $report_dir/2_scan_swap.rpt $lines
puts "scan swap: $total flops, $inverters data inverters, [dict size $kept] kinds of sequential cell kept"

save_stage 2_scan_swap
