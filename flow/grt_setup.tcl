# Global route set-up

# Repair with wider margins at global route. After detailed routing, extraction
# read hold up to 13 ps worse than the global-route estimate on long scan nets,
# and four address and scan pins went over the 320 ps slew limit.
set ::env(HOLD_SLACK_MARGIN) 15
set ::env(SLEW_MARGIN) 25
