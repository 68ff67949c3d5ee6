# Functional ECO, patch and placement

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/eco/eco.tcl
source $::env(FLOW_DIR)/$::env(ECO_LEVEL)/corners.tcl
if {$::env(ECO_LEVEL) eq "top"} {
  source $::env(FLOW_DIR)/top/checks.tcl
}
source $::env(PNR_HOOKS)
load_stage_corners $::env(ECO_START)
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Time the start on the layout's own extraction
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corners eco_0_start

# Keep what the start has
remove_fillers
set start_names [lmap inst [$block getInsts] { $inst getName }]
set start_dead [dead_cells]
set before [net_pins]

# Apply the patch and sweep the cells that it leaves without loads
source $::env(ECO_PATCH)
global_route -start_incremental
set added [apply_patch $eco_cells $eco_pins $eco_endpoints]
global_connect
set removed [sweep_dead $start_dead]
set file [open $results/reports/eco_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

# Place the new cells beside the cones they serve, and route their nets
seed_places $added
place_new_cells $added
puts "eco: [drop_changed_wires $before] nets routed anew by the global router"
global_route -end_incremental
save_stage eco_1_patch
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/eco_1_patch.v

# Keep the start's cell names for the repair stage
set file [open $results/reports/eco_start_cells.txt w]
puts $file [join $start_names \n]
close $file
set file [open $results/reports/eco_start_dead.txt w]
puts $file [join $start_dead \n]
close $file

