# Functional ECO, repair and routing

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/eco/eco.tcl
source $::env(FLOW_DIR)/$::env(ECO_LEVEL)/corners.tcl
if {$::env(ECO_LEVEL) eq "top"} {
  source $::env(FLOW_DIR)/top/checks.tcl
}
source $::env(PNR_HOOKS)
load_stage_corners eco_1_patch
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set file [open $results/reports/eco_start_cells.txt]
set start_names [split [string trim [read $file]] \n]
close $file
set before [net_pins]

# Repair what the patch breaks. Every start cell is kept as it is, neither
# resized nor moved, and so is every net that no new cell touches, so repair
# sizes the new cells and buffers the new cones' nets alone. The setup margin
# covers the gap between the flow's estimates and sign-off's extraction on
# the new cones' long wires.
estimate_parasitics -global_routing
report_corners eco_1_patch
set start {}
foreach name $start_names {
  dict set start $name 1
}
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend start_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [llength $held_nets] nets that no new cell touches are held"
set statuses [lock_others [new_instances $start_names]]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_remap -copy_registers off
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Buffer the long wires that logic gates drive on the worst path into each
# patched register, and on a path that the level names
source $::env(ECO_PATCH)
set buffered 0
foreach endpoint $eco_endpoints {
  incr buffered [buffer_slow_nets {} [lindex $endpoint 0] $::env(ECO_BUFFER_SLEW) $::env(ECO_BUFFER_CAP) \
    $::env(ECO_BUFFER_CELL) eco_buffer_endpoint]
}
if {[info exists ::env(ECO_BUFFER_FROM)]} {
  incr buffered [buffer_slow_nets $::env(ECO_BUFFER_FROM) $::env(ECO_BUFFER_TO) $::env(ECO_BUFFER_SLEW) \
    $::env(ECO_BUFFER_CAP) $::env(ECO_BUFFER_CELL)]
}
puts "eco: $buffered long wires buffered at their drivers"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves -copy_registers off
detailed_placement
puts "eco: [drop_changed_wires $before] nets routed anew after repair"
global_route -end_incremental
estimate_parasitics -global_routing
report_corners eco_2_repair

# Protect the gates of the new long nets
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
restore_statuses $statuses
foreach inst $start_cells {
  $inst setDoNotTouch 0
}
save_stage eco_2_repair

# Fill the rows and route in detail
filler_placement $fill_cells
global_connect
check_placement -verbose
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $results/reports/eco_3_route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)

# Check the router's markers, the wiring and the antennas. At the top the
# router takes the notch for an obstruction, so each pin on the notch's edges
# leaves a marker that sign-off's checker does not share.
if {$::env(ECO_LEVEL) eq "top"} {
  lassign [router_markers $results/reports/eco_3_route_drc.rpt] markers notch_markers
  set faults [expr {$markers - $notch_markers}]
} else {
  set faults [count_route_faults $results/reports/eco_3_fill_drc.rpt]
}
set antennas [check_antennas -report_file $results/reports/eco_3_antennas.rpt]
save_stage $::env(ECO_OUT)
if {$faults > 0 || $antennas > 0} {
  error "eco: the routed $::env(ECO_LEVEL) has $faults routing faults and $antennas antenna violations"
}

# Report the changes and the timing on extracted wires
set count 0
foreach inst [new_instances $start_names] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr count
  }
}
puts "eco: $count cells added against the start, fill aside"
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
if {$::env(ECO_LEVEL) eq "top"} {
  write_spef $results/$::env(ECO_OUT).spef
}
report_corners eco_3_route
