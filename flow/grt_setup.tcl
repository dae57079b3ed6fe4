# Global route set-up

# Repair with wider margins at global route. Extraction after detailed routing
# read up to 13 ps less hold and up to a third more slew than the global-route
# estimate on the longest scan and address nets.
set ::env(HOLD_SLACK_MARGIN) 20
set ::env(SLEW_MARGIN) 25
