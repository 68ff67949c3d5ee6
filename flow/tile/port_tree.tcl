# Port fanout trees

# Return the net that a buffer or inverter drives
proc repeater_output {inst} {
  [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet
}

# Return the buffers and inverters of a net's fanout tree and the pins at its
# leaves. Repair builds such trees of inverter pairs too, so every leaf must
# see an even number of inverters.
proc fanout_tree {net} {
  set repeaters {}
  set leaves {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
        lappend repeaters $inst
        lappend nets [repeater_output $inst] [expr {$inverted ^ ($kind eq "inv")}]
      } elseif {$inverted} {
        error "cts: [$inst getName] takes the complement of [$net getName]"
      } else {
        lappend leaves $iterm
      }
    }
  }
  list $repeaters $leaves
}

# Split located pins into a number of groups of equal size, halving the
# longer side of each box in turn
proc split_groups {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -index $index $points]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
         [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Replace the repeaters of an input port's net with a tree of equal depth
# Every level groups its loads by place into clusters of at most the fanout
# limit, each driven by one buffer at the cluster's centre, until one buffer
# is left next to the port.
proc balance_port_net {port fanout master_name} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  lassign [fanout_tree $root] repeaters leaves
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $root
  }
  set outputs [lmap inst $repeaters { repeater_output $inst }]
  foreach inst $repeaters {
    odb::dbInst_destroy $inst
  }
  foreach net $outputs {
    odb::dbNet_destroy $net
  }

  set master [[ord::get_db] findMaster $master_name]
  set points {}
  foreach iterm $leaves {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set level 0
  while {[llength $points] > 1 || $level == 0} {
    incr level
    set next {}
    set index 0
    foreach group [split_groups $points [expr {([llength $points] + $fanout - 1) / $fanout}]] {
      set x [expr {round([::tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
      set name "${port}_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${name}_net"]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set points $next
  }
  puts "cts: $port drives [llength $leaves] pins through $level levels of $master_name, [llength $repeaters] repair cells removed"
}
