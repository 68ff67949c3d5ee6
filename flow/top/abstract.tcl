# Top abstract

read_db $::env(VIEW_SOURCE)

# Block each layer that the top uses over its whole outline, leaving the
# signal pins and the TopMetal2 supply stripes open to the chip
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)

# Return the die's outline as rectangles, one slab between each pair of
# corner heights, in microns
proc outline_rectangles {} {
  set points [lmap point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
    lmap value $point { ord::dbu_to_microns $value }
  }]
  set heights [lsort -real -unique [lmap point $points { lindex $point 1 }]]
  set count [llength $points]
  set rectangles {}
  foreach y_low [lrange $heights 0 end-1] y_high [lrange $heights 1 end] {
    set y [expr {($y_low + $y_high) / 2.0}]
    set crossings {}
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $points $index] x1 y1
      lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
      if {$x1 == $x2 && ($y1 > $y) != ($y2 > $y)} {
        lappend crossings $x1
      }
    }
    foreach {x_low x_high} [lsort -real $crossings] {
      lappend rectangles [list $x_low $y_low $x_high $y_high]
    }
  }
  return $rectangles
}

# Cut the blockages to the L
# The abstract blocks the whole bounding box, notch included, which would
# keep the chip's decimator out of the notch. Each blockage is replaced by
# the rectangles of the outline.
set box [[ord::get_db_block] getDieArea]
set full [format "RECT  %g %g %g %g ;" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]]
set cut [join [lmap rectangle [outline_rectangles] { format "RECT  %g %g %g %g ;" {*}$rectangle }] "\n     "]
set file [open $::env(VIEW_FILE)]
set text [read $file]
close $file
set blockages [regsub -all [string map {. \\.} $full] $text $cut text]
if {$blockages == 0} {
  error "views: no blockage over the whole outline ($full) in $::env(VIEW_FILE)"
}
set file [open $::env(VIEW_FILE) w]
puts -nonewline $file $text
close $file
puts "views: cut $blockages blockages to [llength [outline_rectangles]] rectangles of the outline"
puts "views: wrote the abstract of $::env(VIEW_SOURCE) to $::env(VIEW_FILE)"
