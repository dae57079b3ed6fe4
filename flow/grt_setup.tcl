# Global route set-up

# Repair hold at global route with a margin by endpoint class. Extraction after
# detailed routing read hold worse than the global-route estimate, on 99% of the
# endpoints that the repair left at 18 to 25 ps at the fast corner, by at most
# 3.3 ps on scan steps (SI pins), 9.0 ps on data pins and 11.4 ps on memory
# pins. Each class gets the ECO's 6 ps margin above its gap, so scan steps take
# 10 ps and the rest keep 18 ps. Without the slew margin, four address and scan
# pins went over the 320 ps slew limit.
set ::env(HOLD_SLACK_MARGIN) 18
set ::scan_hold_margin 10
set ::env(SLEW_MARGIN) 25

# Repair setup, then hold in two passes: every endpoint but the scan inputs at
# the wider margin, then every endpoint at the scan margin. Each pass puts
# delay at the endpoints first (flow/hold_repair.tcl). The exception must be
# gone before the stage writes its SDC, since the later stages read that file.
source $::env(FLOW_DIR)/hold_repair.tcl
rename repair_timing_helper repair_timing_stock
proc repair_timing_helper {args} {
  # Reread the constraints on the routed estimate, so that the port budgets
  # count from the register nearest the mean arrival of the tree with its wires
  set ::clock_tree_built 1
  source $::env(FLOW_DIR)/flow.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  repair_timing_stock -setup {*}$args

  # Free the hold delay cells, as at the tree stage. Held back, the repair
  # strung BUFx2 cells, 4,265 of them on release 1.1.
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  set scan_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
  puts "Hold by class: [llength $scan_pins] scan inputs at $::scan_hold_margin ps, the rest at $::env(HOLD_SLACK_MARGIN) ps"
  set_false_path -hold -to $scan_pins
  repair_hold_at_endpoints $::env(HOLD_SLACK_MARGIN)
  unset_path_exceptions -hold -to $scan_pins
  repair_hold_at_endpoints $::scan_hold_margin
}
