# Tile placement

source $::env(FLOW_DIR)/common/stage.tcl
load_stage 2_2_pdn
set density 0.60

# Place for wire length alone, to order the scan chains
global_placement -density $density
save_stage 3_1_place_scan

# Stitch the chains by location
set scan_step stitch
source $::env(FLOW_DIR)/tile/scan.tcl
save_stage 3_2_scan

# Buffer the ports, so that each switching port has its own cell
buffer_ports
global_connect

# Place anew for timing and routing room
global_placement -density $density -timing_driven -routability_driven
save_stage 3_3_place_gp

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
save_stage 3_4_place
write_verilog $results/3_4_place.v

# Timing at the slow corner
report_stage 3_4_place
check_stage 3_4_place
