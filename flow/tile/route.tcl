# Tile routing

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/tile/corners.tcl
source $::env(PNR_HOOKS)
load_stage_corners 4_cts

# Route on the gcell grid
# The route stops on overflow, so a crowded placement never reaches the
# detailed router.
global_route -congestion_report_file $results/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 5_1_grt_before

# Repair on the global routes, then route the moved cells again
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
global_route -congestion_report_file $results/reports/5_1_congestion.rpt
estimate_parasitics -global_routing

# Protect the gates of long nets
repair_antennas sg13g2_antennanp -ratio_margin 10
global_connect
check_antennas -report_file $results/reports/5_1_antennas.rpt
save_stage 5_1_grt
report_corners 5_1_grt

# Route in detail only with timing nearly met, within 1% of the period
check_slack 5_1_grt [expr {0.01 * [get_property [get_clocks clk_core] period]}]

# Route in detail
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $results/reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)
save_stage 5_2_route

# Fill the rows with plain fill cells, because decap cells break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Check the router's markers, the wiring and the antennas
set faults [count_route_faults $results/reports/5_3_fill_drc.rpt]
set antennas [check_antennas -report_file $results/reports/5_3_antennas.rpt]
save_stage 5_3_fill
if {$faults > 0 || $antennas > 0} {
  error "route: the routed tile has $faults routing faults and $antennas antenna violations"
}

# Report the timing on extracted wires at both corners
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corners 5_3_fill
