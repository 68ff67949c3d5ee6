# Power of the top with its tiles over one window of a testbench run

# Read the views and both netlists
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design olt_top
set tiles [get_cells -filter "ref_name == olt_tile" *]
puts "power: [llength $tiles] tiles linked from $::env(POWER_TILE_NETLIST)"

# Read the functional constraints and the parasitics of each level
set ::clock_tree_built $::env(POWER_CLOCK_TREE)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}

# Annotate the activity of the window
read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_FROM) -end_time $::env(POWER_TO) $::env(POWER_VCD)
puts "power: activity from $::env(POWER_VCD) under $::env(POWER_SCOPE)"

# Report the groups, the macros one by one and every cell for the share of each level
set macros [get_cells -filter "ref_name =~ $::env(POWER_MACROS)" *]
report_power -format json > $::env(POWER_REPORT).json
report_power > $::env(POWER_REPORT).rpt
report_power -instances $macros -format json > $::env(POWER_REPORT)_macros.json
if {![info exists ::env(POWER_CELLS)] || $::env(POWER_CELLS)} {
  report_power -instances [get_cells -hierarchical -filter "is_hierarchical == false" *] -format json \
    > $::env(POWER_REPORT)_cells.json
}
puts "power: [llength $macros] macros reported apart, reports in $::env(POWER_REPORT).*"
