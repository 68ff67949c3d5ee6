# Top trial global route

source $::env(FLOW_DIR)/common/stage.tcl
load_stage 3_4_place

# Route globally, without saving the routes
global_route -congestion_report_file $results/reports/3_5_route_trial_congestion.rpt

# Time with the global routes' wires
estimate_parasitics -global_routing
set report $results/reports/3_5_route_trial.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
puts "3_5_route_trial: worst slack [format %.3f [sta::worst_slack -max]] ns, total negative slack [format %.3f [sta::total_negative_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"
