# Floorplan: outline, macros, pins, taps and power grid

source [file join [file dirname [info script]] settings.tcl]

read_physical
read_libraries
read_verilog $::env(DESIGN_NETLIST)
link_design $design
apply_cell_list
read_sdc $::env(DESIGN_SDC)

# cell and macro area from the netlist
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The die is sized so that cells, macros and taps fill the target share of the
# core. Taps depend on the outline, so the size is found in a few rounds.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($unit * $unit)}]
if {[llength $frozen_die] == 2} {
  lassign $frozen_die die_width die_height
} else {
  # a w^2 - b w + c = 0 gives the die width w for the core area needed.
  set a $die_aspect
  set m $core_margin
  set die_width [expr {sqrt(($cell_area + $macro_area) / $target_utilization / $a)}]
  for {set round 0} {$round < 5} {incr round} {
    set rows [expr {($a * $die_width - 2 * $m) / $row_height}]
    set taps [expr {$rows * (($die_width - 2 * $m) / $tap_distance + 2) * $tap_area}]
    set core_needed [expr {($cell_area + $macro_area + $taps) / $target_utilization}]
    set b [expr {2 * $m * (1 + $a)}]
    set c [expr {4 * $m * $m - $core_needed}]
    set die_width [expr {($b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  }
  # A width on the row pitch keeps both sides on the site and row grids.
  set die_width [expr {ceil($die_width / $row_height) * $row_height}]
  set die_height [expr {$die_aspect * $die_width}]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_wire_values

source [file join [file dirname [info script]] macro_place.tcl]
source [file join [file dirname [info script]] pin_place.tcl]

# Taps
# Rows are cut a pin channel clear of each macro's sides and a row halo clear
# of its top and bottom. Taps go every 25 um, which keeps each cell inside the
# 30 um reach, also in short rows beside the macros.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $pin_channel -halo_width_y $macro_row_halo

source [file join [file dirname [info script]] power_grid.tcl]

# floorplan figures
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr tap_count
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_count * $tap_area) / $core_area}]
write_lines $report_dir/1_floorplan.rpt [list \
  [format "die_um %.3f %.3f" $die_width $die_height] \
  [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1] \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "taps %d" $tap_count] \
  [format "utilization_pct %.2f" $utilization] \
  "frozen [expr {[llength $frozen_die] == 2}]"]
puts [format "floorplan: die %.2f x %.2f um, utilization %.2f%%" $die_width $die_height $utilization]

save_stage 1_floorplan
