# Macro placement
#
# Every macro has its signal pins on its west edge, so each keeps a pin channel
# on that side and is never turned by 90 degrees. The split banks stand in a
# row along the north edge and the merge banks along the south edge, both from
# the east edge inward. The tables stand one above the other at mid-height on
# the east edge, since both directions use them.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set split_banks {}
set merge_banks {}
set depth_tables {}
set stencil_tables {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      if {[string match -nocase *split* $name]} {
        lappend split_banks $name
      } elseif {[string match -nocase *merge* $name]} {
        lappend merge_banks $name
      } else {
        error "staging bank $name belongs to neither direction"
      }
    }
    fakeram7_256x34 {
      lappend depth_tables $name
    }
    fakeram_256x128 {
      lappend stencil_tables $name
    }
  }
}
foreach {group count} [list split_banks 8 merge_banks 8 depth_tables 1 stencil_tables 1] {
  if {[llength [set $group]] != $count} {
    error "expected $count in $group, found [llength [set $group]]"
  }
}

# The bank index in the instance name gives the byte lanes (bank k holds
# bytes 8k to 8k+7), and bank 0 stands at the west end of its row.
set split_banks [lsort -dictionary $split_banks]
set merge_banks [lsort -dictionary $merge_banks]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
}

# place_macro puts the pins on the M4 tracks, which can move a macro by part
# of a track. One that then crosses the core's edge goes back inward by whole
# track pitches.
proc place_in_core {name orientation x y} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($unit)}]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  place_macro -macro_name $name -orientation $orientation -location [list $x $y]
  set box [[$block findInst $name] getBBox]
  set over_top [expr {[$box yMax] / double($unit) - $core_y1}]
  set under_bottom [expr {$core_y0 - [$box yMin] / double($unit)}]
  if {$over_top > 1e-4 || $under_bottom > 1e-4} {
    [$block findInst $name] setPlacementStatus PLACED
  }
  if {$over_top > 1e-4} {
    set y [expr {$y - ceil($over_top / $pitch) * $pitch}]
    place_macro -macro_name $name -orientation $orientation -location [list $x $y]
  } elseif {$under_bottom > 1e-4} {
    set y [expr {$y + ceil($under_bottom / $pitch) * $pitch}]
    place_macro -macro_name $name -orientation $orientation -location [list $x $y]
  }
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Staging rows
# The north row stands as drawn (R0) and the south row is mirrored (MX), so in
# both rows the read data and write data pins, at the bottom of the drawn
# macro, face the core.
lassign [macro_size [lindex $split_banks 0]] bank_width bank_height
set bank_pitch [expr {ceil(($bank_width + $pin_channel) / $site_width) * $site_width}]
set east_bank_x [expr {floor(($core_x1 - $bank_width) / $site_width) * $site_width}]
for {set k 0} {$k < 8} {incr k} {
  set x [expr {$east_bank_x - (7 - $k) * $bank_pitch}]
  place_in_core [lindex $split_banks $k] R0 $x [expr {$core_y1 - $bank_height}]
  place_in_core [lindex $merge_banks $k] MX $x $core_y0
}

# Tables
# The stencil table stands above mid-height as drawn and the depth table below
# it mirrored, so both read ports face the tag compare between them. The gap
# is two row halos, which leaves no sliver of row between the two.
set stencil_table [lindex $stencil_tables 0]
set depth_table [lindex $depth_tables 0]
lassign [macro_size $stencil_table] stencil_width stencil_height
lassign [macro_size $depth_table] depth_width depth_height
set table_gap [expr {2 * $macro_row_halo}]
set stack_y [expr {($core_y0 + $core_y1 - $stencil_height - $depth_height - $table_gap) / 2}]
set stack_y [expr {round($stack_y / $row_height) * $row_height}]
place_in_core $depth_table MX [expr {floor(($core_x1 - $depth_width) / $site_width) * $site_width}] \
  $stack_y
place_in_core $stencil_table R0 [expr {floor(($core_x1 - $stencil_width) / $site_width) * $site_width}] \
  [expr {$stack_y + $depth_height + $table_gap}]

# Pin channels
# Rows stop a full pin channel short of each macro's sides (the taps step cuts
# them), so every channel is a keep-out that carries only the macro's pin
# wiring. Its read registers and hold buffers stand at the channel's mouth.
set macro_names [concat $split_banks $merge_banks $depth_tables $stencil_tables]
set boxes {}
foreach name $macro_names {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend boxes [list $name [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

# Every channel must stay clear of other macros and inside the core.
foreach box $boxes {
  lassign $box name x0 y0 x1 y1
  set channel_x0 [expr {$x0 - $pin_channel}]
  if {$channel_x0 < $core_x0 || $y0 < $core_y0 - 1e-3 || $y1 > $core_y1 + 1e-3 || $x1 > $core_x1 + 1e-3} {
    error "macro $name or its pin channel leaves the core"
  }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$other_name eq $name} {
      continue
    }
    if {$ox0 < $x1 - 1e-3 && $ox1 > $channel_x0 + 1e-3 && $oy0 < $y1 - 1e-3 && $oy1 > $y0 + 1e-3} {
      error "macro $other_name overlaps $name or its pin channel"
    }
  }
  puts [format "macro %s at %.3f %.3f %s" $name $x0 $y0 [[$block findInst $name] getOrient]]
}
