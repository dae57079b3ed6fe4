# Placement clean-up
# Join the buffers that placement and repair added to the supplies.
global_connect
