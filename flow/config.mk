# gemv_slice flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR PROJECT_DIR

export PLATFORM = asap7
export DESIGN_NAME = gemv_slice
export DESIGN_NICKNAME = gemv_slice

# The project reports timing and congestion itself, so the stock reports after
# each stage are left out to save their minutes.
export SKIP_REPORT_METRICS = 1

include $(FLOW_DIR)/synth.mk

# Floorplan
# The outline comes from the trial synthesis (flow/outline.tcl writes it).
OUTLINE_FILE ?= $(FLOW_DIR)/outline.mk
-include $(OUTLINE_FILE)
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
# The memories are placed by flow/macros.tcl. The stock macro placer still runs
# after it and refuses a fixed macro whose halo reaches past the core, so it gets none.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# Clock tree
# Timing repair runs in flow/cts_finish.tcl, once the constraints have been read
# again against the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# A tree of strong buffers keeps the insertion delay, and with it the derated
# part of every hold check, short.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(if $(filter LVT,$(firstword $(ASAP7_USE_VT))),L,R)
# The builder's dummy loads (1,063 cells on release 1.1) are left out. The
# balance step delays whole subtrees by the timer's figures, and on the same
# placement it left the registers within 78.3 ps at SS without them, against
# 78.5 ps with them. These arguments replace the stock ones, so they repeat them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_setup.tcl
# The kit has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1

# Final database and GDS
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl
# The memories have a LEF but no layout; sign-off treats them as black boxes.
export GDS_ALLOW_EMPTY = fakeram.*
