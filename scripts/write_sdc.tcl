# Hand-off constraints of one mode

set mode $::env(HANDOFF_MODE)
set file $::env(HANDOFF_FILE)

# Read the slow corner's cells and macros, the routed level and its parasitics
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode as sign-off reads it, with the tree built, so that every port
# budget counts from the mean clock arrival of this layout. The layout's
# settings of the test ports and the drivers must not leak in.
unset -nocomplain ::env(SDC_TEST_PORTS) ::env(SDC_DRIVERS)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts "write_sdc: read $::env(HANDOFF_SDC) in the $mode mode"

# Stop on gaps in the constraints
with_output_to_variable gaps { check_setup -verbose }
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "write_sdc: the $mode constraints leave gaps"
}

# Note the slack that the source gives, at every endpoint
proc slacks {} {
  lmap value [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]] {
    format %.4f $value
  }
}
proc endpoints {} {
  with_output_to_variable report {
    report_checks -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4
  }
  return $report
}
set source_slacks [slacks]
set source_endpoints [endpoints]
puts "write_sdc: source, setup [lindex $source_slacks 0] ns (total [lindex $source_slacks 1]), hold [lindex $source_slacks 2] ns (total [lindex $source_slacks 3]), [regexp -all -line {\((MET|VIOLATED)\)$} $source_endpoints] endpoint checks"

# Write the constraints aside
set part $file.part
write_sdc -digits 6 $part

# Read them back in a mode of their own, which starts empty, and compare
read_sdc -mode handoff $part
set_mode handoff
set written_slacks [slacks]
puts "write_sdc: written, setup [lindex $written_slacks 0] ns (total [lindex $written_slacks 1]), hold [lindex $written_slacks 2] ns (total [lindex $written_slacks 3])"
if {$written_slacks ne $source_slacks} {
  error "write_sdc: the written constraints give the $mode mode other slacks, $written_slacks against $source_slacks"
}
if {[endpoints] ne $source_endpoints} {
  error "write_sdc: the written constraints give some endpoint of the $mode mode another slack"
}

file rename -force $part $file
puts "write_sdc: wrote $file"
