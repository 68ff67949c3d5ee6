# Tile timing view

source $::env(FLOW_DIR)/common/stage.tcl

# Read one corner's cells and the tile's layout
if {$::env(VIEW_LIB) eq ""} {
  error "views: no Liberty file for corner $::env(VIEW_CORNER)"
}
read_liberty $::env(VIEW_LIB)
read_db $::env(VIEW_SOURCE)

# Time the layout's functional mode with wires estimated from the placement
read_constraints
estimate_parasitics -placement

# Write the tile as one cell of a library named after the corner
write_timing_model -library_name olt_tile_$::env(VIEW_CORNER) -cell_name olt_tile $::env(VIEW_FILE)
puts "views: wrote the $::env(VIEW_CORNER) view of $::env(VIEW_SOURCE) to $::env(VIEW_FILE)"
