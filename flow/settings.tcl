# dsplane layout settings, read by every stage

set design dsplane
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# A speed grade sets its own values through the environment (mk/fast.mk).
# Without them every setting is release 1.0's.
proc grade_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeram7_256x34.lef \
  $platform_dir/lef/fakeram_256x128.lef]
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# slow corner, SS 0.63 V 100 C
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs $::env(MACRO_LIBS)
# The macros' kit views are typical. A grade may time its slow corner with
# slower views of them, so that repair keeps the margin of the macro paths.
set slow_macro_libs [grade_setting SLOW_MACRO_LIBS $macro_libs]

# floorplan
set target_utilization 0.58
set die_aspect 2.0
set core_margin 1.08
# Frozen with the RTL: the trial floorplan of that netlist at 58%, width on the
# row pitch, so 129.06 x 258.12 um (33,313 um2).
set frozen_die {129.06 258.12}
set pin_channel 5.0
set macro_row_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# layers
set min_signal_layer M2
set max_signal_layer M7
set power_layers {M8 M9}
set west_pin_layers {M4 M6}
set south_pin_layers {M5 M7}

# placement
set place_density [grade_setting PLACE_DENSITY 0.68]
# Setup repair at every stage aims this far past the clock, in ps.
set setup_margin [grade_setting SETUP_MARGIN 0]

# scan
set scan_chain_count 16
set scan_buffer BUFx4_ASAP7_75t_R
set scan_fanout 24

proc read_libraries {} {
  foreach lib [concat $::slow_libs $::slow_macro_libs] {
    read_liberty $lib
  }
  foreach macro {fakeregfile_128x64 fakeram7_256x34 fakeram_256x128} {
    if {[llength [get_lib_cells -quiet */$macro]] == 0} {
      error "no timing view of $macro among $::slow_macro_libs"
    }
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_cell_list {} {
  set approved [dict create]
  set stream [open $::env(CELL_LIST)]
  foreach line [split [read $stream] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    dict set approved $name 1
  }
  close $stream
  if {[dict size $approved] == 0} {
    error "cell list $::env(CELL_LIST) is empty"
  }
  set ::approved_cells $approved
}

# Every library cell outside the approved list is set dont_use, so that repair
# and buffering draw only from the list. Tap, filler and decap cells are not
# logic and are placed by name.
proc apply_cell_list {} {
  read_cell_list
  set refused {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {[string match fake* $name]} {
      continue
    }
    if {![dict exists $::approved_cells $name]} {
      lappend refused $name
    }
  }
  set_dont_use $refused
  puts "cell list: [dict size $::approved_cells] approved, [llength $refused] library cells set dont_use"
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, so the supply straps get the
  # extraction rules' values here.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
}

proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

proc load_stage {stage} {
  read_db $::flow_dir/$stage.odb
  read_libraries
  apply_cell_list
  read_sdc $::env(DESIGN_SDC)
  set_wire_values
}

proc save_stage {stage} {
  write_db $::flow_dir/$stage.odb
  write_def $::flow_dir/$stage.def
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($unit)}] [expr {[$core yMin] / double($unit)}] \
    [expr {[$core xMax] / double($unit)}] [expr {[$core yMax] / double($unit)}]]
}

proc write_lines {path lines} {
  set stream [open $path w]
  puts $stream [join $lines "\n"]
  close $stream
}
