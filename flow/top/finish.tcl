# Top final database

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/checks.tcl
source $::env(FLOW_DIR)/top/corners.tcl
load_stage_corners 5_4_eco
set final $::env(FINAL_DIR)
file mkdir $final

# Check the routed database once more
global_connect
check_placement -verbose
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database, the DEF and the netlist
write_db $final/olt_top.odb
write_def $final/olt_top.def
write_verilog $final/olt_top.v

# Report the timing on the routed wires
read_spef $results/5_4_eco.spef
report_corners 6_final
