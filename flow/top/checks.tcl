# Top layout checks

# Return 1 if a point lies inside the die's outline (ray cast to the east)
proc inside_die {x y} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set inside 0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * double($x2 - $x1) / ($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Return 1 if an edge of the die's outline passes through the open box.
# The outline is rectilinear, so an edge crosses the box exactly when it
# overlaps the box's interior in both directions.
proc outline_crosses {x_low y_low x_high y_high} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    if {max($x1, $x2) > $x_low && min($x1, $x2) < $x_high && max($y1, $y2) > $y_low && min($y1, $y2) < $y_high} {
      return 1
    }
  }
  return 0
}

# Check that the macros are fixed, unrotated, on the manufacturing grid,
# inside the die and clear of each other, and stop the run if one is not
proc check_macros {} {
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set faults {}
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x_low y_low x_high y_high
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if {$x_low % $grid || $y_low % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {![inside_die [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]] || [outline_crosses {*}$corners]} {
      lappend faults "$name is not inside the die"
    }
    foreach {other other_box} $boxes {
      lassign $other_box other_x_low other_y_low other_x_high other_y_high
      if {$x_low < $other_x_high && $x_high > $other_x_low && $y_low < $other_y_high && $y_high > $other_y_low} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $corners
  }
  if {[llength $faults] > 0} {
    error "checks: [llength $faults] macro faults: [join $faults {; }]"
  }
  puts "checks: [expr {[llength $boxes] / 2}] macros are fixed, unrotated, on the grid, inside the die and apart"
}

# Stop the run if an endpoint has no constraint
proc check_constrained {report} {
  check_setup -unconstrained_endpoints > $report
  set text [read [set file [open $report]]]
  close $file
  if {[regexp {(\d+) unconstrained endpoints?} $text -> count] && $count > 0} {
    error "checks: $count unconstrained endpoints, listed in $report"
  }
  puts "checks: every endpoint is constrained"
}

# Return the top's own cell area, its SRAM area and its share of the die,
# which is the die less the tile footprints, all in um2
proc top_areas {} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set count [llength $points]
  set twice_area 0.0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    set twice_area [expr {$twice_area + double($x1) * $y2 - double($x2) * $y1}]
  }
  set top_area [expr {abs($twice_area) / 2.0}]
  set cell_area 0.0
  set sram_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] eq "olt_tile"} {
      set top_area [expr {$top_area - $area}]
    } elseif {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set scale [expr {pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
  list [expr {$cell_area / $scale}] [expr {$sram_area / $scale}] [expr {$top_area / $scale}]
}

# Return 1 if a marker's box is a line on an edge of the die's outline
proc on_outline {x_low y_low x_high y_high} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    if {$y1 == $y2 && $y_low <= $y1 && $y_high >= $y1 && $y_high - $y_low <= 2 && \
        $x_low >= min($x1, $x2) && $x_high <= max($x1, $x2)} {
      return 1
    }
    if {$x1 == $x2 && $x_low <= $x1 && $x_high >= $x1 && $x_high - $x_low <= 2 && \
        $y_low >= min($y1, $y2) && $y_high <= max($y1, $y2)} {
      return 1
    }
  }
  return 0
}

# Return the router's markers in a report, and those of them that are only
# a port touching the notch
# The router takes the notch for an obstruction, so each pin on the notch's
# edges touches it along a line, and no wire can mend that. Sign-off's
# checker finds nothing there.
proc router_markers {report} {
  set markers 0
  set notch 0
  if {![file exists $report]} {
    return {0 0}
  }
  set file [open $report]
  set text [read $file]
  close $file
  set pattern {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
  foreach {- sources x_low y_low x_high y_high} [regexp -all -inline $pattern $text] {
    incr markers
    set box [lmap value [list $x_low $y_low $x_high $y_high] { ord::microns_to_dbu $value }]
    if {[regexp {obstruction:\s*$} $sources] && [on_outline {*}$box]} {
      incr notch
    }
  }
  list $markers $notch
}
