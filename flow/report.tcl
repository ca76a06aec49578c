# Reports of a placed stage: timing, cell counts, utilization and congestion

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(REPORT_STAGE)
load_stage $stage
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set figures {}

# Timing, slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/${stage}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/${stage}_limits.rpt
lappend figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
lappend figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
run_hook report

# Cells
# Placed instances leave out taps, fillers and decaps, which carry no logic.
set placed 0
set macros 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  if {[$master isBlock]} {
    incr macros
    incr placed
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr placed
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
    incr flops
  }
}
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
lappend figures "placed_instances $placed" "macros $macros" "registers $flops"
lappend figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / ($placed - $macros)}]]
lappend figures [format "cell_area_um2 %.1f" $cell_area]
lappend figures [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Congestion
# The global route's own grid gives each layer's capacity and demand, and the
# overflow is the demand above capacity, summed over the grid cells.
global_route -allow_congestion
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set lines [list [format "%-6s %10s %10s %8s %10s %8s" layer capacity demand usage overflow cells]]
set tech [ord::get_db_tech]
for {set level [[$tech findLayer $min_signal_layer] getRoutingLevel]} \
    {$level <= [[$tech findLayer $max_signal_layer] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set capacity 0
  set demand 0
  set overflow 0
  set crowded 0
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set cap [$grid getCapacity $layer $x $y]
      set use [$grid getUsage $layer $x $y]
      set capacity [expr {$capacity + $cap}]
      set demand [expr {$demand + $use}]
      if {$use > $cap} {
        set overflow [expr {$overflow + $use - $cap}]
        incr crowded
      }
    }
  }
  set usage [expr {$capacity > 0 ? 100.0 * $demand / $capacity : 0.0}]
  lappend lines [format "%-6s %10.0f %10.0f %7.1f%% %10.0f %8d" [$layer getName] $capacity $demand \
    $usage $overflow $crowded]
  lappend figures [format "overflow_%s %.0f" [$layer getName] $overflow]
}
write_lines $report_dir/${stage}_congestion.rpt $lines

write_lines $report_dir/${stage}.rpt $figures
puts [join $figures "\n"]
puts [join $lines "\n"]
