# Layout hooks for laypnr

# Build the clock trees through the design's own clock gates, which stay
# uncopied, with a bound on skew. Without the bound laypnr spends skew on
# timing.
proc build_clock_tree {cluster_size max_skew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -no_gate_clones
}

# Check a routed design anew and return its router markers and wiring faults
proc count_route_faults {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  set faults [check_wiring]
  puts "route: $markers router markers in $report, $faults wiring faults"
  expr {$markers + $faults}
}

# Extract the routed wires and hand them to the timer
proc extract_for_timing {rules} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules -for_timing
}
