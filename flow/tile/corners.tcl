# Two-corner sessions

# Load a stage with the slow and fast cells, timed with the tree propagated.
# Setup repair reads the slow corner and hold repair the fast one.
proc load_stage_corners {name {tree_built 1}} {
  define_corners slow fast
  read_liberty -corner slow $::env(SLOW_LIB)
  read_liberty -corner fast $::env(FAST_LIB)
  read_db $::results/$name.odb
  read_constraints $tree_built
  set_layers
}

# Report setup at the slow corner and hold at the fast one
proc report_corners {name} {
  set report $::results/reports/$name.rpt
  report_design_area > $report
  report_worst_slack -max -digits 3 >> $report
  report_tns -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_tns -min -digits 3 >> $report
  report_clock_skew -setup -digits 3 >> $report
  report_checks -path_delay max -scene slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -path_delay min -scene fast -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts [format "%s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $name \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# Stop unless setup and hold miss by no more than a margin, in ns
proc check_slack {name margin} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {$setup < -$margin || $hold < -$margin} {
    error [format "%s: setup %.3f ns, hold %.3f ns, over the margin of %.3f ns" $name $setup $hold $margin]
  }
}
