# Counts of the routed layout

# Router violations by type, from the report that the router writes
proc drc_counts {path} {
  set counts [dict create]
  if {![file exists $path]} {
    error "the router wrote no violation report $path"
  }
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
      dict incr counts $type
    }
  }
  close $stream
  return $counts
}

# Signal nets with more than one pin and no wire at all
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}


# Overflowing grid cells of the global route. The router writes its congestion
# report only where demand exceeds capacity, so a missing report counts none.
proc congestion_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set count 0
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $stream
  return $count
}
