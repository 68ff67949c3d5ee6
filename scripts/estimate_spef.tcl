# Estimated parasitics of a level's layout

foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_db $::env(MEASURE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate the wires from the placement
puts "estimate: [llength [get_cells *]] cells of [[ord::get_db_block] getName] from $::env(MEASURE_ODB)"
estimate_parasitics -placement -spef_file $::env(MEASURE_SPEF)
puts "estimate: wrote $::env(MEASURE_SPEF)"
