# Tile clock tree

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/tile/corners.tcl
source $::env(PNR_HOOKS)
source $::env(FLOW_DIR)/tile/port_tree.tcl
load_stage_corners 3_4_place 0
estimate_parasitics -placement

# Build the tree through the RTL's clock gates
# The gates stay as they are, so the channel gate drives the carrier, code,
# rotation, accumulator and snapshot gates and the register gates hang ahead
# of it. The kit's fanout limit of 8 binds the leaf clusters too.
build_clock_tree $::env(CTS_CLUSTER_SIZE) $::env(CTS_MAX_SKEW)
report_cts -out_file $results/reports/4_1_cts_tree.rpt

# Give the reset and scan enable balanced trees of their own
foreach port {rst_n scan_en} {
  balance_port_net $port $::env(CTS_CLUSTER_SIZE) sg13g2_buf_4
}
global_connect
detailed_placement
save_stage 4_1_cts

# Count port budgets from the tree's mean arrival, then repair
read_constraints 1
estimate_parasitics -placement
report_corners 4_1_cts
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
save_stage 4_cts
write_verilog $results/4_cts.v

# Report the timing at both corners
estimate_parasitics -placement
report_corners 4_cts
check_placement -verbose
