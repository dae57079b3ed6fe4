# Functional ECO code_overrun on the release 1.2 database

# OVERRUN_STEP selects the step. "patch" copies the changed registers' cones
# into the 1.2 final database and places them, "extract" extracts the routed
# patch, and "repair" times it on that extraction, mends setup on the patch's
# paths and hold at every endpoint, and places the new cells. Between and
# after them flow/route_touched.py routes only the nets that a step touched.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_place.tcl
set step $::env(OVERRUN_STEP)
set touched_file $::env(RESULTS_DIR)/6_overrun_${step}_nets.txt

if {$step eq "patch"} {
  load_design 6_eco_in.odb 6_eco_in.sdc
  set ::env(OVERRUN_PATCH) $::env(RESULTS_DIR)/overrun_patch.json
  set ::env(OVERRUN_TOUCHED) $touched_file
  source $::env(FLOW_DIR)/overrun_patch.tcl
  write_db $::env(RESULTS_DIR)/6_overrun_patched.odb
  exit
}

load_design 6_overrun_routed.odb 6_eco_in.sdc
set spef $::env(RESULTS_DIR)/6_overrun_routed.spef

# Extract in a step of its own, whose database is not kept: the extractor
# orders every net's wiring anew, and held wiring must stay as it was
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)

# Read the extraction into each corner, then the constraints again against
# the extracted tree. The port budgets count from the register nearest
# the mean clock arrival, which must be found on the extracted tree, and the
# extraction is read once more for the constraints' port loads.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/flow.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc report_eco {label} {
  puts "ECO $label:"
  report_worst_slack -min -digits 2
  report_worst_slack -max -digits 2
  report_tns -digits 2
}
report_eco "after the patch"

# Note the cells as they stand, and the nets of the patch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set patch_nets [dict create]
set patched [open $::env(RESULTS_DIR)/6_overrun_patch_nets.txt]
foreach name [split [read -nonewline $patched] "\n"] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set patch_nets [$net getId] 1
  }
}
close $patched

# Mend setup on the patch's paths alone, every other net held, to a 30 ps
# margin by sizing and buffering. The resizer needs the incremental global
# route to size a routed cell, and it stops with a crash without it.
proc patch_setup {patch_nets} {
  set worst 1e9
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $patch_nets [$net getId]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set setup_before [patch_setup $patch_nets]
puts "ECO: worst setup slack on the patch's nets [format %.2f $setup_before] ps"

source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental
if {$setup_before < 30} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $patch_nets [$net getId]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  # Hold the start cells too, which could not grow without moving
  set held_cells {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $patch_nets [$net getId]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
        break
      }
    }
  }
  repair_timing -setup -setup_margin 30 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
}

# Mend hold under the margin at every endpoint, the 1.2 ones included, with
# the hold delay cells freed as at the routing stage
source $::env(FLOW_DIR)/hold_repair.tcl
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_hold_at_endpoints $margin -setup_margin 40
repair_timing -hold -hold_margin $margin -verbose
global_route -end_incremental
puts "ECO: worst setup slack on the patch's nets [format %.2f [patch_setup $patch_nets]] ps"
report_eco "after repair"

# Place the new and resized cells, and route their nets again
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [llength $changed] cells added or resized, [dict size $touched] nets to route again"
if {[llength $changed]} {
  place_new_cells $changed
}
set out [open $touched_file w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $out $name
}
close $out
write_db $::env(RESULTS_DIR)/6_overrun_repaired.odb
