# Global route overflow

# Count overflowing tracks by layer
# The gcell grid holds the tracks of each layer and their use, so these totals equal the router's own congestion
# table. With a channel, every gcell of every layer is also written to it for the congestion picture.
proc global_route_overflow {layer_range {map_channel ""}} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "global route: the database holds no gcell grid"
  }
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  if {$map_channel ne ""} {
    puts $map_channel "x [$grid getGridX]"
    puts $map_channel "y [$grid getGridY]"
  }
  if {![regexp {^M(\d+)-M(\d+)$} $layer_range -> bottom top]} {
    error "global route: layer range $layer_range is not of the form M2-M7"
  }
  set counts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $bottom || [$layer getRoutingLevel] > $top} {
      continue
    }
    set name [$layer getName]
    set capacity 0
    set usage 0
    set tracks 0
    set gcells 0
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set cell_capacity [expr {int([$grid getCapacity $layer $x $y])}]
        set cell_usage [expr {int([$grid getUsage $layer $x $y])}]
        incr capacity $cell_capacity
        incr usage $cell_usage
        if {$cell_usage > $cell_capacity} {
          incr tracks [expr {$cell_usage - $cell_capacity}]
          incr gcells
        }
        if {$map_channel ne ""} {
          puts $map_channel "$name $x $y $cell_capacity $cell_usage"
        }
      }
    }
    lappend counts [list $name $capacity $usage $tracks $gcells]
  }
  return $counts
}

# Format the counts as a table
proc overflow_table {counts} {
  set lines [list [format "%-6s %10s %10s %9s %7s" layer capacity usage overflow gcells]]
  set total_tracks 0
  set total_gcells 0
  foreach row $counts {
    lassign $row name capacity usage tracks gcells
    lappend lines [format "%-6s %10d %10d %9d %7d" $name $capacity $usage $tracks $gcells]
    incr total_tracks $tracks
    incr total_gcells $gcells
  }
  lappend lines [format "%-6s %10s %10s %9d %7d" total "" "" $total_tracks $total_gcells]
  join $lines "\n"
}

# Sum the overflowing tracks
proc overflow_tracks {counts} {
  tcl::mathop::+ 0 {*}[lmap row $counts {lindex $row 3}]
}
