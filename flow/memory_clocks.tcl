# Memory clocks after the tree

# Net that feeds the buffer driving a net, or NULL at the clock port
proc tree_parent {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# Worst hold and setup slack into a memory, and worst setup slack out of it, in ps
proc memory_slacks {inst} {
  set hold 1e9
  set setup 1e9
  set read 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[string match */clk [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $hold} {
        set hold $slack
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $setup} {
        set setup $slack
      }
    } else {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $read} {
        set read $slack
      }
    }
  }
  return [list $hold $setup $read]
}

# Leaf nets of the register tree that no clock gate drives, with a point on each
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    if {[ungated_net [$clock getNet]]} {
      lappend leaves [list {*}[$inst getLocation] [$clock getNet]]
    }
  }
}

# Give each memory its own strong driver, placed just outside its pin edge, on
# the nearest leaf of the register tree
set dbu [$block getDefUnits]
set driver_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
set memory_drivers {}
foreach iterm $::memory_clock_pins {
  set box [$iterm getBBox]
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set memory [$iterm getInst]
  set outline [$memory getBBox]
  if {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax]} {
    set x [expr {[$outline xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$outline xMax] + 2 * $dbu}]
  }
  set driver [odb::dbInst_create $block $driver_master memory_clock_$index]
  set clock_net [odb::dbNet_create $block memory_clock_${index}_net]
  $clock_net setSigType CLOCK
  [$driver findITerm Y] connect $clock_net
  $iterm connect $clock_net
  [$driver findITerm A] connect $best
  $driver setLocation $x [$box yMin]
  $driver setPlacementStatus PLACED
  lappend memory_drivers [list $memory $driver]
  incr index
}

# Move each driver up the register tree until the memory meets hold. With the
# 5% derates on a tree of about 400 ps, a memory on a leaf misses its 50 ps hold
# by up to 100 ps, while its inputs come straight from registers with slack to spare.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hold_target 15
set setup_reserve 100
foreach entry $memory_drivers {
  lassign $entry memory driver
  set input [$driver findITerm A]
  set level 0
  while 1 {
    lassign [memory_slacks $memory] hold setup read
    puts [format "Memory clocks: %s on %s, hold %.1f ps, setup %.1f ps, read %.1f ps" \
      [$memory getName] [[$input getNet] getName] $hold $setup $read]
    set parent [tree_parent [$input getNet]]
    if {$hold >= $hold_target || $setup < $setup_reserve || $parent eq "NULL"} {
      break
    }
    set previous [$input getNet]
    $input disconnect
    $input connect $parent
    estimate_parasitics -placement
    incr level
  }
}
