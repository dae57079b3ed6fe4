# Hold repair at the endpoints

# The resizer walks each failing path from its start point and puts the delay
# on the first driver whose failing loads have the setup slack for it. A load
# counts as failing when any path through it fails, so the delay often lands
# ahead of a branch point, on logic that long paths to other endpoints share.
# The repair therefore runs with every other net held, first on the nets that
# load only endpoints, then on every net that loads an endpoint, so that the
# delay goes on the short path's own branch, next to its endpoint. A flop output
# that feeds both a scan input and logic comes second, once the endpoints
# behind that logic are mended and the logic no longer counts as failing. A
# last pass with every net free repairs what setup at the endpoint leaves no
# room for.

# Nets that load a register, clock gate or memory input, or an output port,
# as net id -> 1 if they load nothing else, 0 if they also load logic
proc endpoint_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set endpoints 0
    set logic 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr endpoints
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        incr endpoints
      } else {
        incr logic
      }
    }
    if {$endpoints} {
      dict set found [$net getId] [expr {$logic == 0}]
    }
  }
  return $found
}

proc hold_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Repair hold with only the given nets free
proc repair_hold_on {free margin args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $free [$net getId]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set before [hold_cells]
  repair_timing -hold -hold_margin $margin {*}$args -verbose
  foreach net $held {
    $net setDoNotTouch 0
  }
  return [expr {[hold_cells] - $before}]
}

proc repair_hold_at_endpoints {margin args} {
  set endpoints [endpoint_nets]
  set pure [dict filter $endpoints value 1]
  puts "Hold repair: [dict size $pure] nets load only endpoints, [expr {[dict size $endpoints] - [dict size $pure]}] endpoints and logic, margin $margin ps"
  set first [repair_hold_on $pure $margin {*}$args]
  set second [repair_hold_on $endpoints $margin {*}$args]
  set before [hold_cells]
  repair_timing -hold -hold_margin $margin {*}$args -verbose
  puts "Hold repair: $first delay cells on nets into endpoints only, $second on nets into endpoints and logic, [expr {[hold_cells] - $before}] further inside paths"
}
