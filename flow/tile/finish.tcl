# Tile final views

source $::env(FLOW_DIR)/common/stage.tcl
read_libraries
read_db $results/5_3_fill.odb
read_constraints 1

# Write the database, the DEF and the netlist without fill cells
set final $results/final
file mkdir $final
write_db $final/$::env(DESIGN).odb
write_def $final/$::env(DESIGN).def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/$::env(DESIGN).v
puts "finish: wrote the routed tile to $final"
