# Timing exceptions and their endpoints

set mode $::env(SIGNOFF_MODE)

# Read the views and both netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design olt_top
puts "exceptions: $mode mode, [llength [get_cells -filter {ref_name == olt_tile} *]] tiles linked"

# Note each exception as the constraints make it
# The commands are wrapped while the constraints are read, so that the list
# follows the constraints as written.
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND $args]
    uplevel 1 [list original_COMMAND {*}$args]
  }]
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command {}
  rename original_$command $command
}
if {[llength $exceptions] == 0} {
  error "exceptions: the constraints of $mode make no exception"
}

# Name a constraint's object, whether a clock or a pin, port or cell
proc object_name {object} {
  if {[catch {get_full_name $object} name]} {
    set name [get_name $object]
  }
  return $name
}

# Count the endpoints of each exception
# An exception's endpoints are those of the paths that match its -from,
# -through and -to, searched at the late edge, whatever the exception
# removes, with one path an endpoint.
set report [open $::env(EXCEPTIONS_REPORT) w]
set total 0
set index 0
foreach exception $exceptions {
  lassign $exception command arguments
  incr index
  set search {}
  set shown {}
  for {set position 0} {$position < [llength $arguments]} {incr position} {
    set word [lindex $arguments $position]
    if {$word in {-from -to -through}} {
      set objects [lindex $arguments [incr position]]
      lappend search $word $objects
      lappend shown "$word [lsort [lmap object $objects { object_name $object }]]"
    } else {
      lappend shown $word
    }
  }
  set endpoints {}
  set starts {}
  foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set endpoints [get_full_name [$path pin]] 1
    set start_pin [$path startpoint]
    set start_name [expr {[$start_pin instance] eq "NULL" ? [get_full_name $start_pin] : [get_full_name [$start_pin instance]]}]
    regsub {\$.*|\[.*} $start_name {} start
    dict incr starts $start
  }
  set count [dict size $endpoints]
  incr total $count
  set text [format "%2d %s %s: %d endpoints" $index $command [join $shown " "] $count]
  puts "exceptions: $text"
  puts $report $text
  puts $report "    worst paths start at: [lsort [dict keys $starts]]"
  foreach endpoint [lrange [lsort [dict keys $endpoints]] 0 9] {
    puts $report "    $endpoint"
  }
  if {$count > 10} {
    puts $report "    and [expr {$count - 10}] more"
  }
}
close $report
puts "exceptions: $index exceptions in $mode mode, $total endpoints in all"
puts "FIGURE exceptions_${mode} $index"
puts "FIGURE excepted_endpoints_${mode} $total"
