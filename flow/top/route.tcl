# Top routing

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/checks.tcl
source $::env(FLOW_DIR)/top/corners.tcl
load_stage_corners 4_cts
set block [ord::get_db_block]

# Protect the tile pins from antenna charge
# The tile's abstract states no antenna values, so the router and the checks
# see neither the gates behind a tile input nor the wire that a tile output
# adds to the gates it drives. Each tile input and each gate that a tile
# drives gets a diode beside it. A reset or scan enable tree is held
# dont_touch, and is let go only while its diode is connected.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set protected {}
proc add_diode {net x y} {
  global block diode_master protected
  set diode [odb::dbInst_create $block $diode_master "tile_antenna_[llength $protected]"]
  $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
  $diode setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  $diode setDoNotTouch 1
  lappend protected $diode
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set guarded {}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "olt_tile"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "INPUT"} {
      add_diode $net {*}[pin_centre $iterm]
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {[$load getIoType] ne "INPUT" || [[$gate getMaster] isBlock] || [dict exists $guarded $load]} {
        continue
      }
      dict set guarded $load 1
      add_diode $net {*}[pin_centre $load]
    }
  }
}
puts "route: [llength $protected] diodes beside tile inputs and the gates that tiles drive"
global_connect
detailed_placement
check_placement -verbose

# Route globally, with no overflow allowed
global_route -congestion_report_file $results/reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_corners 5_1_grt_before_repair

# Repair on the global routes' wires
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_corners 5_1_grt
check_sram_clocks
save_stage 5_1_grt

# Fill the rows with plain fill cells, which stay clean under the router,
# unlike the decap cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route in detail, and stop on any marker or antenna violation left. A
# failed route is kept under another name, since make deletes the targets.
set drc_report $results/reports/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
lassign [router_markers $drc_report] markers notch_markers
set antenna_nets [check_antennas -report_file $results/reports/5_2_route_antenna.rpt]

# Repair antennas that detailed routing made
# A detailed route can run a net longer on one layer than its global route,
# past the margin that the antenna repair kept. The fill makes room for the
# new diodes and comes back afterwards, and the router then mends only the
# nets that changed.
# The repair leaves nets under dont_touch alone, such as the scan enable
# tree, so each gate that such a net still overloads gets a diode of its own.
proc violating_pins {report} {
  set pins {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set current $pin
    } elseif {[string match *VIOLATED* $line] && $current ni $pins} {
      lappend pins $current
    }
  }
  close $file
  return $pins
}
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
  puts "route: antenna round $round on $antenna_nets nets"
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
  foreach pin [violating_pins $results/reports/5_2_route_antenna.rpt] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
      puts "route: diode beside $pin"
      add_diode [$iterm getNet] {*}[pin_centre $iterm]
    }
  }
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  lassign [router_markers $drc_report] markers notch_markers
  set antenna_nets [check_antennas -report_file $results/reports/5_2_route_antenna.rpt]
}
if {$markers > $notch_markers || $antenna_nets > 0} {
  save_stage 5_2_route_failed
  error "route: the router left [expr {$markers - $notch_markers}] violations ($drc_report) and $antenna_nets antenna violations"
}
puts "route: $notch_markers markers are ports touching the notch, and are left out"
puts "route: no router or antenna violations"
save_stage 5_route

# Time the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_corners 5_route
check_sram_clocks
