# ECO on a routed database
#
# ECO_EDITS names the edit scripts to run, flow/eco_NAME.tcl, in order. Each
# edit carries the line of the patch in eco/ that it implements. Cells and
# nets are found by their register names, which synthesis keeps, and every new
# cell and net is named eco_*. The edits work at the registers' D pins, so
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

# The net of the buffer tree under $root whose driver lies nearest $near_inst.
# A reset or an input port is taken from there rather than from its root, so
# that the new gate sees the tree's delay as the old logic did.
proc buffered_leaf_net {root near_inst} {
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

# Edits
foreach edit $::env(ECO_EDITS) {
  set edit_script [file join [file dirname [info script]] eco_$edit.tcl]
  if {![file exists $edit_script]} {
    error "eco: no edit script $edit_script"
  }
  source $edit_script
}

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
  "eco_nets_touched [dict size $touched_nets]"]
if {[info exists chain_next]} {
  lappend lines "eco_chain_next $chain_next"
}
write_lines $report_dir/7_eco.rpt [concat $lines [lmap line $before {string cat "before_" $line}] $after]
puts [join $lines "\n"]
save_stage 6_1_global_route
