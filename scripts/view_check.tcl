# Port timing of the top, from its view or flat

set design $::env(VIEW_CHECK_DESIGN)
set corner $::env(VIEW_CHECK_CORNER)

# Read the view under a wrapper, or both netlists with their parasitics
if {$design eq "view"} {
  read_liberty $::env(VIEW_CHECK_VIEW)
  read_verilog $::env(VIEW_CHECK_WRAPPER)
  link_design olt_top_view

  # Derate the view's delays as the chip will, when asked to. Its checks
  # already hold the block's derates.
  if {$::env(VIEW_CHECK_DERATE) ne ""} {
    lassign $::env(VIEW_CHECK_DERATE) early late
    set_timing_derate -cell_delay -early $early
    set_timing_derate -cell_delay -late $late
    puts "view_check: $corner view, cell delays derated by $early and $late"
  }
} else {
  foreach lib $::env(VIEW_CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEW_CHECK_TILE_NETLIST)
  read_verilog $::env(VIEW_CHECK_TOP_NETLIST)
  link_design olt_top
  set tiles [get_cells -filter "ref_name == olt_tile" *]
  if {[llength $tiles] == 0} {
    error "view_check: the top instantiates no olt_tile"
  }
  read_spef $::env(VIEW_CHECK_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(VIEW_CHECK_TILE_SPEF)
  }
  puts "view_check: $corner flat, [llength $tiles] tiles, parasitics from $::env(VIEW_CHECK_TOP_SPEF) and $::env(VIEW_CHECK_TILE_SPEF)"

  # Take the functional mode's derates and case analysis from the constraints
  # that the view was written from. Read with the tree taken as unbuilt, the
  # port budgets name no register, so the ports below can be set anew.
  set ::env(SIGNOFF_MODE) func
  set ::env(SDC_DRIVERS) 0
  set ::clock_tree_built 0
  read_sdc $::env(VIEW_CHECK_SDC)
}

# Time every port from the clock edge at its clock port, on the tree
# The view's clocks may take any period, since it drops out of every figure
# below, and the uncertainty is left to the chip.
set clocks [lsort -unique [lmap arc [concat $::env(VIEW_CHECK_INPUTS) $::env(VIEW_CHECK_OUTPUTS)] { lindex [split $arc @] 1 }]]
foreach clock $clocks {
  if {$design eq "view"} {
    create_clock -name $clock -period 10.0 [get_ports $clock]
  }
  set_propagated_clock [get_clocks $clock]
  set_clock_uncertainty 0 [get_clocks $clock]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_input_transition $::env(VIEW_CHECK_SLEW) [all_inputs]
set_load $::env(VIEW_CHECK_LOAD) [all_outputs]

# Find the worst path through a port, or stop
proc worst_path {delay direction port} {
  set ends [find_timing_paths $direction [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "view_check: no $delay path $direction $port in the $::design timing at $::corner"
  }
  lindex $ends 0
}

# Setup and hold asked at each input, counted before and after its clock edge
foreach arc $::env(VIEW_CHECK_INPUTS) {
  lassign [split $arc @] port clock
  set_input_delay 0 -clock $clock [get_ports $port]
  set setup [worst_path max -from $port]
  set hold [worst_path min -from $port]
  set period [get_property [get_clocks $clock] period]
  puts [format "ARC %s setup %.4f %s" $arc [expr {$period - [get_property $setup slack]}] [get_full_name [get_property $setup endpoint]]]
  puts [format "ARC %s hold %.4f %s" $arc [expr {-[get_property $hold slack]}] [get_full_name [get_property $hold endpoint]]]
}

# Latest and earliest output after its clock edge
foreach arc $::env(VIEW_CHECK_OUTPUTS) {
  lassign [split $arc @] port clock
  set_output_delay 0 -clock $clock [get_ports $port]
  set late [worst_path max -to $port]
  set early [worst_path min -to $port]
  puts [format "ARC %s late %.4f %s" $arc [get_property $late arrival] [get_full_name [get_property $late startpoint]]]
  puts [format "ARC %s early %.4f %s" $arc [get_property $early arrival] [get_full_name [get_property $early startpoint]]]
}
puts "view_check: $corner $design timing done"
