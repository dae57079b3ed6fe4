# Stray clock sinks after the tree

# The builder now and then leaves a register on a leaf buffer far away (one
# took 125 ps of clock slew over 130 um). Hang each such register on the
# nearest leaf of the same gated or ungated subtree.
set stray_limit 40.0

# Clock gate above a net, or the clock port's name for an ungated net
proc subtree_of {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Leaf buffers of each subtree, with their places
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set leaves {}
set sinks {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set driver [net_driver [$clock getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set subtree [subtree_of [$clock getNet]]
  dict set leaves $subtree [$clock getNet] [$driver getInst]
  lappend sinks [list $clock $driver $subtree]
}

# Move each far register to the nearest leaf buffer of its subtree
set moved 0
foreach sink $sinks {
  lassign $sink clock driver subtree
  lassign [$clock getAvgXY] ok x y
  lassign [$driver getAvgXY] ok driver_x driver_y
  if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) <= $stray_limit} {
    continue
  }
  set best NULL
  set best_distance 0
  dict for {net buffer} [dict get $leaves $subtree] {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne "NULL" && $best ne [$clock getNet]} {
    puts [format "Stray sinks: [[$clock getInst] getName] moves from [[$clock getNet] getName] to [$best getName], %.1f um away" \
      [expr {$best_distance / double($dbu)}]]
    $clock disconnect
    $clock connect $best
    incr moved
  }
}
puts "Stray sinks: $moved registers moved"
