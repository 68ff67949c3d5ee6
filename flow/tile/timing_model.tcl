# Tile timing view

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(PNR_HOOKS)

# Read one corner's cells and the tile's layout
if {$::env(VIEW_LIB) eq ""} {
  error "views: no Liberty file for corner $::env(VIEW_CORNER)"
}
read_liberty $::env(VIEW_LIB)
read_db $::env(VIEW_SOURCE)

# Find out whether the layout is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Time the functional mode, on extracted wires with the tree propagated once
# the tile is routed, else on wires estimated from the placement with ideal
# clocks. The hand-off views take sign-off's parasitics of their corner.
read_constraints $routed
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} elseif {$routed} {
  extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Write the tile as one cell of a library named after the corner
write_timing_model -library_name olt_tile_$::env(VIEW_CORNER) -cell_name olt_tile $::env(VIEW_FILE)
puts "views: wrote the $::env(VIEW_CORNER) view of $::env(VIEW_SOURCE) to $::env(VIEW_FILE), [expr {$routed ? {routed} : {placed}}]"
