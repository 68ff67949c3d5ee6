# Flat timing of the top with its tiles

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set name "${corner}_$mode"

# Read the views and both netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design olt_top
set tiles [get_cells -filter "ref_name == olt_tile" *]
puts "flat_timing: $name, [llength $tiles] tiles linked from $::env(FLAT_TILE_NETLIST)"
if {[llength $tiles] == 0} {
  error "flat_timing: the top instantiates no olt_tile"
}

# Read the sign-off constraints of the mode
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)

# Read the parasitics of each level
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
puts "flat_timing: parasitics from $::env(FLAT_TOP_SPEF) and, for each tile, $::env(FLAT_TILE_SPEF)"

# Report the worst paths
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report

# Report each named path, as FROM>TO cell patterns, with its slack
if {[info exists ::env(FLAT_PATHS)]} {
  foreach pair $::env(FLAT_PATHS) {
    lassign [split $pair >] from to
    report_checks -from [get_cells $from] -to [get_cells $to] -path_delay max -fields {slew capacitance fanout} \
      -digits 3 >> $report
    set paths [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max]
    if {[llength $paths] == 0} {
      error "flat_timing: no path from $from to $to"
    }
    puts "flat_timing: $name, path from $from to $to, slack [format %.3f [get_property [lindex $paths 0] slack]] ns"
  }
}

# Print the figures and fail on a negative slack
set setup [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts "FIGURE flat_${name}_wns [format %.3f $setup]"
puts "FIGURE flat_${name}_tns [format %.3f $tns]"
puts "FIGURE flat_${name}_hold [format %.3f $hold]"
puts "FIGURE flat_${name}_hold_tns [format %.3f $hold_tns]"
# Print the worst setup and hold of paths captured by each clock
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  foreach {delay label} {max setup min hold} {
    set paths [find_timing_paths -path_group $clock_name -path_delay $delay -group_path_count 1]
    if {[llength $paths] > 0} {
      puts "FIGURE flat_${name}_${clock_name}_$label [format %.3f [get_property [lindex $paths 0] slack]]"
    }
  }
}

if {$setup < 0 || $hold < 0} {
  puts "flat_timing: FAIL, negative slack at $name, paths in $report"
  exit 1
}
puts "flat_timing: PASS at $name"
