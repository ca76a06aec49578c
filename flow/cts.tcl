# Clock tree, timing repair behind it and detailed placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $flow_dir/3_place.odb
read_stage_libraries
apply_cell_list
define_mode_scenes func
read_sdc -mode func $::env(DESIGN_SDC)
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Macro clock pins
# The tree builder takes the SRAMs' clock pins as sinks like any register and
# balances them against the registers, so they stay on the tree. They are
# collected here to hold their arrival to that of the registers afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[sta::is_clock $pin]} {
      lappend macro_clock_pins [get_full_name $pin]
    }
  }
}
if {[llength $macro_clock_pins] != 34} {
  error "expected 34 macro clock pins, found [llength $macro_clock_pins]"
}

# Tree
# Buffers only, in LVT, from unit drive up. The skew limit is the 30 ps that
# the register path budget allows for.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_skew_limit 30
foreach cell [concat $clock_buffers $clock_root_buffer] {
  if {![dict exists $approved_cells $cell]} {
    error "clock buffer $cell is not on the approved list"
  }
}
set cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer]
run_hook cts_options
estimate_parasitics -placement
clock_tree_synthesis {*}$cts_options

# Port budgets follow the tree, and the shift mode joins for the repairs.
define_mode_scenes shift
read_tree_constraints

# Tree figures
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $report_dir/4_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/4_cts_skew.rpt
report_clock_latency -digits 1 > $report_dir/4_cts_latency.rpt
set figures {}
set macro_lines {}
foreach corner {ss ff} {
  foreach clock {clk reg_clk} {
    lassign [register_arrivals $clock $corner] early mean late
    lappend figures [format "latency_%s_%s_ps %.1f %.1f %.1f" $clock $corner $early $mean $late] \
      [format "skew_%s_%s_ps %.1f" $clock $corner [expr {$late - $early}]]
    if {$clock ne "clk"} {
      continue
    }
    # Every macro is a sink of the tree, so it must be clocked within the skew
    # limit of the registers' mean.
    foreach pin $macro_clock_pins {
      set arrival [clock_arrival [get_pins $pin] clk $corner]
      set offset [expr {$arrival - $mean}]
      lappend macro_lines [format "%s %s %.1f %+.1f" $corner $pin $arrival $offset]
      if {abs($offset) > $clock_skew_limit} {
        error [format "macro clock pin %s arrives at %.1f ps, %+.1f ps from the registers' mean" \
          $pin $arrival $offset]
      }
    }
  }
}
write_lines $report_dir/4_cts_macro_clocks.txt $macro_lines

# Setup behind the tree
set rebuffered [keep_port_buffers BUFx4_ASAP7_75t_R]
repair_design_with_scan_enable
repair_timing -setup -setup_margin 0

# Legal placement
detailed_placement
check_placement

estimate_parasitics -placement
write_lines $report_dir/4_cts.rpt [concat $figures [list "port_buffers_added [llength $rebuffered] $rebuffered"] \
  [slack_figures]]
save_stage 4_cts
