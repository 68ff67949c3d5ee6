# Stage loading, saving and reports

set results $::env(RESULTS_DIR)
file mkdir $results/reports

# Read timing views of the slow corner
proc read_libraries {} {
  read_liberty $::env(SLOW_LIB)
  if {[info exists ::env(MACRO_SLOW_LIBS)]} {
    foreach lib $::env(MACRO_SLOW_LIBS) {
      read_liberty $lib
    }
  }
}

# Read the constraints and the kit's wire values. Once the clock tree is
# built, the port budgets count from its mean arrival at the registers.
# While the constraints are read, a query that matches nothing is an error.
proc read_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::stage_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::stage_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraints: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  foreach query $queries {
    rename ::$query {}
    rename ::stage_$query ::$query
  }
  if {$failed} {
    error $message
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
}

# Set the signal layers and the share of each layer that global routing keeps
proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer share} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
  if {[info exists ::env(SRAM_SIDE_ADJUSTMENTS)]} {
    adjust_sram_sides
  }
}

# Give the upright layers back beside each SRAM
# The wires of the channels between SRAMs pass the SRAMs only in the gaps
# beside them, where no cell needs Metal2 for its pins, so global routing
# keeps less there than elsewhere. A gap reaches from the SRAM to the nearest
# macro or die edge, at most SRAM_SIDE_REACH.
proc adjust_sram_sides {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(SRAM_SIDE_REACH)]
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set sides [list [list [expr {max([$die xMin], [$box xMin] - $reach)}] [$box xMin]] \
      [list [$box xMax] [expr {min([$die xMax], [$box xMax] + $reach)}]]]
    foreach side $sides {
      lassign $side x_low x_high
      foreach {layer share} $::env(SRAM_SIDE_ADJUSTMENTS) {
        set_global_routing_region_adjustment [lmap value [list $x_low [$box yMin] $x_high [$box yMax]] { ord::dbu_to_microns $value }] \
          -layer $layer -adjustment $share
      }
    }
  }
}

# Continue from an earlier stage's database
proc load_stage {name} {
  read_libraries
  read_db $::results/$name.odb
  read_constraints
  set_layers
}

# Write the database and a DEF of a stage
proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Report area and the timing at the slow corner
proc report_stage {name} {
  set report $::results/reports/$name.rpt
  estimate_parasitics -placement
  report_design_area > $report
  report_worst_slack -max -digits 3 >> $report
  report_tns -max -digits 3 >> $report
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  puts "$name: worst slack [format %.3f [sta::worst_slack -max]] ns, total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
}

# Stop on gaps in the constraints, open supply pins and an illegal placement
proc check_stage {name} {
  set report $::results/reports/$name.checks.rpt
  check_setup -verbose > $report
  if {[file size $report] > 0} {
    error "$name: the constraints leave gaps, listed in $report"
  }
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$name: $open supply pins are on no net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  check_placement -verbose
  puts "$name: constraints, supply pins and placement checked"
}
