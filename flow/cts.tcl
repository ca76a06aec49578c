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
# The macros are clocked early on purpose, by the offset below. It moves
# setup budget from the register-to-macro paths, which have about 490 ps, to
# the macro-output paths, which have about 370, and it gives hold at the
# macro inputs, which ask for 50 ps, the same margin. The tree builder builds
# the latency given to a clock pin as skew and then removes it again.
set macro_clock_offset [grade_setting MACRO_CLOCK_OFFSET 40]
set macro_clock_windows [grade_setting MACRO_CLOCK_WINDOWS {ss {-60 -20} ff {-40 -5}}]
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
set_clock_latency -$macro_clock_offset [get_pins $macro_clock_pins]

# Tree
# Buffers only, in SLVT: the faster edges cut the insertion delay by about
# 40 ps at SS, and with it the derate on the unshared part of every clock
# path. The skew limit is the 30 ps that the register path budget allows for.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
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
    # Each macro clock pin must arrive early by the planned window, which is
    # narrower at FF since the tree's cells are faster there.
    lassign [dict get $macro_clock_windows $corner] low high
    foreach pin $macro_clock_pins {
      set arrival [clock_arrival [get_pins $pin] clk $corner]
      set offset [expr {$arrival - $mean}]
      lappend macro_lines [format "%s %s %.1f %+.1f" $corner $pin $arrival $offset]
      if {$offset < $low || $offset > $high} {
        error [format "macro clock pin %s arrives %+.1f ps from the registers' mean, outside %+g to %+g ps" \
          $pin $offset $low $high]
      }
    }
  }
}
write_lines $report_dir/4_cts_macro_clocks.txt $macro_lines

# Setup behind the tree
set rebuffered [keep_port_buffers BUFx4_ASAP7_75t_R]
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin

# Legal placement
detailed_placement
check_placement

estimate_parasitics -placement
write_lines $report_dir/4_cts.rpt [concat $figures [list "port_buffers_added [llength $rebuffered] $rebuffered"] \
  [slack_figures]]
save_stage 4_cts
