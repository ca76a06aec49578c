# Macro paths of the final layout under estimated corner views of the macros

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set corner $::env(ESTIMATE_CORNER)
set view $::env(ESTIMATE_VIEW)
set estimate_libs $::env(ESTIMATE_MACRO_LIBS)
switch $corner {
  ss {
    set libraries [concat $slow_libs $estimate_libs]
    set delay max
  }
  ff {
    set libraries [concat $fast_libs $estimate_libs]
    set delay min
  }
  default {
    error "unknown corner $corner, expected ss or ff"
  }
}

# One corner a session, as for the views
read_db $flow_dir/6_final.odb
foreach lib $libraries {
  read_liberty $lib
}
set_mode func
define_scene $corner -mode func -liberty $libraries
set ::clock_tree_built 1
read_sdc -mode func $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
read_spef [expr {[info exists ::env(ESTIMATE_SPEF)] ? $::env(ESTIMATE_SPEF) : "$flow_dir/6_final.spef"}]

# Macro pins
set macros {}
set macro_inputs {}
set macro_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend macro_outputs $pin
    } elseif {![sta::is_clock $pin]} {
      lappend macro_inputs $pin
    }
  }
}
if {[llength $macro_inputs] == 0 || [llength $macro_outputs] == 0} {
  error "no macro data pins found"
}
set masters [lsort -unique [lmap name $macros {[[[ord::get_db_block] findInst $name] getMaster] getName}]]

# Worst slack of the paths into the macros' data inputs and out of their
# outputs, in ps, with the endpoint
proc worst {args} {
  set paths [find_timing_paths -path_delay $::delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    error "no $::delay path $args"
  }
  set path [lindex $paths 0]
  return [list [expr {1e12 * [$path slack]}] [get_full_name [$path pin]]]
}

# The constraints derate the macros by 10%, as for a typical-only view. An
# estimated corner view is also timed with the cells' 5%.
set lines {}
set check [expr {$delay eq "max" ? "setup" : "hold"}]
foreach derate {macro10 macro5} {
  if {$derate eq "macro5"} {
    foreach master $masters {
      set_timing_derate -early 0.95 -cell_delay [get_lib_cells */$master]
      set_timing_derate -late 1.05 -cell_delay [get_lib_cells */$master]
    }
  }
  foreach {group option pins} [list to_macro -to $macro_inputs from_macro -through $macro_outputs] {
    lassign [worst $option $pins] slack endpoint
    lappend lines [format "%s %s %s %s %s %.1f %s" $corner $view $derate $group $check $slack $endpoint]
  }
}

set report [open $::env(ESTIMATE_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
