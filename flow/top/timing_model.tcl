# Top timing view

source $::env(FLOW_DIR)/common/stage.tcl

# Read one corner's cells, SRAMs and tiles, and the routed top
if {$::env(VIEW_LIB) eq ""} {
  error "views: no Liberty file for corner $::env(VIEW_CORNER)"
}
read_liberty $::env(VIEW_LIB)
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_SOURCE)

# Time the functional mode on the extracted wires, with the tree propagated.
# The hand-off views take sign-off's parasitics of their corner.
read_constraints 1
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(VIEW_FILE)].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Write the top as one cell of a library named after the corner
write_timing_model -library_name olt_top_$::env(VIEW_CORNER) -cell_name olt_top $::env(VIEW_FILE)
puts "views: wrote the $::env(VIEW_CORNER) view of $::env(VIEW_SOURCE) to $::env(VIEW_FILE)"
