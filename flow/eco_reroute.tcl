# Hold ECO and routing again on the routed database

# Reads the final database of the base variant (copied as 6_eco_in.odb),
# extracts it with the kit's rules into each corner, takes out the hold cells
# that sit ahead of a branch point on a near-critical path, sizes up the few
# cells on the worst setup paths and mends any hold miss left with delay cells,
# which alone move, and routes every signal net again from its
# guides in a fresh session. A second detailed routing pass in the routing
# stage's own session once reported no violation, but the database that it wrote
# held thousands of spacing, minimum-area and via enclosure errors that
# sign-off's routing and drc checks found, so its wiring is not kept. Writes
# 6_1_fill.odb and 6_1_fill.sdc of this variant, from which the stock final
# report and GDS steps continue.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc

set margin $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/6_eco_in.spef

# Extraction, read into each corner on its own
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_hold {label} {
  puts "ECO $label:"
  report_worst_slack -min -digits 2
  report_worst_slack -max -digits 2
  report_tns -digits 2
}

extract_corners $spef

# Reread the constraints against the extracted tree, then the extraction for
# the constraints' port loads. The port budgets count from the register nearest
# the mean clock arrival, and read before extraction, on a tree without wires,
# the mean came 76 ps early at FF and every input's hold read 7.3 ps worse
# than sign-off's.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/flow.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_hold before

# Free the hold delay cells, as at the clock tree stage
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

# Endpoints that an output pin reaches through logic, counted up to a limit
proc reached_endpoints {iterm limit} {
  set found 0
  set seen {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] && $found < $limit} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr found
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        incr found
        continue
      }
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Hold cells (hold<N>) that reach more than one endpoint and whose output has
# less than the given setup slack, in ps
proc branch_holds {setup_limit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
    if {$slack eq "" || $slack >= $setup_limit} {
      continue
    }
    if {[reached_endpoints $output 2] > 1} {
      lappend found $inst
    }
  }
  return $found
}

# Take out the hold cells that sit ahead of a branch point on a path within
# 80 ps of setup. The repair at global route put them on the first driver of a
# short path whose failing loads had the setup slack for them, often a
# register output that long paths to other endpoints share. Their endpoints
# are mended below with a 40 ps setup margin, which keeps the new delay off
# such shared logic, and a last pass without that margin mends what it left.
# This comes before incremental global routing, which stops (GRT-0703) when a
# routed net loses a cell inside it. Started after it, global routing finds
# that the guides of those nets miss their new pins (GRT-0304) and routes them
# again with the nets of the new cells.
set shared [lmap inst [branch_holds 80] {$inst getName}]
if {[llength $shared]} {
  remove_buffers {*}$shared
}
puts "ECO: [llength $shared] hold cells ahead of branch points removed, [llength [branch_holds 80]] left"

# Hold every placed cell in place, so that legalisation moves only new and
# resized cells
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

# Mend setup to 30 ps before hold. On the balanced tree, five rotation-unit
# endpoints came out of detailed routing between +22 and +25 ps at SS, and
# sizing ten cells on their paths gave +27.9 ps on the same extraction.
repair_timing -setup -setup_margin 30 -skip_pin_swap -verbose

source $::env(FLOW_DIR)/hold_repair.tcl
repair_hold_at_endpoints $margin -setup_margin 40
repair_timing -hold -hold_margin $margin -verbose

# Free the resized cells, which may now overlap their neighbours
set resized 0
foreach inst $locked {
  if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "ECO: $resized cells resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Route again every net that a new or resized cell touches
set added 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $added cells added or resized, [dict size $touched] nets to route again"
global_route -end_incremental

# Route every net again along its guides. In a fresh session the detailed
# router does not take the existing wiring as its start: kept wires drew about
# 930,000 markers in its first pass, on this block with and without the other
# nets' guides. With the wires gone it routes as at the routing stage.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "ECO: wiring removed from $unrouted nets"

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}

# Fill, supplies, and the result for the final report
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing of the result, extracted again
extract_corners $::env(RESULTS_DIR)/6_eco_out.spef
report_hold after
