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

# Repair in two passes: the stock repair with the scan inputs held out of hold,
# then every endpoint at the scan margin. The exception must be gone before the
# stage writes its SDC, since the later stages read that file.
rename repair_timing_helper repair_timing_stock
proc repair_timing_helper {args} {
  set scan_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
  puts "Hold by class: [llength $scan_pins] scan inputs at $::scan_hold_margin ps, the rest at $::env(HOLD_SLACK_MARGIN) ps"
  set_false_path -hold -to $scan_pins
  repair_timing_stock {*}$args
  unset_path_exceptions -hold -to $scan_pins
  log_cmd repair_timing -hold -hold_margin $::scan_hold_margin -verbose
}
