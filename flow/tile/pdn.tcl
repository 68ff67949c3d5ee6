# Tile power grid

source $::env(FLOW_DIR)/common/stage.tcl
load_stage 2_1_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails under the rows, joined to Metal4 stripes, which are the tile's
# supply pins. The stripes run up the full height of the die so that the top's
# Metal5 straps can land on them anywhere; they must stay upright for that.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal4
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 2.2 -pitch 50.4 -offset 25.2 -spacing 23.0 -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 Metal4}
pdngen

save_stage 2_2_pdn
