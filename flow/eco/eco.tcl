# Functional ECO on a routed database

# Return each signal net's pins with their cells' places
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Return the net on an instance's pin, making one if the pin is open
proc pin_net {inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: the patch names $inst_name, which the database lacks"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_[regsub -all {[^A-Za-z0-9]+} "$inst_name $pin_name" _]]
    $iterm connect $net
  }
  return $net
}

# Return the net that the core reads from an input port. The flow buffers
# every port, and a new load must not join the port's own net ahead of its
# buffer.
proc port_core_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: the patch names port $name, which the database lacks"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Resolve one reference of the patch to a net of the database
proc patch_net {ref} {
  set block [ord::get_db_block]
  switch [lindex $ref 0] {
    new {
      set net [$block findNet [lindex $ref 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $ref 1]]
      }
      return $net
    }
    leaf {
      return [pin_net [lindex $ref 1] [lindex $ref 2]]
    }
    port {
      return [port_core_net [lindex $ref 1]]
    }
    net {
      set net [$block findNet [lindex $ref 1]]
      if {$net eq "NULL"} {
        error "eco: the patch reuses net [lindex $ref 1], which the database lacks"
      }
      return $net
    }
  }
  error "eco: unknown reference $ref"
}

# Create the patch's cells and nets, and move each changed register's pin
# to its new cone. Leaf nets are resolved before any pin moves, so that a
# cone reads the registers' outputs as the database had them.
proc apply_patch {cells pins endpoints} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added {}
  foreach cell $cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no cell $master_name in the libraries"
    }
    lappend added [odb::dbInst_create $block $master $name]
  }
  set resolved {}
  foreach pin $pins {
    lassign $pin inst_name pin_name ref
    lappend resolved [list [[$block findInst $inst_name] findITerm $pin_name] [patch_net $ref]]
  }
  foreach endpoint $endpoints {
    lassign $endpoint inst_name pin_name ref
    lappend resolved [list [[$block findInst $inst_name] findITerm $pin_name] [patch_net $ref]]
  }
  foreach pair $resolved {
    lassign $pair iterm net
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      # Let a pin leave a net that the flow holds, such as the reset tree's,
      # and hold the net again
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $held
    }
    $iterm connect $net
  }
  puts "eco: added [llength $added] cells, moved [llength $endpoints] register pins to new cones"
  return $added
}

# Return the instances whose outputs drive nothing
proc dead_cells {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        incr used
      }
    }
    if {$outputs > 0 && $used == 0} {
      lappend dead [$inst getName]
    }
  }
  return $dead
}

# Remove the cells that the patch left driving nothing, cone by cone, and
# the antenna diodes and nets that only they served. Cells that drove
# nothing before the patch stay.
proc sweep_dead {kept} {
  set block [ord::get_db_block]
  set removed {}
  while 1 {
    set round {}
    foreach name [dead_cells] {
      if {$name ni $kept} {
        lappend round $name
      }
    }
    if {[llength $round] == 0} {
      break
    }
    foreach name $round {
      set inst [$block findInst $name]
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }

      # Release the held nets of a swept reset tree buffer, and hold those
      # that stay
      set held {}
      foreach net $nets {
        if {[$net isDoNotTouch]} {
          lappend held [$net getName]
          $net setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      lappend removed $name
      foreach net $nets {
        release_net $net removed
      }
      foreach net_name $held {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
          $net setDoNotTouch 1
        }
      }
    }
  }
  puts "eco: swept [llength $removed] cells that drive nothing"
  return $removed
}

# Destroy a net that has lost its driver, with any diodes on it
proc release_net {net removed_name} {
  upvar $removed_name removed
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driven 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } else {
      lappend loads $iterm
    }
  }
  if {$driven} {
    return
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    } else {
      error "eco: [$inst getName] reads net [$net getName], whose driver the patch removed"
    }
  }
  odb::dbNet_destroy $net
}

# Put each new cell at the mean place of the placed cells that it connects
# to, in a few passes so that cells deep in a cone follow their neighbours.
# The cells that a cell drives count three times, so that a cone gathers at
# the register that it serves, where the old cone stood, rather than half way
# to its farthest input.
proc seed_places {added} {
  set placed {}
  foreach inst $added {
    dict set placed [$inst getName] 0
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set weight [expr {[$iterm isOutputSignal] ? 3 : 1}]
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set name [$neighbour getName]
          if {[dict exists $placed $name] && ![dict get $placed $name]} {
            continue
          }
          lassign [$neighbour getLocation] x y
          set sum_x [expr {$sum_x + $weight * $x}]
          set sum_y [expr {$sum_y + $weight * $y}]
          incr count $weight
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  foreach inst $added {
    if {![dict get $placed [$inst getName]]} {
      error "eco: [$inst getName] connects to no placed cell"
    }
  }
}

# Lock every placed cell but the given ones, and return their statuses
proc lock_others {added} {
  set new {}
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst isPlaced]} {
      lappend statuses [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}

# Give locked cells their own statuses back
proc restore_statuses {statuses} {
  foreach pair $statuses {
    lassign $pair inst status
    $inst setPlacementStatus $status
  }
}

# Legalize the new cells alone: every other cell is locked meanwhile
proc place_new_cells {added} {
  set statuses [lock_others $added]
  detailed_placement
  restore_statuses $statuses
}

# Return the instances that are new against a list of start names
proc new_instances {start_names} {
  set start {}
  foreach name $start_names {
    dict set start $name 1
  }
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# Drop the wires of every net whose pins changed or moved, and return their
# count
proc drop_changed_wires {before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}

# Buffer each net on the worst path between two groups of registers that a
# logic gate drives at a slew or a load over its limit, with a buffer at the
# gate, so that a buffer and not the gate drives the long wire
proc buffer_slow_nets {from to slew_limit cap_limit cell {report_name eco_buffer_path}} {
  set report $::results/reports/${report_name}_before.rpt
  set ends [list -to [get_cells $to]]
  if {$from ne ""} {
    lappend ends -from [get_cells $from]
  }
  report_checks {*}$ends -path_delay max -fields {slew capacitance fanout} -digits 3 > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set buffered 0
  foreach line $lines {
    if {![regexp {^\s*\d+\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line - cap slew inst_name pin_name master]} {
      continue
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [info exists ::buffered_drivers($inst_name)]} {
      continue
    }
    if {$slew <= $slew_limit && $cap <= $cap_limit} {
      continue
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net isDoNotTouch]} {
      continue
    }
    lassign [$inst getLocation] x y

    # Let the buffer go in after a start cell, which itself stays as it is
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_slew -net_name eco_slew]
    $inst setDoNotTouch $held
    set ::buffered_drivers($inst_name) 1
    puts "eco: buffered [$net getName], driven by $inst_name ($master) at a slew of $slew ns and $cap pF"
    incr buffered
  }
  report_checks {*}$ends -path_delay max -fields {slew capacitance fanout} -digits 3 \
    > $::results/reports/${report_name}_after.rpt
  return $buffered
}
