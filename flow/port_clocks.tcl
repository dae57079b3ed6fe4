# Port register clocks after the tree

# The port budgets count from the mean clock arrival of all registers, and
# sign-off holds every port register within 5% of the period of it. The
# balance step leaves all registers within its window of the latest, so this
# step only trims the port-register leaves. It delays those that come early
# and moves the groups that come late up one level of the tree.

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set port_limit 30.0
set port_clock core_clk

source $::env(FLOW_DIR)/port_registers.tcl

# Offsets of the port registers from the mean, in ps: {leaf net {min max}}
proc port_offsets {clock registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $registers [$inst getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    dict for {corner time} $corners {
      set offset [expr {($time - [dict get $means $corner]) * 1e12}]
      if {[dict exists $offsets $leaf]} {
        lassign [dict get $offsets $leaf] low high
        dict set offsets $leaf [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
      } else {
        dict set offsets $leaf [list $offset $offset]
      }
    }
  }
  return $offsets
}

proc offset_range {offsets} {
  set low 1e9
  set high -1e9
  dict for {leaf range} $offsets {
    set low [expr {min($low, [lindex $range 0])}]
    set high [expr {max($high, [lindex $range 1])}]
  }
  return [list $low $high]
}

set registers [port_registers]
puts "Port clocks: [dict size $registers] port registers"
estimate_parasitics -placement
set offsets [port_offsets $port_clock $registers]
lassign [offset_range $offsets] low high
puts [format "Port clocks: offsets from %.1f to %.1f ps" $low $high]

# Delay each leaf whose port registers come early by one buffer, while its
# latest port register stays below the given bound
proc delay_early_leaves {offsets master_name early late tag} {
  set master [[ord::get_db] findMaster $master_name]
  set block [ord::get_db_block]
  set delayed 0
  dict for {leaf range} $offsets {
    lassign $range leaf_low leaf_high
    if {$leaf_low >= -$early || $leaf_high > $late} {
      continue
    }
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf_buffer [$driver getInst]
    set input [$leaf_buffer findITerm A]
    set name [$leaf_buffer getName]_port_delay_$tag
    set delay [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set upstream [$input getNet]
    $input disconnect
    $input connect $net
    [$delay findITerm A] connect $upstream
    [$delay findITerm Y] connect $net
    $delay setLocation {*}[$leaf_buffer getLocation]
    $delay setPlacementStatus PLACED
    incr delayed
  }
  return $delayed
}

for {set round 1} {$round <= 5} {incr round} {
  set delayed [delay_early_leaves $offsets BUFx12_ASAP7_75t_L $port_limit [expr {$port_limit - 15}] $round]
  if {!$delayed} {
    break
  }
  estimate_parasitics -placement
  set offsets [port_offsets $port_clock $registers]
  lassign [offset_range $offsets] low high
  puts [format "Port clocks: delayed %d leaves, offsets from %.1f to %.1f ps" $delayed $low $high]
}

# Move each late group up one level of the tree, where it skips a buffer. A
# gated group moves at its clock gate, since the gate's weak output would
# slow the whole group if a leaf hung on it directly.
proc group_pin {leaf} {
  set driver [net_driver $leaf]
  set pin [[$driver getInst] findITerm A]
  set net [$pin getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $pin
}

for {set round 1} {$round <= 2 && $high > $port_limit} {incr round} {
  set groups {}
  dict for {leaf range} $offsets {
    lassign $range leaf_low leaf_high
    if {$leaf_high > $port_limit} {
      dict set groups [group_pin $leaf] 1
    }
  }
  set moves {}
  foreach pin [dict keys $groups] {
    set upper [net_driver [$pin getNet]]
    if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
      continue
    }
    set parent [[[$upper getInst] findITerm A] getNet]
    lappend moves [list $pin [$pin getNet]]
    $pin disconnect
    $pin connect $parent
  }
  if {![llength $moves]} {
    break
  }
  estimate_parasitics -placement
  set moved_offsets [port_offsets $port_clock $registers]
  lassign [offset_range $moved_offsets] moved_low moved_high

  # Take the round back when it leaves the latest port register later
  if {$moved_high >= $high} {
    foreach move $moves {
      lassign $move pin old_net
      $pin disconnect
      $pin connect $old_net
    }
    estimate_parasitics -placement
    puts [format "Port clocks: moving %d late groups up would end at %.1f ps, taken back" [llength $moves] $moved_high]
    break
  }

  # Take out each buffer left with no load once its group moved up
  set old_names [lsort -unique [lmap move $moves {[lindex $move 1] getName}]]
  foreach name $old_names {
    set old_net [[ord::get_db_block] findNet $name]
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
      set buffer [[net_driver $old_net] getInst]
      puts "Port clocks: [$buffer getName] drives nothing once its group moves up, and is removed"
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
    }
  }
  set offsets $moved_offsets
  set low $moved_low
  set high $moved_high
  puts [format "Port clocks: moved %d late groups up, offsets from %.1f to %.1f ps" [llength $moves] $low $high]
}

# Centre the window with a smaller delay on the leaves that are still early.
# Extraction after routing reads the early side about 12 ps earlier than this
# estimate, and the sign-off limit is 47 ps.
set fine_limit 18.0
for {set round 1} {$round <= 2} {incr round} {
  set delayed [delay_early_leaves $offsets BUFx2_ASAP7_75t_L $fine_limit [expr {$fine_limit - 10}] fine_$round]
  if {!$delayed} {
    break
  }
  estimate_parasitics -placement
  set offsets [port_offsets $port_clock $registers]
  lassign [offset_range $offsets] low high
  puts [format "Port clocks: delayed %d leaves by a small buffer, offsets from %.1f to %.1f ps" $delayed $low $high]
}
