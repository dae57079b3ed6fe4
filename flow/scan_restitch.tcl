# Scan chains on the built tree

# The chains were stitched at global placement, before the tree existed, so a
# step often crossed from one clock leaf to another and met their skew as a
# hold miss. Each chain keeps its flops, its ends and its ports, and its flops
# are put in order again here, leaf by leaf. Leaves go latest first at the
# fast corner, in bands of restitch_band, so that a step between leaves never
# goes to a leaf clocked more than one band later, and by distance within a
# band. Flops of one leaf follow each other by distance.
set ::restitch_band 5.0
set ::restitch_corner fast
set block [ord::get_db_block]

# Scan inputs and the scan_out port that a net reaches through buffers
proc restitch_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Walk each chain from its scan_in buffer to scan_out
proc read_chain {index} {
  set block [ord::get_db_block]
  set input_buffer [$block findInst scan_input_$index]
  set head [[$input_buffer findITerm Y] getNet]
  set flops {}
  set loads [restitch_loads $head]
  while {[llength $loads] == 1 && [string match *dbITerm* [lindex $loads 0]]} {
    set inst [[lindex $loads 0] getInst]
    lappend flops $inst
    set loads [restitch_loads [[$inst findITerm QN] getNet]]
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getName] ne "scan_out\[$index\]"} {
    error "scan restitch: chain $index does not reach scan_out\[$index\] after [llength $flops] flops"
  }
  return [list $head $flops]
}

# Clock arrival of every flop at the fast corner, in ps
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::restitch_arrival {}
foreach clock {core_clk fabric_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    dict set ::restitch_arrival [[sta::sta_to_db_inst [$pin instance]] getName] \
      [expr {[dict get $corners $::restitch_corner] * 1e12}]
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Visit items nearest first from a point; each item is {point payload}
proc nearest_tour {items from} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance [distance [lindex $items 0 0] $from]
    for {set index 1} {$index < [llength $items]} {incr index} {
      set gap [distance [lindex $items $index 0] $from]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    set from [lindex $items $best 0]
    lappend order [lindex $items $best 1]
    set items [lreplace $items $best $best]
  }
  return [list $order $from]
}

# Order flops leaf by leaf, latest band first, nearest first within a band
proc leaf_order {flops from} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set bands {}
  dict for {leaf members} $leaves {
    set total 0.0
    set x 0
    set y 0
    foreach inst $members {
      set total [expr {$total + [dict get $::restitch_arrival [$inst getName]]}]
      lassign [centre_of $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $members]
    set band [expr {int(floor(-$total / $count / $::restitch_band))}]
    dict lappend bands $band [list [list [expr {$x / $count}] [expr {$y / $count}]] $members]
  }
  set order {}
  foreach band [lsort -integer [dict keys $bands]] {
    lassign [nearest_tour [dict get $bands $band] $from] groups from
    foreach members $groups {
      set points [lmap inst $members {list [centre_of $inst] $inst}]
      lassign [nearest_tour $points $from] sorted from
      lappend order {*}$sorted
    }
  }
  return [list $order $from]
}

# Remove buffers left driving nothing, and their input nets once empty
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      if {$input ne "NULL" && [llength [$input getITerms]] == 0 && ![llength [$input getBTerms]]} {
        odb::dbNet_destroy $input
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Restitch each chain between its first and last flop, the port registers
# kept at the end
source $::env(FLOW_DIR)/port_registers.tcl
set port_flops [port_registers]
for {set index 0} {$index < 16} {incr index} {
  lassign [read_chain $index] head flops
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set inner {}
  set ports {}
  foreach inst [lrange $flops 1 end-1] {
    if {[dict exists $port_flops [$inst getName]]} {
      lappend ports $inst
    } else {
      lappend inner $inst
    }
  }
  lassign [leaf_order $inner [centre_of $first]] inner_order from
  lassign [leaf_order $ports $from] port_order from
  set order [concat [list $first] $inner_order $port_order [list $last]]

  # Count the steps that cross leaves, before and after
  foreach {label chain} [list before $flops after $order] {
    set crossings 0
    set later 0
    for {set step 1} {$step < [llength $chain]} {incr step} {
      set launch [lindex $chain [expr {$step - 1}]]
      set capture [lindex $chain $step]
      if {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]} {
        incr crossings
      }
      if {[dict get $::restitch_arrival [$capture getName]] - [dict get $::restitch_arrival [$launch getName]] > $::restitch_band} {
        incr later
      }
    }
    dict set counts $label [list $crossings $later]
  }

  # Connect each scan input to the flop before it
  set previous $head
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  lassign [dict get $counts before] crossings_before later_before
  lassign [dict get $counts after] crossings_after later_after
  puts [format "Scan restitch: chain %2d, %4d flops, steps across leaves %4d -> %4d, to a leaf over %.0f ps later %4d -> %4d" \
    $index [llength $order] $crossings_before $crossings_after $::restitch_band $later_before $later_after]
}
puts "Scan restitch: [remove_idle_buffers] buffers left without a load removed"
