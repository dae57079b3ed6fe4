# Hold ECO on scan_en of a routed database

# The shift constraints time scan_en into the scan enable of every scan flop
# and the test enable of every clock gate, with a minimum input delay of 0
# from the mean clock arrival. The port's buffer reaches the nearest scan
# enables, those of late-clocked registers by the port, in a few tens of ps,
# under their clock's arrival. A chain of delay cells between the port and
# its buffer delays every scan enable alike, and the shift cycle of 10 ns
# leaves its setup far from any limit.
#
# SE_STEP selects the step. "patch" times the start database (6_eco_in.odb
# on its extraction 6_eco_in.spef) under the shift constraints at each corner,
# adds delay cells one at a time until the worst hold slack of scan_en's
# paths reaches ECO_HOLD_MARGIN plus SE_GUARD on the estimate, places them
# and writes the nets to route (flow/route_touched.py routes them). "check"
# extracts the routed result in a session whose database is not kept and
# fails unless that hold slack is at least ECO_HOLD_MARGIN at every corner.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_place.tcl
set step $::env(SE_STEP)
set margin $::env(ECO_HOLD_MARGIN)
set delay_cell HB4xp67_ASAP7_75t_L

if {$step eq "patch"} {
  load_design 6_eco_in.odb 6_eco_in.sdc
  set spef $::env(RESULTS_DIR)/6_eco_in.spef
} elseif {$step eq "check"} {
  load_design 6_1_fill.odb 6_eco_in.sdc
  set spef $::env(RESULTS_DIR)/6_scan_routed.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
} else {
  error "SE_STEP must be patch or check, not $step"
}
set block [ord::get_db_block]

# Read the extraction into each corner, then the shift constraints against
# the extracted tree, then the extraction again for their port loads
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/shift.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Worst slack (ps) of scan_en's paths at one corner, for setup (max) or hold (min)
proc scan_enable_slack {corner kind} {
  set slacks [lmap end [find_timing_paths -from [get_ports scan_en] -path_delay $kind -corner $corner \
    -group_path_count 1 -endpoint_path_count 1] {get_property $end slack}]
  if {![llength $slacks]} {
    error "scan_en reaches no timed pin at the $corner corner"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
proc scan_enable_report {label} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set hold [scan_enable_slack $corner min]
    set setup [scan_enable_slack $corner max]
    puts [format "Scan enable ECO, %s: %s corner, hold %.2f ps, setup %.2f ps" $label $corner $hold $setup]
    set worst [expr {min($worst, $hold)}]
  }
  return $worst
}

if {$step eq "check"} {
  set worst [scan_enable_report "routed"]
  if {$worst < $margin} {
    puts "Scan enable ECO: FAIL: hold [format %.2f $worst] ps is under the margin of $margin ps"
    exit 1
  }
  puts "Scan enable ECO: hold [format %.2f $worst] ps, at least the margin of $margin ps"
  exit
}

# Add delay cells between the port and its buffer, each next to the port
set target [expr {$margin + $::env(SE_GUARD)}]
unset_dont_use [get_lib_cells */$delay_cell]
set port [$block findBTerm scan_en]
set box [$port getBBox]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {[lindex [[$block getCoreArea] ll] 1] / double($dbu) + 1.0}]
set cells {}
set worst [scan_enable_report "start"]
while {$worst < $target} {
  if {[llength $cells] == 8} {
    error "Scan enable ECO: 8 delay cells leave hold at [format %.2f $worst] ps"
  }
  # The command appends a number to the names given
  set inst [insert_buffer -buffer_cell $delay_cell -net scan_en -location [list $x $y] \
    -buffer_name scan_en_hold -net_name scan_en_hold]
  lappend cells [$block findInst [get_full_name $inst]]
  set worst [scan_enable_report "[llength $cells] delay cells, new nets unextracted"]
}
puts "Scan enable ECO: [llength $cells] delay cells, estimated hold [format %.2f $worst] ps against $target ps"

# Place them, and write the nets to route without their wiring
set touched [dict create]
if {[llength $cells]} {
  place_new_cells $cells
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set out [open $::env(RESULTS_DIR)/6_scan_patch_nets.txt w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $out $name
}
close $out
write_db $::env(RESULTS_DIR)/6_scan_patched.odb
