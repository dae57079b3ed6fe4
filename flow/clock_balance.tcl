# Clock tree balance

# The builder pads the register root and the small gates with delay buffers
# from its own latency model, which reads the gated subtrees wrong by up to
# 100 ps at SS. This step takes those buffers out, moves the latest groups up
# the tree, and then delays every early subtree at its top by the timer's
# figures, so that all registers end within balance_window of the latest.

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set ::balance_clock core_clk
set ::balance_corner slow

# A BUFx12 placed in front of a tree cell adds about 18 ps at SS. The 60 ps
# window keeps the skew well under the 100 ps target before routing.
set ::balance_window 60.0
set ::balance_step 18.0
set ::balance_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set block [ord::get_db_block]
set ::balance_root [[$block findBTerm $::balance_clock] getNet]

# Cells that a clock net drives, as {pin child_net}, where child_net is NULL
# for a register
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match BUF* $name]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads [list $iterm $output]
      }
    } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[[$iterm getInst] findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend loads [list $iterm $output]
      }
    } elseif {[$master isSequential] && ![string match ICG* $name]} {
      lappend loads [list $iterm NULL]
    }
  }
  return $loads
}

# Latest and earliest register arrival below each clock net, in ps
proc measure_tree {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $::balance_clock] name pins means
  set ::balance_arrival {}
  dict for {pin corners} $pins {
    dict set ::balance_arrival [[sta::sta_to_db_inst [$pin instance]] getName] \
      [expr {[dict get $corners $::balance_corner] * 1e12}]
  }
  set ::balance_latest {}
  set ::balance_earliest {}
  subtree_span $::balance_root
  return [list [dict get $::balance_latest [$::balance_root getId]] [dict get $::balance_earliest [$::balance_root getId]]]
}

proc subtree_span {net} {
  set high -1e9
  set low 1e9
  foreach load [clock_loads $net] {
    lassign $load pin child
    if {$child eq "NULL"} {
      set name [[$pin getInst] getName]
      if {![dict exists $::balance_arrival $name]} {
        continue
      }
      set high [expr {max($high, [dict get $::balance_arrival $name])}]
      set low [expr {min($low, [dict get $::balance_arrival $name])}]
    } else {
      lassign [subtree_span $child] child_high child_low
      set high [expr {max($high, $child_high)}]
      set low [expr {min($low, $child_low)}]
    }
  }
  dict set ::balance_latest [$net getId] $high
  dict set ::balance_earliest [$net getId] $low
  return [list $high $low]
}

# Ids of a net and of every clock net below it
proc subtree_nets {net} {
  set ids [list [$net getId]]
  foreach load [clock_loads $net] {
    if {[lindex $load 1] ne "NULL"} {
      lappend ids {*}[subtree_nets [lindex $load 1]]
    }
  }
  return $ids
}

# Driver cell of a net, or NULL at the clock port
proc driver_cell {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# Take out a buffer, its loads going to its input net
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}

# Take out a clock buffer left with no load, and any buffer above it that
# drove only that one
proc remove_unloaded {inst} {
  while {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      return
    }
    set input [[$inst findITerm A] getNet]
    remove_buffer $inst
    set inst [driver_cell $input]
  }
}

# Remove the builder's delay buffers
set removed 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    remove_buffer $inst
    incr removed
  }
}
lassign [measure_tree] latest earliest
puts [format "Clock balance: %d delay buffers of the builder removed, registers from %.1f to %.1f ps" $removed $earliest $latest]

# Location of a cell, in DBU
proc cell_point {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Best new parent for a buffer or gate input: the net, two or more levels
# up, whose driver the builder reached by the longest detour, within 100 um;
# or else, for a gate or a buffer that drives registers, the net one level
# up. The new net must have a buffer for driver, never the weak gate output.
# Returns {score net}, or {0 NULL}. A round looks for far moves first.
proc best_ancestor {pin leaf far} {
  set point [cell_point [$pin getInst]]
  set length 0.0
  set net [$pin getNet]
  set previous $point
  set best {0 NULL}
  set level 0
  while 1 {
    set driver [driver_cell $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set length [expr {$length + [distance [cell_point $driver] $previous]}]
    set previous [cell_point $driver]
    set net [[$driver findITerm A] getNet]
    incr level
    if {$net eq $::balance_root} {
      break
    }
    set above [driver_cell $net]
    if {$above eq "NULL" || ![string match BUF* [[$above getMaster] getName]]} {
      break
    }
    if {$level == 1 && $leaf && !$far} {
      set best [list 15.0 $net]
    }
    set direct [distance [cell_point $above] $point]
    set score [expr {($length + [distance [cell_point $above] $previous] - $direct) / 1000.0 + 15.0 * $level}]
    if {$far && $level > 1 && $direct <= 100000 && $score >= 50.0 && $score > [lindex $best 0]} {
      set best [list $score $net]
    }
  }
  return $best
}

# New buffer beside the driver of a net, for a subtree that moves there over
# a long wire, so that the wire does not slow the net's own loads
proc branch_buffer {net name} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::balance_master $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[[driver_cell $net] getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Put a moved pin back, and take out its branch buffer
proc undo_move {move} {
  lassign $move pin old_net output previous upper branch
  $pin disconnect
  $pin connect $old_net
  if {$branch ne "NULL"} {
    remove_buffer $branch
  }
}

# Registers below a net whose arrival is known
proc subtree_registers {net} {
  set names {}
  foreach load [clock_loads $net] {
    lassign $load pin child
    if {$child eq "NULL"} {
      lappend names [[$pin getInst] getName]
    } else {
      lappend names {*}[subtree_registers $child]
    }
  }
  return $names
}

# One round of moves for the subtrees whose latest register comes after
# floor, limited to those holding a register of only when given. A move that
# gains less than 5 ps is taken back, and so is the whole round when the
# latest register ends more than allowance ps after its time before the
# round, since a moved subtree also loads the net that it moves to. Returns
# the number of moves kept.
proc move_round {round far floor only allowance} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $name]} {
      continue
    }
    set gate [string match ICG* $name]
    set output [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
    if {$output eq "NULL" || ![dict exists $::balance_latest [$output getId]]} {
      continue
    }
    if {[dict get $::balance_latest [$output getId]] < $floor} {
      continue
    }
    if {[dict size $only]} {
      set found 0
      foreach register [subtree_registers $output] {
        if {[dict exists $only $register] && [dict exists $::balance_arrival $register] && [dict get $::balance_arrival $register] >= $floor} {
          set found 1
          break
        }
      }
      if {!$found} {
        continue
      }
    }
    set leaf $gate
    foreach load [clock_loads $output] {
      if {[lindex $load 1] eq "NULL"} {
        set leaf 1
      }
    }
    set pin [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
    lassign [best_ancestor $pin $leaf $far] score net
    if {$net ne "NULL"} {
      lappend candidates [list $score $pin $net $output [subtree_nets $output]]
    }
  }
  if {![llength $candidates]} {
    return 0
  }

  # Take the best move of each late path, and at most three onto one net
  set moves {}
  set moved_nets {}
  set targets {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate score pin net output below
    if {[dict exists $targets [$net getId]] && [dict get $targets [$net getId]] >= 3} {
      continue
    }
    set overlap 0
    foreach id $below {
      if {[dict exists $moved_nets $id]} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      continue
    }
    dict incr targets [$net getId]
    set old_net [$pin getNet]
    set branch NULL
    $pin disconnect
    if {$far} {
      set branch [branch_buffer $net [[$pin getInst] getName]_branch_$round]
      $pin connect [[$branch findITerm Y] getNet]
    } else {
      $pin connect $net
    }
    lappend moves [list $pin $old_net $output [dict get $::balance_latest [$output getId]] [driver_cell $old_net] $branch]
    foreach id $below {
      dict set moved_nets $id 1
    }
  }
  set before $::balance_high
  lassign [measure_tree] ::balance_high ::balance_low
  set kept {}
  set undone 0
  foreach move $moves {
    lassign $move pin old_net output previous upper
    set now [dict get $::balance_latest [$output getId]]
    puts [format "Clock balance: %s to %s, %.1f to %.1f ps" [[$pin getInst] getName] [[$pin getNet] getName] $previous $now]
    if {$now > $previous - 5.0} {
      undo_move $move
      incr undone
    } else {
      lappend kept $move
    }
  }
  if {$undone} {
    lassign [measure_tree] ::balance_high ::balance_low
  }
  if {[llength $kept] && $::balance_high > $before + $allowance} {
    puts [format "Clock balance: round taken back, the latest register comes at %.1f ps" $::balance_high]
    foreach move $kept {
      undo_move $move
    }
    set kept {}
    lassign [measure_tree] ::balance_high ::balance_low
  }
  set names {}
  foreach move $kept {
    set upper [lindex $move 4]
    if {$upper ne "NULL"} {
      lappend names [$upper getName]
    }
    lappend names [[[lindex $move 0] getInst] getName]
  }
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      remove_unloaded $inst
    }
  }
  puts [format "Clock balance: %d of %d late subtrees moved %s, registers from %.1f to %.1f ps" \
    [llength $kept] [llength $moves] [expr {$far ? "past a detour" : "up one level"}] $::balance_low $::balance_high]
  return [llength $kept]
}

# Move the subtrees of the latest registers to an earlier net of the tree:
# one level up for a gate or a leaf buffer, further where the builder's path
# makes a detour, through a buffer of its own. Far moves are tried first.
set ::balance_high $latest
set ::balance_low $earliest
set far 1
set failed 0
for {set round 1} {$round <= 10 && $failed < 2} {incr round} {
  if {[move_round $round $far [expr {$::balance_high - 15.0}] {} -1.0]} {
    set failed 0
    set far 1
  } else {
    incr failed
    set far [expr {!$far}]
  }
}

# Move the port-register groups that come within 25 ps of the latest register
# past their detours, since they would end too far after the mean. The delay
# below brings them back to the others, and the limit on the latest register
# is eased by 3 ps for this round.
source $::env(FLOW_DIR)/port_registers.tcl
move_round $round 1 [expr {$::balance_high - 25.0}] [port_registers] 3.0
set latest $::balance_high
set earliest $::balance_low

# Chain of delay buffers from a net, placed at a point; returns its last net
proc delay_chain {net count name x y} {
  set upstream $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create [ord::get_db_block] $::balance_master ${name}_$index]
    set buffer_net [odb::dbNet_create [ord::get_db_block] ${name}_${index}_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upstream $buffer_net
    incr ::balance_added
  }
  return $upstream
}

# Delay each early subtree at its top, top down, so that its latest register
# comes within balance_window of the latest one. Registers that share a net
# with a subtree below are moved to a chain of their own.
proc pad_subtree {net added} {
  set registers {}
  set subtrees 0
  set latest -1e9
  foreach load [clock_loads $net] {
    lassign $load pin child
    if {$child eq "NULL"} {
      set name [[$pin getInst] getName]
      if {[dict exists $::balance_arrival $name]} {
        lappend registers $pin
        set latest [expr {max($latest, [dict get $::balance_arrival $name])}]
      }
      continue
    }
    incr subtrees
    set count [expr {int(floor(($::balance_target - [dict get $::balance_latest [$child getId]] - $added) / $::balance_step))}]
    if {$count > 0} {
      set cell [$pin getInst]
      set end [delay_chain $net $count [$cell getName]_balance_$::balance_pass {*}[$cell getLocation]]
      $pin disconnect
      $pin connect $end
    }
    pad_subtree $child [expr {$added + max($count, 0) * $::balance_step}]
  }
  if {!$subtrees || ![llength $registers]} {
    return
  }
  set count [expr {int(floor(($::balance_target - $latest - $added) / $::balance_step))}]
  if {$count <= 0} {
    return
  }
  set x 0
  set y 0
  foreach pin $registers {
    lassign [[$pin getInst] getLocation] register_x register_y
    set x [expr {$x + $register_x}]
    set y [expr {$y + $register_y}]
  }
  set x [expr {$x / [llength $registers]}]
  set y [expr {$y / [llength $registers]}]
  set end [delay_chain $net $count [$net getName]_registers_balance_$::balance_pass $x $y]
  foreach pin $registers {
    $pin disconnect
    $pin connect $end
  }
}

set ::balance_target [expr {$latest - $::balance_window}]
for {set ::balance_pass 1} {$::balance_pass <= 2} {incr ::balance_pass} {
  set ::balance_added 0
  pad_subtree $::balance_root 0.0
  lassign [measure_tree] latest earliest
  puts [format "Clock balance: pass %d added %d buffers, registers from %.1f to %.1f ps" \
    $::balance_pass $::balance_added $earliest $latest]
}
