# Clock tree completion

# Hang each memory on the leaf net of the nearest register that the same clock
# reaches without a clock gate
proc ungated_leaf {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    if {[ungated_leaf $clock]} {
      lappend leaves [list {*}[$inst getLocation] [$clock getNet]]
    }
  }
}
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
  $iterm connect $best
  puts "Clock tree: [[$iterm getInst] getName] hangs on [$best getName]"
}

# Reread the constraints against the built tree, so that port budgets count from
# the registers' mean clock arrival, then repair setup and hold
set ::clock_tree_built 1
source $::env(FLOW_DIR)/flow.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
