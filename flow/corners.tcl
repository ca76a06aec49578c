# Corners, modes and shared steps of the stages behind the clock tree

# fast corner, FF 0.77 V 0 C
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib $fast_libs {
  if {![file exists $lib]} {
    error "no fast Liberty $lib"
  }
}

# Clock wires are estimated as M5, the layer that the tree is routed on. The
# platform's clock value is a mean over all layers at over twice M5's
# resistance.
set clock_wire_layer M5

# Every hold check carries the SDC's 8 ps uncertainty. Hold repair keeps 5 ps
# more in hand, for the 4 to 6 ps that the partition's flat timing reads worse
# than the block alone. A wider margin costs buffers on thousands of scan hops
# between clock gate groups, which meet hold by 4 to 10 ps.
set hold_margin [grade_setting HOLD_MARGIN 5]

# Modes and scenes
# Both modes are timed at the slow and the fast corner, so that repairs also
# see the shift mode's own checks, such as the resets' removal. The functional
# scenes are named ss and ff, the shift mode's shift_ss and shift_ff. The
# macros have one typical view, which serves both corners unless a grade
# gives the slow corner its own.
set scenes {ss ff shift_ss shift_ff}

proc read_stage_libraries {} {
  set libs [concat $::slow_libs $::fast_libs $::macro_libs]
  if {$::slow_macro_libs ne $::macro_libs} {
    lappend libs {*}$::slow_macro_libs
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

proc define_mode_scenes {mode} {
  set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
  set_mode $mode
  define_scene ${prefix}ss -mode $mode -liberty [concat $::slow_libs $::slow_macro_libs]
  define_scene ${prefix}ff -mode $mode -liberty [concat $::fast_libs $::macro_libs]
}

# Behind the tree the constraints are read with ::clock_tree_built set, so that
# the port budgets count from the registers' mean clock arrival.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  foreach {mode sdc} [list func $::env(DESIGN_SDC) shift $::env(SHIFT_SDC)] {
    set_mode $mode
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc load_tree_stage {stage} {
  read_db $::flow_dir/$stage.odb
  read_stage_libraries
  apply_cell_list
  define_mode_scenes func
  define_mode_scenes shift
  read_tree_constraints
  set_wire_values
  set_wire_rc -clock -layer $::clock_wire_layer
}

# The scan enable is a constant in both modes, so the timer gives its buffer
# tree no slew and design repair passes it by. The tree is repaired with the
# functional mode's case analysis lifted, and that mode's constraints are read
# again afterwards.
proc repair_design_with_scan_enable {} {
  set_mode func
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design
  read_sdc -mode func $::env(DESIGN_SDC)
  set_propagated_clock [all_clocks]
}

# Every port that switches keeps a buffer of its own next to its pin. Setup
# repair can take an input's buffer out, so missing ones are put back, and
# the port nets are held so that later repairs leave the buffers in place.
proc keep_port_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend clock_ports [get_full_name $port]
    }
  }
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set bare 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![is_buffer [$iterm getInst]]} {
          set bare 1
        }
      }
      if {$bare} {
        insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name port_buffer \
          -net_name port_net
        lappend added [$bterm getName]
      }
      # An input that fans out to several buffers, such as the root of the
      # scan enable tree, stays free for design repair.
      if {[llength [$net getITerms]] > 1} {
        continue
      }
    }
    set_dont_touch [get_nets [$net getName]]
  }
  return $added
}

# A buffer or an inverter
proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Worst setup and hold slack by scene, as report lines
proc slack_figures {} {
  set lines {}
  foreach scene $::scenes {
    lappend lines [format "setup_wns_%s_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
    lappend lines [format "setup_tns_%s_ps %.1f" $scene [sta::total_negative_slack -max -scene $scene]]
    lappend lines [format "hold_wns_%s_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
    lappend lines [format "hold_tns_%s_ps %.1f" $scene [sta::total_negative_slack -min -scene $scene]]
  }
  return $lines
}

# Rising-edge clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin] in the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

# Clock arrival at the registers of a clock: {min mean max} at a corner. Clock
# gates and macros are left out, as in the port budgets.
proc register_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] \
      -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
    if {[$master isBlock] || [get_property [get_property $cell liberty_cell] is_clock_gate]} {
      continue
    }
    lappend arrivals [clock_arrival $pin $clock $corner]
  }
  if {[llength $arrivals] == 0} {
    error "no registers on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}
