# Pin placement
#
# The order file lists every port with its edge and layer. West pins are
# spread evenly over the whole west edge, north to south, and south pins over
# the west band of the south edge, which the merge row leaves free.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set west_pins {}
set south_pins {}
set stream [open $::env(PIN_ORDER)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge layer pin
  if {$layer ni [set ${edge}_pin_layers]} {
    error "pin $pin on $layer, outside the $edge edge's layers"
  }
  lappend ${edge}_pins [list $pin $layer]
}
close $stream

set port_count [llength [$block getBTerms]]
if {[llength $west_pins] + [llength $south_pins] != $port_count} {
  error "pin order lists [expr {[llength $west_pins] + [llength $south_pins]}] pins, the design has $port_count"
}

# Puts a coordinate on the nearest track of a layer.
proc on_track {layer coordinate axis} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "y"} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  set index [expr {round(($coordinate * $unit - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($unit)}]
}

lassign [list [expr {[[$block getDieArea] xMax] / double($unit)}] \
  [expr {[[$block getDieArea] yMax] / double($unit)}]] die_x1 die_y1

# West edge
set west_end 1.0
set west_step [expr {($die_y1 - 2 * $west_end) / [llength $west_pins]}]
set index 0
foreach entry $west_pins {
  lassign $entry pin layer
  set y [on_track $layer [expr {$die_y1 - $west_end - ($index + 0.5) * $west_step}] y]
  place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr index
}

# South edge, west band
set band_end $die_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_end [expr {min($band_end, [[$inst getBBox] xMin] / double($unit) - $pin_channel)}]
  }
}
set south_start 1.0
set south_step [expr {($band_end - 1.0 - $south_start) / [llength $south_pins]}]
set index 0
foreach entry $south_pins {
  lassign $entry pin layer
  set x [on_track $layer [expr {$south_start + ($index + 0.5) * $south_step}] x]
  place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}
puts [format "pins: %d west at %.3f um, %d south at %.3f um" \
  [llength $west_pins] $west_step [llength $south_pins] $south_step]
