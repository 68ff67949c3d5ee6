# Top clock tree

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/top/checks.tcl
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(PNR_HOOKS)
load_stage_corners 3_4_place 0
estimate_parasitics -placement
set block [ord::get_db_block]
set fanout $::env(CTS_FANOUT)

# Build both clock trees
# The tile views carry the tile's own insertion delay, so the builder clocks
# the tile pins that much ahead of the top's registers. The SRAM clock pins
# sit in the gated subtrees of the model feeder and the dump ring, next to
# their read registers.
build_clock_tree $fanout $::env(CTS_MAX_SKEW)
report_cts -out_file $results/reports/4_1_cts_tree.rpt
read_constraints 1
estimate_parasitics -placement

# Return the number of input pins on a net
proc load_count {net} {
  llength [lsearch -all [lmap iterm [$net getITerms] { $iterm getIoType }] INPUT]
}

# Remove tree cells that drive nothing, from a net upwards
proc prune_tree {net} {
  while {[load_count $net] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Hang an SRAM's clock pins higher in its subtree until they arrive a lead
# ahead of its earliest read register, since routing moves both by tens of
# picoseconds. Only nets of the pins' own polarity with room under the
# fanout limit take them, and the climb ends below the clock gate.
proc lift_sram_clock {sram clocks registers fanout lead} {
  set net [[lindex $clocks 0] getNet]
  set inverted 0
  while {1} {
    lassign [sram_clock_arrivals $clocks $registers] sram_arrival register_arrival
    if {$sram_arrival <= $register_arrival - $lead} {
      return
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      break
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]

    # Stay below the clock gate, whose output would slow its whole subtree
    set above [net_driver $net]
    if {$above eq "NULL" || [string match "*dbBTerm*" $above] ||
        ![regexp {^sg13g2_(buf|inv)_} [[[$above getInst] getMaster] getName]]} {
      break
    }
    if {$inverted || [load_count $net] + [llength $clocks] > $fanout} {
      continue
    }
    set old [[lindex $clocks 0] getNet]
    foreach iterm $clocks {
      $iterm disconnect
      $iterm connect $net
    }
    prune_tree $old
    estimate_parasitics -placement
    puts [format "cts: %s clock moved up to %s, %.3f ns against its read registers' %.3f ns" [$sram getName] \
      [$net getName] [lindex [sram_clock_arrivals $clocks $registers] 0] $register_arrival]
  }
  puts "cts: no net above [$sram getName]'s clock pins gives them the lead on its read registers"
}

# Repeat the pass, because an SRAM whose pins join a net already taken by
# another slows that one's arrival
for {set pass 0} {$pass < 3} {incr pass} {
  foreach entry [sram_read_registers] {
    lift_sram_clock {*}$entry $fanout $::env(CTS_SRAM_LEAD)
  }
}

# Return the buffers behind a net and the pins that they and the net drive.
# An inverter on the way stops the run.
proc buffered_loads {net} {
  set buffers {}
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        error "cts: [$inst getName] inverts [$net getName], and a tree of buffers would leave it as a load"
      } else {
        lappend loads $iterm
      }
    }
  }
  list $buffers $loads
}

# Split located pins into a given number of groups of near equal size,
# cutting the wider side of each box in turn
proc split_points {points groups} {
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set lower [expr {$groups / 2}]
  set cut [expr {round(double([llength $sorted]) * $lower / $groups)}]
  concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
         [split_points [lrange $sorted $cut end] [expr {$groups - $lower}]]
}

# Replace the buffers on a net with a tree of equal depth
# Each level clusters its pins by place, at most fanout to a cluster, and
# drives each cluster from a buffer at its centre, until one buffer is left
# to hang on the net itself. The lowest level uses leaf_master, the others
# upper_master. The tree is marked dont_touch, because the repairs would
# otherwise take its buffers out and string new ones in series.
proc build_buffer_tree {net prefix fanout leaf_master upper_master} {
  set block [ord::get_db_block]
  lassign [buffered_loads $net] buffers loads
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }

  set points {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set tree {}
  set level 0
  while {$level == 0 || [llength $points] > 1} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_master : $upper_master}]]
    incr level
    set groups [split_points $points [expr {([llength $points] + $fanout - 1) / $fanout}]]
    set points {}
    foreach group $groups {
      set name "${prefix}_tree_${level}_[llength $points]"
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "${name}_net"]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm X] connect $output
      [$buffer findITerm A] connect $net
      lappend points [list [$buffer findITerm A] $x $y]
      lappend tree $buffer $output
    }
  }
  foreach object [concat $net $tree] {
    $object setDoNotTouch 1
  }
  puts "cts: [$net getName] drives [llength $loads] pins through $level levels, in place of [llength $buffers] buffers"
}

# Give the core reset and scan_en balanced trees
# The core reset's root is the reset synchronizer's test multiplexer, found
# back from a tile's rst_n through the repair buffers. The register port's
# reset has under a hundred loads and keeps its repair buffers.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "olt_tile"} {
    set tile $inst
    break
  }
}
set reset_net [[$tile findITerm rst_n] getNet]
while {1} {
  set driver [net_driver $reset_net]
  if {$driver eq "NULL" || [string match "*dbBTerm*" $driver] || \
      ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set reset_net [[[$driver getInst] findITerm A] getNet]
}
build_buffer_tree $reset_net core_reset $fanout sg13g2_buf_4 sg13g2_buf_8
build_buffer_tree [[$block findBTerm scan_en] getNet] scan_en $fanout sg13g2_buf_4 sg13g2_buf_8
global_connect
detailed_placement
save_stage 4_1_cts

# Repair slew and load, setup at the slow corner and hold at both
estimate_parasitics -placement
report_corners 4_1_cts
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect
save_stage 4_cts

# Timing, the SRAM clocks and the placement
estimate_parasitics -placement
report_corners 4_cts
check_sram_clocks
check_placement -verbose
check_constrained $results/reports/4_cts_unconstrained.rpt
