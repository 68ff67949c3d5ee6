# Top floorplan

source $::env(FLOW_DIR)/common/stage.tcl

# Read the synthesized netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/common/scan.tcl

# Grid of the rows
set site_width 0.48
set row_height 3.78

proc snap {value step {mode nearest}} {
  set count [expr {$value / $step}]
  switch $mode {
    up { set count [expr {ceil($count - 1e-9)}] }
    down { set count [expr {floor($count + 1e-9)}] }
    default { set count [expr {round($count)}] }
  }
  expr {$step * $count}
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Find the tiles
# Tile t takes the t-th place in the order of the data flow: the north row
# from the inner corner eastwards, then the south row the same way. With
# fewer than six tiles S2 is dropped first, then N0.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "olt_tile"} {
    continue
  }
  if {![regexp {g_tile\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
    error "floorplan: tile [$inst getName] has no index in its name"
  }
  dict set tiles $index $inst
}
set tile_count [dict size $tiles]
if {$tile_count < 4 || $tile_count > 6} {
  error "floorplan: found $tile_count tiles, expected 4 to 6"
}
set places [lrange {N0 N1 N2 S0 S1 S2} 0 end]
if {$tile_count < 6} {
  set places [lsearch -all -inline -not $places S2]
}
if {$tile_count < 5} {
  set places [lsearch -all -inline -not $places N0]
}
set tile_at {}
foreach index [lsort -integer [dict keys $tiles]] place $places {
  dict set tile_at $place [dict get $tiles $index]
}
set north_places [lsearch -all -inline $places N*]
set south_places [lsearch -all -inline $places S*]
lassign [size_of [dict get $tiles 0]] tile_width tile_height

# Find the SRAMs
# The column holds them from the band upwards: carrier model, code model, then
# the dump ring from bank 0 to bank 3. A ring bank is named u_ring_N or sits
# under a generate index, as in g_bank[N].u_ring.
set srams {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match *u_mdl_carrier* $name]} {
    dict set srams 0 $inst
  } elseif {[string match *u_mdl_code* $name]} {
    dict set srams 1 $inst
  } elseif {[regexp {u_ring_(\d+)|\[(\d+)\]\.u_ring} $name -> bank generated_bank]} {
    dict set srams [expr {2 + ($bank eq "" ? $generated_bank : $bank)}] $inst
  } else {
    error "floorplan: SRAM $name has no place in the column"
  }
}
if {[dict size $srams] != 6} {
  error "floorplan: found [dict size $srams] SRAMs, expected 6"
}
set column [lmap key [lsort -integer [dict keys $srams]] { dict get $srams $key }]
set sram_gap $::env(SRAM_GAP)
set stacked [expr {3 * $sram_gap}]
set column_width 0.0
set sram_area 0.0
foreach inst $column {
  lassign [size_of $inst] sram_width sram_height
  set stacked [expr {$stacked + $sram_height}]
  set column_width [expr {max($column_width, $sram_width)}]
  set sram_area [expr {$sram_area + $sram_width * $sram_height}]
}

# Derive the outline from the areas
# The L holds the tiles at their own utilization and the top's cells and SRAMs
# at TOP_UTILIZATION. The top's cells are the scanned netlist grown by
# AREA_GROWTH for the clock tree, buffering and repair. The L is the bounding
# box less the notch.
set aspect $::env(TOP_ASPECT_RATIO)
set notch_x_share $::env(NOTCH_WIDTH_SHARE)
set notch_y_share $::env(NOTCH_HEIGHT_SHARE)
set channel $::env(TILE_CHANNEL)
set strip [snap $::env(SAMPLE_STRIP) $site_width up]
set tile_step [snap [expr {$tile_width + $channel}] $site_width up]
set scanned_cells [expr {[scanned_cell_area] - $tile_count * $tile_width * $tile_height - $sram_area}]
set grown_cells [expr {$scanned_cells * (1.0 + $::env(AREA_GROWTH) / 100.0)}]
set l_area [expr {$tile_count * $tile_width * $tile_height + ($grown_cells + $sram_area) / ($::env(TOP_UTILIZATION) / 100.0)}]
set box_area [expr {$l_area / (1.0 - $notch_x_share * $notch_y_share)}]
set width [snap [expr {sqrt($box_area * $aspect)}] $site_width up]
puts [format "floorplan: %d tiles of %.2f x %.2f um, top cells %.0f um2 scanned and %.0f um2 grown, SRAMs %.0f um2, L %.0f um2, box %.0f um2" \
  $tile_count $tile_width $tile_height $scanned_cells $grown_cells $sram_area $l_area $box_area]

# Widen the outline until the arrangement fits
# The north row stands against the north edge from the east, and the SRAM
# column stands on the notch in the pocket west of it. The south row stands in
# the east arm against the south edge, after the sample strip. The band
# between the rows must be at least BAND_MIN high, and the column must fit its
# SRAMs and four channels of SRAM_CHANNEL between the notch and the north
# edge.
set north_row [expr {[llength $north_places] * $tile_step - $channel}]
set south_row [expr {[llength $south_places] * $tile_step - $channel}]
while 1 {
  set height [snap [expr {$width / $aspect}] $row_height up]
  set notch_width [snap [expr {$notch_x_share * $width}] $site_width]
  set notch_height [snap [expr {$notch_y_share * $height}] $row_height]
  set pocket [expr {$width - $north_row - 2 * $::env(SRAM_SIDE_MIN)}]
  set band [expr {[snap [expr {$height - $tile_height}] $::env(GCELL_SIZE) down] - [snap $tile_height $::env(GCELL_SIZE) up]}]
  set column_space [expr {$height - $notch_height - $stacked - 4 * $::env(SRAM_CHANNEL)}]
  if {$notch_width + $strip + $south_row <= $width && $pocket >= $column_width && $band >= $::env(BAND_MIN) \
      && $column_space >= 0 && $notch_height <= $height - $tile_height - $::env(BAND_MIN)} {
    break
  }
  set width [expr {$width + $site_width}]
}
puts [format "floorplan: outline %.2f x %.2f um, notch %.2f x %.2f um, band %.2f um" $width $height $notch_width $notch_height $band]

# Keep the rows one row and ten sites inside the die, so that no rail lies
# on the die's edge, where half of it would be outside
set outline [list 0 $notch_height $notch_width $notch_height $notch_width 0 $width 0 $width $height 0 $height]
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core [list $margin_x [expr {$notch_height + $margin_y}] [expr {$notch_width + $margin_x}] [expr {$notch_height + $margin_y}] \
  [expr {$notch_width + $margin_x}] $margin_y [expr {$width - $margin_x}] $margin_y \
  [expr {$width - $margin_x}] [expr {$height - $margin_y}] $margin_x [expr {$height - $margin_y}]]
initialize_floorplan -site CoreSite -die_area $outline -core_area $core
source $::env(FLOW_DIR)/common/tracks.tcl
set_layers

# Give each tie cell one load
repair_tie_fanout [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout [get_lib_pins */sg13g2_tiehi/L_HI]

# Place the tiles
# The north row stands against the north edge with its pins facing south,
# the south row against the south edge, mirrored so that its pins face
# north. Both face the band. The tiles reach out to the die's edges, beyond
# the rows, so they are placed directly in the database. The edges that face
# the band end on the global router's gcell grid, because a gcell row that a
# tile covers for the most part keeps no free track and counts every wire
# along the tile's edge as overflow.
set gcell $::env(GCELL_SIZE)
set tile_south [snap [expr {$height - $tile_height}] $gcell down]
set south_row_y [expr {[snap $tile_height $gcell up] - $tile_height}]
set tile_box {}
foreach place [dict keys $tile_at] {
  set position [string index $place 1]
  if {[string index $place 0] eq "N"} {
    set x [snap [expr {$width - (3 - $position) * $tile_step + $channel}] $site_width down]
    set y $tile_south
    set orient R0
  } else {
    set x [expr {$notch_width + $strip + $position * $tile_step}]
    set y $south_row_y
    set orient MX
  }
  set inst [dict get $tile_at $place]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  dict set tile_box $place [list $x $y [expr {$x + $tile_width}] [expr {$y + $tile_height}]]
  set box [$inst getBBox]
  puts [format "floorplan: %s is %s at (%.2f, %.2f) to (%.2f, %.2f), %s" $place [$inst getName] \
    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] $orient]
}

# Keep the channels between neighbouring tiles free of the top's cells
set channel_widths {}
foreach row [list $north_places $south_places] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lassign [dict get $tile_box $west] - y_low west_edge y_high
    set east_edge [lindex [dict get $tile_box $east] 0]
    create_blockage -region [list $west_edge $y_low $east_edge $y_high]
    lappend channel_widths "$west-$east [format %.2f [expr {$east_edge - $west_edge}]]"
  }
}

# Stack the SRAMs
# The column stands in the pocket west of the north row, centred, in pairs of
# N under FS, back to back. Each pin edge faces a logic channel: the lowest
# SRAM faces a channel over the notch that opens into the band, the highest a
# strip under the dump pins at the north edge, the others the channels
# between the pairs. The column's height from the notch to the north edge,
# less the SRAMs and the back-to-back gaps, is shared equally by the four
# channels, but never below SRAM_CHANNEL. The SRAMs are stacked from the
# notch upwards on whole rows, so the channel over the notch, which carries
# the most wires, keeps its share and the north strip takes the rounding.
set sram_halo $::env(SRAM_HALO)
set pocket_east [lindex [dict get $tile_box [lindex $north_places 0]] 0]
set column_centre [expr {$pocket_east / 2.0}]
set sram_channel [expr {max($::env(SRAM_CHANNEL), ($height - $notch_height - $stacked) / 4.0)}]
set bottom_edge [expr {$notch_height + $sram_channel}]
set sram_box {}
for {set index 0} {$index < 6} {incr index} {
  set inst [lindex $column $index]
  lassign [size_of $inst] sram_width sram_height
  set flipped [expr {$index % 2}]
  set y [snap $bottom_edge $row_height up]
  set x [snap [expr {$column_centre - $sram_width / 2.0}] $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$flipped ? "MX" : "R0"}] -exact
  $inst setPlacementStatus FIRM
  dict set sram_box $index [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}]]
  set bottom_edge [expr {$y + $sram_height + ($flipped ? $sram_channel : $sram_gap)}]
  puts [format "floorplan: SRAM %s at (%.2f, %.2f), %s" [$inst getName] $x $y [expr {$flipped ? "MX" : "R0"}]]
}
set column_bottom [lindex [dict get $sram_box 0] 1]
set column_top [lindex [dict get $sram_box 5] 3]
if {$height - $column_top < $::env(SRAM_CHANNEL)} {
  error "floorplan: the SRAM column reaches up to $column_top um, too close to the north edge"
}

# Check the macros' places
source $::env(FLOW_DIR)/top/checks.tcl
check_macros

# Remove the rows under the macros and in the tile channels
# A row that touches a macro's edge would put its rail on the macro's Metal1
# obstruction, and a row just above or below an SRAM leaves too little p-well
# between the two n-wells, so rows keep ROW_HALO_Y clear of a macro. Beside
# one they keep ROW_HALO_X clear, because the SRAMs' wells and buried n-layer
# reach their sides, and the kit wants up to 3.2 um of p-well between them and
# a cell's n-well (NW.b1, NBL.c, NBL.d). Pieces narrower than one and a half
# channels go too, which takes out the tile channels and leaves the sample
# strip.
cut_rows -halo_width_x $::env(ROW_HALO_X) -halo_width_y $::env(ROW_HALO_Y) -row_min_width [expr {1.5 * $channel}]

# Keep a halo on each SRAM's pin edge only
# A pin edge is the bottom of an unflipped SRAM and the top of a flipped one.
# The halo keeps cells off the pins so that the router can reach them.
set channel_heights {}
dict for {index box} $sram_box {
  lassign $box x_low y_low x_high y_high
  if {$index % 2} {
    create_blockage -region [list $x_low $y_high $x_high [expr {$y_high + $sram_halo}]]
  } else {
    create_blockage -region [list $x_low [expr {$y_low - $sram_halo}] $x_high $y_low]
  }
}
# Keep the SRAMs' sides free of cells
# The gaps beside the column are the only way up and down past the SRAMs, so
# they carry the pin wires of the upper channels and take no cells.
foreach box [dict values $sram_box] {
  lassign $box x_low y_low x_high y_high
  create_blockage -region [list 0.0 $y_low $x_low $y_high]
  create_blockage -region [list $x_high $y_low $pocket_east $y_high]
}
foreach {lower upper} {1 2 3 4} {
  lappend channel_heights [format %.2f [expr {[lindex [dict get $sram_box $upper] 1] - [lindex [dict get $sram_box $lower] 3]}]]
}
lappend channel_heights [format %.2f [expr {$height - [lindex [dict get $sram_box 5] 3]}]]
set gap_heights {}
foreach {lower upper} {0 1 2 3 4 5} {
  lappend gap_heights [format %.2f [expr {[lindex [dict get $sram_box $upper] 1] - [lindex [dict get $sram_box $lower] 3]}]]
}

# Swap the flops for scan flops
swap_scan_flops

# Pins
# Port names are matched by pattern, and a port that no group takes stops the
# run.
proc port_list {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}
set sample_pins [port_list smp_*]
set core_pins [port_list {clk_core rst_core_n}]
set east_pins [port_list {epoch_tick clk_reg rst_reg_n reg_*}]
set north_pins [port_list dump_*]
set west_pins [port_list {scan_en test_mode scan_in* scan_out*}]
set grouped [concat $sample_pins $core_pins $east_pins $north_pins $west_pins]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $grouped} {
    error "floorplan: port [get_full_name $port] belongs to no pin group"
  }
}

# Place the sample bus and the core clock and reset at the inner corner
# The sample bus goes down the notch's east edge, beside the strip, and the
# clock and reset go west along its north edge. A pin's centre lies half its
# length inside the L, so that its shape does not reach into the notch.
set pin_pitch 4.2
set corner_space 10.0
set y [snap [expr {$notch_height - $corner_space}] 0.42 down]
foreach port $sample_pins {
  place_pin -pin_name $port -layer Metal3 -location [list [expr {$notch_width + 0.4}] $y] -pin_size {0.8 0.2}
  set y [expr {$y - $pin_pitch}]
}
set x [snap [expr {$notch_width - $corner_space}] $site_width down]
foreach port $core_pins {
  place_pin -pin_name $port -layer Metal2 -location [list $x [expr {$notch_height + 0.4}]] -pin_size {0.2 0.8}
  set x [expr {$x - 4 * $pin_pitch}]
}

# Place the other groups on their edges
# The register port and epoch tick take the east edge below the north row,
# the dump stream the north edge above the ring SRAMs, and the test ports the
# west edge beside the channel under the SRAM column.
set pin_margin 10.0
set east_low $pin_margin
foreach place $south_places {
  if {[lindex [dict get $tile_box $place] 2] > $width - 1.0} {
    set east_low [expr {$tile_height + $pin_margin}]
  }
}
set east_high [expr {$tile_south - $pin_margin}]
set west_low [expr {$notch_height + $pin_margin}]
set west_high [expr {$column_bottom - $pin_margin}]
lassign [dict get $sram_box 5] north_low - north_high -
set_io_pin_constraint -pin_names $east_pins -region right:$east_low-$east_high
set_io_pin_constraint -pin_names $north_pins -region top:$north_low-$north_high
set_io_pin_constraint -pin_names $west_pins -region left:$west_low-$west_high
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Report the floorplan
# The top's utilization counts its cells and SRAMs against the L less the
# tile footprints.
lassign [top_areas] cell_area sram_area top_area
set growth [expr {1.0 + $::env(AREA_GROWTH) / 100.0}]

set report [open $results/reports/2_1_floorplan.txt w]
foreach {label value} [list \
  tile_um [format "%.2f x %.2f" $tile_width $tile_height] \
  outline_um [format "%.2f x %.2f" $width $height] \
  notch_um [format "%.2f x %.2f" $notch_width $notch_height] \
  l_area_um2 [format %.0f [expr {$width * $height - $notch_width * $notch_height}]] \
  top_area_um2 [format %.0f $top_area] \
  box_area_um2 [format %.0f [expr {$width * $height}]] \
  band_east_um [format %.2f [expr {$tile_south - $tile_height - $south_row_y}]] \
  band_west_um [format %.2f [expr {$tile_south - $notch_height}]] \
  south_reach_um [format %.2f [expr {$tile_height - $notch_height}]] \
  pocket_um [format "0.00 to %.2f" $pocket_east] \
  sample_strip_um [format %.2f [expr {[lindex [dict get $tile_box S0] 0] - $notch_width}]] \
  tile_channels_um [join $channel_widths ", "] \
  sram_channels_um [join $channel_heights ", "] \
  sram_gaps_um [join $gap_heights ", "] \
  sram_over_notch_um [format %.2f [expr {$column_bottom - $notch_height}]] \
  sram_column_um [format "%.2f to %.2f" $column_bottom [lindex [dict get $sram_box 5] 3]] \
  cell_area_um2 [format %.0f $cell_area] \
  sram_area_um2 [format %.0f $sram_area] \
  utilization_target_pct $::env(TOP_UTILIZATION) \
  utilization_pct [format %.1f [expr {100.0 * ($cell_area + $sram_area) / $top_area}]] \
  utilization_grown_pct [format %.1f [expr {100.0 * ($cell_area * $growth + $sram_area) / $top_area}]]] {
  puts "floorplan: $label $value"
  puts $report "$label\t$value"
}
close $report

save_stage 2_1_floorplan
