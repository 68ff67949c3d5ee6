# Scan flops and chains

# Return the scan twin of a flop's master (sg13g2_dfrbp* -> sg13g2_sdfrbp*), or NULL
proc scan_twin {master} {
  set name [$master getName]
  if {![regsub {^sg13g2_(dfrbp)} $name {sg13g2_s\1} twin]} {
    return NULL
  }
  set found [[ord::get_db] findMaster $twin]
  if {$found eq "NULL"} {
    error "scan: $name has no scan twin $twin"
  }
  return $found
}

# Return the area of the block's cells once every flop is a scan flop, in um2
proc scanned_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
      set master $twin
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Swap every flop for its scan twin, keeping its name and connections.
# The masters differ in pins, so each instance is made anew.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    incr count
  }
  puts "scan: swapped $count flops for their scan twins"
  return $count
}

# Return the iterm or bterm that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Return the port at the root of a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "undriven:[$net getName]"
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return "cell:[$inst getName]"
    }
    set net $next
  }
  return "deep:[$net getName]"
}

# Return the scan flops of the block, grouped by the port at their clock's root
proc scan_flops_by_clock {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      error "scan: [$inst getName] has no clock"
    }
    dict lappend groups [clock_root $clock] $inst
  }
  return $groups
}

# Return the centre of an instance or of a port's first pin, in um
proc object_centre {object} {
  if {[string match "*dbBTerm*" $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in columns, up the first and down the next, so that a chain
# starts and ends at the bottom edge, where the scan pins are
proc serpentine_order {flops column_width} {
  set placed {}
  set xs {}
  foreach flop $flops {
    lassign [object_centre $flop] x y
    lappend placed [list $flop $x $y]
    lappend xs $x
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * int(round(($right - $left) / $column_width / 2.0)))}]
  set width [expr {($right - $left) / $columns + 1e-6}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach entry $placed {
      set index [expr {min($columns - 1, int(([lindex $entry 1] - $left) / $width))}]
      if {$index == $column} {
        lappend members $entry
      }
    }
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -real $direction -index 2 $members] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Return the net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Return the net on a pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Drive an output port from a net. The RTL ties scan outputs low, so the tie
# cell goes once nothing else reads its net.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Stitch the scan flops of one clock domain into chains by location.
# chains: list of {scan_in_port scan_out_port}; the flops are split into as
# many slices from west to east, each chain taking the slice nearest its
# input port. No chain may end on a synchronizer's first stage, whose names
# match first_stage (a glob on the unescaped instance name).
proc stitch_scan_chains {domain chains enable {first_stage {}} {column_width 40.0}} {
  set groups [scan_flops_by_clock]
  if {![dict exists $groups $domain]} {
    error "scan: no flops on clock $domain; found [dict keys $groups]"
  }
  set flops [dict get $groups $domain]

  # Split the flops into slices of equal count from west to east
  set by_x {}
  foreach flop $flops {
    lappend by_x [list $flop [lindex [object_centre $flop] 0]]
  }
  set by_x [lsort -real -index 1 $by_x]
  set count [llength $chains]
  set total [llength $by_x]
  set slices {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend slices [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
  }

  # Give each chain the slice nearest its input port
  set ranked {}
  foreach chain $chains {
    set bterm [[ord::get_db_block] findBTerm [lindex $chain 0]]
    lappend ranked [list $chain [lindex [object_centre $bterm] 0]]
  }
  set ranked [lsort -real -index 1 $ranked]

  set enable_net [port_net $enable]
  set index 0
  foreach entry $ranked {
    lassign [lindex $entry 0] scan_in scan_out
    set order [serpentine_order [lindex $slices $index] $column_width]
    incr index

    # Keep a synchronizer's first stage away from the end of the chain
    set last [lindex $order end]
    if {[string match $first_stage [string map {\\ {}} [$last getName]]]} {
      set order [linsert [lrange $order 0 end-1] 0 $last]
    }

    set net [port_net $scan_in]
    foreach flop $order {
      [$flop findITerm SCD] connect $net
      [$flop findITerm SCE] connect $enable_net
      set net [pin_net $flop Q]
    }
    drive_port $scan_out $net
    puts "scan: chain $scan_in -> $scan_out holds [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
