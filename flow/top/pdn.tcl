# Top power grid

source $::env(FLOW_DIR)/common/stage.tcl
load_stage 2_1_floorplan

# Supply nets
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) both run from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of the top's own cells
# TopMetal2 stripes are the top's supply pins. TopMetal1 stripes run down
# from them to the Metal1 rails, and across the macros to their Metal5 straps.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Straps over the tiles
# Metal5 crosses the tiles' upright Metal4 stripes and meets TopMetal1 above.
# The straps span the tiles' supply pins, not their outlines, because a strap
# that reaches the die's edge beside a tile becomes a supply pin on Metal5.
define_pdn_grid -name tiles -macro -cells {^olt_tile$} -grid_over_pg_pins
add_pdn_stripe -grid tiles -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_connect -grid tiles -layers {Metal4 Metal5}
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# Straps over the SRAMs
# VDD! covers only the lower third of an SRAM and VDDARRAY! the rest, so the
# straps repeat every 20 um to land on both in either orientation.
define_pdn_grid -name srams -macro -cells {^RM_IHPSG13_} -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# Check that the grid is whole
check_power_grid -net VDD
check_power_grid -net VSS

# Check that every supply pin of every macro meets a via of the grid
# The vias of each net are sorted into 5 um columns by their left edge, and
# each pin shape is looked up in the columns it spans.
set block [ord::get_db_block]
set column [ord::microns_to_dbu 5.0]
set vias {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set key [list [$net getName] [[$via getBottomLayer] getName] [expr {[$box xMin] / $column}]]
      dict lappend vias $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set unreached {}
set pin_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    incr pin_count
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unreached "[$inst getName]/[[$iterm getMTerm] getName] (no net)"
      continue
    }
    set shapes 0
    set reached 0
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      incr shapes
      set hit 0
      for {set key [expr {([$rect xMin] - $column) / $column}]} {$key <= [$rect xMax] / $column && !$hit} {incr key} {
        set found [list [$net getName] [$layer getName] $key]
        if {![dict exists $vias $found]} {
          continue
        }
        foreach box [dict get $vias $found] {
          lassign $box x_low y_low x_high y_high
          if {$x_low < [$rect xMax] && $x_high > [$rect xMin] && $y_low < [$rect yMax] && $y_high > [$rect yMin]} {
            set hit 1
            break
          }
        }
      }
      incr reached $hit
    }
    if {$reached == 0} {
      lappend unreached "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]: $reached of $shapes shapes meet a via"
  }
}
if {[llength $unreached] > 0} {
  error "pdn: [llength $unreached] macro supply pins meet no via: [join $unreached {, }]"
}
puts "pdn: every one of $pin_count macro supply pins meets the grid"

save_stage 2_2_pdn
