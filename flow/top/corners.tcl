# Top two-corner sessions

# Load a stage with the slow and fast views of the cells, SRAMs and tiles.
# Setup repair reads the slow corner and hold repair both.
proc load_stage_corners {name {tree_built 1}} {
  define_corners slow fast
  read_liberty -corner slow $::env(SLOW_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  read_liberty -corner fast $::env(FAST_LIB)
  foreach lib $::env(MACRO_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $::results/$name.odb
  read_constraints $tree_built
  set_layers
}

# Report setup at the slow corner, hold at both, the clock tree and the limits
proc report_corners {name} {
  set report $::results/reports/$name.rpt
  report_design_area > $report
  report_worst_slack -max -digits 3 >> $report
  report_tns -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_tns -min -digits 3 >> $report
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -include_internal_latency -digits 3 >> $report
    report_clock_skew -scenes $corner -include_internal_latency -digits 3 >> $report
  }
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
  report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts [format "%s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $name \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# Return the clock arrival at a pin at the slow corner, in ns
proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Return each SRAM with the clock pins it uses and the registers that take
# its read data straight from an output pin
proc sram_read_registers {} {
  set found {}
  foreach sram [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
      continue
    }
    set clocks {}
    set registers {}
    foreach iterm [$sram getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {A_CLK B_CLK}} {
        lappend clocks $iterm
      }
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] findMTerm CLK] ne "NULL"} {
          lappend registers [$load getInst]
        }
      }
    }
    lappend found [list $sram $clocks $registers]
  }
  return $found
}

# Return the latest clock arrival at an SRAM's clock pins and the earliest
# at its read registers, in ns
proc sram_clock_arrivals {clocks registers} {
  set sram_arrival [tcl::mathfunc::max {*}[lmap iterm $clocks {
    clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]]
  set register_arrival [tcl::mathfunc::min {*}[lmap register $registers {
    clock_arrival "[$register getName]/CLK"
  }]]
  list $sram_arrival $register_arrival
}

# Stop the run if an SRAM's clock arrives after any of its read registers'
proc check_sram_clocks {} {
  set late {}
  foreach entry [sram_read_registers] {
    lassign $entry sram clocks registers
    if {[llength $registers] == 0} {
      lappend late "[$sram getName] has no read registers"
      continue
    }
    lassign [sram_clock_arrivals $clocks $registers] sram_arrival register_arrival
    puts [format "checks: %s clock at %.3f ns, its %d read registers from %.3f ns" \
      [$sram getName] $sram_arrival [llength $registers] $register_arrival]
    if {$sram_arrival > $register_arrival} {
      lappend late [format "%s by %.3f ns" [$sram getName] [expr {$sram_arrival - $register_arrival}]]
    }
  }
  if {[llength $late] > 0} {
    error "checks: SRAM clocks arrive after their read registers: [join $late {, }]"
  }
  puts "checks: every SRAM clock arrives no later than its read registers"
}
