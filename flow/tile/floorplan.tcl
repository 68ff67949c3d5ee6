# Tile floorplan

source $::env(FLOW_DIR)/common/stage.tcl

# Read the synthesized netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

# Size the die
# The tile's cells over its own rectangle are to be at the target utilization
# on the final layout. Scan flops, the clock tree, fanout buffers and repair
# add about AREA_GROWTH percent to the scanned netlist, so the die is sized
# from that, and the sizes are rounded down so that the die stays within the
# outline goal. Rows keep a margin from the die edge: two rows at the south edge
# for the pins, one row at the north edge and ten sites at the sides.
source $::env(FLOW_DIR)/common/scan.tcl
set site_width 0.48
set row_height 3.78
set margin_side [expr {10 * $site_width}]
set margin_south [expr {2 * $row_height}]
set margin_north $row_height

set scanned_area [scanned_cell_area]
set die_area [expr {$scanned_area * (1.0 + $::env(AREA_GROWTH) / 100.0) / ($::env(CORE_UTILIZATION) / 100.0)}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_width [expr {$site_width * floor((sqrt($die_area / $aspect) - 2 * $margin_side) / $site_width)}]
set core_height [expr {$row_height * floor(($aspect * sqrt($die_area / $aspect) - $margin_south - $margin_north) / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_side}]
set die_height [expr {$core_height + $margin_south + $margin_north}]
puts [format "floorplan: scanned cells %.0f um2, die %.2f x %.2f um, %.1f%% of it at placement" \
  $scanned_area $die_width $die_height [expr {100.0 * $scanned_area / ($die_width * $die_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_side $margin_south [expr {$margin_side + $core_width}] [expr {$margin_south + $core_height}]]
source $::env(FLOW_DIR)/common/tracks.tcl
set_layers

# Give each tie cell one load
repair_tie_fanout [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout [get_lib_pins */sg13g2_tiehi/L_HI]

# Group the pins along the south edge
# From west to east: chain 0 and scan_en, the control-bus inputs, the clock,
# the sample bus with the epoch bits, centred on the edge, the reset,
# ctl_rdata, and test_mode with chain 1. Groups keep one pitch free between
# them.
proc port_list {patterns {direction any}} {
  set names {}
  foreach port [get_ports $patterns] {
    if {$direction eq "any" || [get_property $port direction] eq $direction} {
      lappend names [get_full_name $port]
    }
  }
  lsort -dictionary $names
}
set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
set clock_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $data_inputs} {
    lappend clock_ports [get_full_name $port]
  }
}
set scan_inputs [port_list scan_in*]
set west_end [concat [lindex $scan_inputs 0] [string map {scan_in scan_out} [lindex $scan_inputs 0]] [port_list scan_en]]
set east_end [concat [port_list test_mode] [lrange $scan_inputs 1 end] [string map {scan_in scan_out} [lrange $scan_inputs 1 end]]]
set sample_group [port_list {smp_* epoch_*}]
set middle [list [port_list ctl_* input] $clock_ports $sample_group [port_list rst*] [port_list ctl_* output]]

set placed [concat $west_end {*}$middle $east_end]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    error "floorplan: port [get_full_name $port] belongs to no pin group"
  }
}

# Space the middle groups at one pitch, with the sample group's centre at the
# edge's centre
set pitch [expr {10 * $site_width}]
set x 0.0
set positions {}
foreach group $middle {
  foreach port $group {
    dict set positions $port $x
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x + $pitch}]
}
set sample_centre [expr {([dict get $positions [lindex $sample_group 0]] + [dict get $positions [lindex $sample_group end]]) / 2}]
set shift [expr {$site_width * round(($die_width / 2 - $sample_centre) / $site_width)}]
dict for {port x} $positions {
  place_pin -pin_name $port -layer Metal2 -location [list [expr {$x + $shift}] 0] -force_to_die_boundary
}

# Put the scan groups 40 sites in from the corners
set end_offset [expr {40 * $site_width}]
set x $end_offset
foreach port $west_end {
  place_pin -pin_name $port -layer Metal2 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
set x [expr {$die_width - $end_offset - ([llength $east_end] - 1) * $pitch}]
foreach port $east_end {
  place_pin -pin_name $port -layer Metal2 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
if {[dict get $positions [lindex $middle 0 0]] + $shift <= $end_offset + [llength $west_end] * $pitch} {
  error "floorplan: the pin groups do not fit on the south edge"
}

# Swap the flops for scan flops
set scan_step swap
source $::env(FLOW_DIR)/tile/scan.tcl

save_stage 2_1_floorplan
