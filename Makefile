# gemv_slice build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
CODES_PER_CYCLE ?= 4
# Threads of the layout stages (synthesis to the ECO stage). The placer, the
# tree builder, the repairs and the routers give another layout at another
# count, so the count is pinned to the one that the releases were built at,
# whatever the machine. It is not part of the stage stamps: a build folder
# made at another count must be emptied first (make clean-flow), and the stage
# runner stops on one ($(STAMPS)/layout_threads).
LAYOUT_THREADS ?= 12
# Threads of everything else (views, checks, reports)
THREADS ?= 8
VARIANT ?= cpc$(CODES_PER_CYCLE)

WORK = $(CURDIR)/build/flow
RESULTS = $(WORK)/results/asap7/gemv_slice/$(VARIANT)
REPORTS = $(WORK)/reports/asap7/gemv_slice/$(VARIANT)
LOGS = $(WORK)/logs/asap7/gemv_slice/$(VARIANT)
STAMPS = $(WORK)/stamps/$(VARIANT)

OPENROAD = $(shell command -v openroad)
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(THREADS)

# Synthesis takes the platform's list plus DFFHQx4, which yosys would otherwise
# pick for every flop and which has no scan twin. The later stages drop SDF* from
# it, so that the resizer can size the scan flops. The list must be given here,
# since the platform overwrites it.
DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# The flow's own targets run one at a time in their order, also under make -j
ORFS_ARGS = -j1 DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
	CODES_PER_CYCLE=$(CODES_PER_CYCLE) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	OPENROAD_EXE=$(OPENROAD) OPENSTA_EXE=$(shell command -v sta) YOSYS_EXE=$(shell command -v yosys) \
	$(if $(RTL_FILES),RTL_FILES='$(RTL_FILES)') $(if $(OUTLINE_FILE),OUTLINE_FILE=$(OUTLINE_FILE))
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_ARGS)

RTL = $(or $(RTL_FILES),$(sort $(wildcard rtl/*.sv)))
OUTLINE = $(or $(OUTLINE_FILE),flow/outline.mk)
# Settings that every stage takes: the variant, the cell lists, the threshold
# voltages (flow/synth.mk) and the tools' versions. A stage's own settings are
# the sixth argument of the stage runner.
TOOL_VERSIONS := $(shell $(OPENROAD) -version 2>&1 | head -1) / $(shell yosys -V 2>&1 | head -1)
SETTINGS = CODES_PER_CYCLE=$(CODES_PER_CYCLE) DONT_USE=$(DONT_USE_SYNTH)/$(DONT_USE) \
	ASAP7_USE_VT=$(or $(ASAP7_USE_VT),LVT) TOOLS=$(TOOL_VERSIONS)

# Stage runner: NAME, inputs, ORFS targets, result, optionally a command that
# replaces the ORFS targets, and optionally the stage's own settings. The
# inputs are the previous stage's stamp and the files that the stage's steps
# read; scripts/stage_inputs.py adds every file that a Tcl or SDC input
# sources, to the end. A stage runs again when the hash of its inputs'
# contents, the common settings and its own settings changes, or when its
# result is missing. Only the files' contents are hashed, not their paths, so
# that a build folder stays valid in another checkout. The installed flow's
# scripts and the kit are not hashed.
define stage
	@mkdir -p $(STAMPS)
	@if [ -f $(STAMPS)/layout_threads ] && [ "$$(cat $(STAMPS)/layout_threads)" != "$(LAYOUT_THREADS)" ]; then \
	  echo "$(1): this build folder was made at $$(cat $(STAMPS)/layout_threads) threads, not $(LAYOUT_THREADS): make clean-flow first"; \
	  exit 1; \
	fi; echo $(LAYOUT_THREADS) > $(STAMPS)/layout_threads
	@files=$$(python3 scripts/stage_inputs.py $(2)) || exit 1; \
	hash=$$( { echo '$(SETTINGS)'; echo '$(6)'; sha256sum $$files | cut -c1-64; } | sha256sum | cut -c1-64 ) || exit 1; \
	if [ -f $(4) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  echo "$(1): running"; rm -f $(STAMPS)/$(1); \
	  $(if $(5),$(5),$(ORFS) $(3)) && echo "$$hash" > $(STAMPS)/$(1); \
	fi
endef

SYNTH_INPUTS = flow/synth.mk flow/flow.sdc constraints/func.sdc
FLOW_COMMON = flow/config.mk $(SYNTH_INPUTS)

.PHONY: synth outline floorplan global-place place cts route final eco handoff ci-flow \
	check-floorplan check-constraints count-vt clean-flow

synth:
	$(if $(RTL),,$(error no RTL sources in rtl/))
	$(call stage,synth,$(RTL) $(SYNTH_INPUTS),DONT_USE_CELLS='$(DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys do-1_synth,$(RESULTS)/1_synth.odb)

# Rewrite the committed outline from the current synthesis
outline: synth
	SYNTH_ODB=$(RESULTS)/1_synth.odb OUTLINE_FILE=$(OUTLINE) CODES_PER_CYCLE=$(CODES_PER_CYCLE) \
	  $(OPENROAD) -exit -no_init -threads 1 flow/outline.tcl

FLOORPLAN_INPUTS = $(STAMPS)/synth $(OUTLINE) $(FLOW_COMMON) flow/setup.tcl flow/pins.tcl \
	flow/macros.tcl flow/scan_replace.tcl flow/pdn.tcl flow/fastroute.tcl

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),do-floorplan,$(RESULTS)/2_floorplan.odb)

global-place: floorplan
	$(call stage,global-place,$(STAMPS)/floorplan $(FLOW_COMMON) flow/scan_stitch.tcl,\
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(RESULTS)/3_3_place_gp.odb)

place: global-place
	$(call stage,place,$(STAMPS)/global-place $(FLOW_COMMON) flow/place.tcl,\
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(RESULTS)/3_place.odb)

cts: place
	$(call stage,cts,$(STAMPS)/place $(FLOW_COMMON) flow/cts_setup.tcl flow/cts_finish.tcl,do-cts,$(RESULTS)/4_cts.odb)

# Detailed routing alone: the ECO stage repairs hold and routes again
route: cts
	$(call stage,route,$(STAMPS)/cts $(FLOW_COMMON) flow/grt_setup.tcl,do-route,$(RESULTS)/5_route.odb)

final: route
	$(call stage,final,$(STAMPS)/route $(FLOW_COMMON) flow/final_setup.tcl,do-finish do-gds,$(RESULTS)/6_final.gds)

# Routing again in a fresh session (flow/eco_reroute.tcl), as a variant of its
# own, which then takes the stock final report and GDS steps. Its results are
# the block's.
ECO_VARIANT = $(VARIANT)_eco
ECO_RESULTS = $(WORK)/results/asap7/gemv_slice/$(ECO_VARIANT)
ECO_HOLD_MARGIN ?= 6
ECO_ROUTE_ITERATIONS ?= 64
ECO_SETTINGS = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)
ORFS_ECO = $(ECO_SETTINGS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	$(subst FLOW_VARIANT=$(VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS_ARGS))
ECO_RUN = mkdir -p $(ECO_RESULTS) && \
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_in.odb && cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_in.sdc && \
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=6_eco && \
	$(ORFS_ECO) do-6_report do-gds

eco: final
	$(call stage,eco,$(STAMPS)/final $(FLOW_COMMON) flow/eco_reroute.tcl,,$(ECO_RESULTS)/6_final.gds,$(ECO_RUN),$(ECO_SETTINGS))

# The hold ECO on scan_en, whose result is the block ($(SE_RESULTS))
include eco/scan_enable.mk

# Views of the routed block for the top level, one session a corner and mode,
# then the block's ports timed at every view point (flow/view_points.tcl) in
# a session of their own, and each raw model calibrated against the block and
# timed again. A database given as VIEW_RESULTS is taken as it stands,
# without the flow; VIEW_COMMIT then names the commit that built it.
HANDOFF ?= $(CURDIR)/build/handoff/$(VARIANT)
VIEW_CORNERS = slow fast typical
VIEW_MODES = func shift
VIEW_RESULTS ?= $(SE_RESULTS)
VIEW_ENV = VIEW_VT='$(or $(ASAP7_USE_VT),LVT)' VIEW_RESULTS=$(VIEW_RESULTS) VIEW_DIR=$(HANDOFF) \
	PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) $(if $(VIEW_COMMIT),VIEW_COMMIT='$(VIEW_COMMIT)')
STA = $(shell command -v sta)
view_lib = $(HANDOFF)/gemv_slice_$(if $(filter shift,$(1)),shift_)$(2).lib
time_model = VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEW_DIR=$(HANDOFF) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	VIEW_LIB=$(3) VIEW_PORTS=$(4) \
	$(STA) -no_splash -exit flow/model_ports.tcl > $(4).log 2>&1 || { tail -n 20 $(4).log; exit 1; };

# The corners run side by side, each as a func session and then a shift
# session, which reads the func session's extraction, then the block's ports
# in both modes.
handoff: $(if $(filter $(SE_RESULTS),$(VIEW_RESULTS)),scan-enable-eco)
	mkdir -p $(HANDOFF)/work
	$(foreach corner,$(VIEW_CORNERS),( $(foreach mode,$(VIEW_MODES),echo "handoff: $(corner) corner, $(mode)" && \
	  VIEW_CORNER=$(corner) VIEW_MODE=$(mode) $(VIEW_ENV) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/handoff.tcl > $(HANDOFF)/$(mode)_$(corner).log 2>&1 && ) \
	  $(foreach mode,$(VIEW_MODES),echo "handoff: $(corner) corner, $(mode) block ports" && \
	  VIEW_CORNER=$(corner) VIEW_MODE=$(mode) $(VIEW_ENV) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/block_ports.tcl > $(HANDOFF)/ports_$(mode)_$(corner).log 2>&1 && ) \
	  true || { tail -n 20 $(HANDOFF)/*_$(corner).log; exit 1; } ) & pids="$$pids $$!";) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
	  $(call time_model,$(mode),$(corner),$(HANDOFF)/work/raw_$(mode)_$(corner).lib,$(HANDOFF)/work/raw_model_$(mode)_$(corner)) \
	  python3 scripts/calibrate_model.py --raw $(HANDOFF)/work/raw_$(mode)_$(corner).lib --points flow/view_points.tcl \
	    --block $(HANDOFF)/work/block_$(mode)_$(corner).tsv --model $(HANDOFF)/work/raw_model_$(mode)_$(corner).tsv \
	    --out $(call view_lib,$(mode),$(corner)) || exit 1;))
	$(MAKE) --no-print-directory model-ports
	cat $(HANDOFF)/clocks_*.txt $(HANDOFF)/ports_slow.txt $(HANDOFF)/window.txt

# Time each model under its budget SDC at every view point and compare it
# with the block, port by port (ports_CORNER.txt, window.txt)
.PHONY: model-ports
model-ports:
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
	  $(call time_model,$(mode),$(corner),$(call view_lib,$(mode),$(corner)),$(HANDOFF)/work/model_$(mode)_$(corner))))
	python3 scripts/model_ports.py --views $(HANDOFF) --points flow/view_points.tcl

# Time the models again, then read every view back and compare outlines and pins
.PHONY: check-views
check-views:
	status=0; \
	$(MAKE) --no-print-directory model-ports || status=1; \
	python3 scripts/check_views.py --views $(HANDOFF) --def $(VIEW_RESULTS)/6_final.def || status=1; \
	exit $$status

# Project checks on the globally placed database
CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb
CHECK_ENV = CHECK_DB=$(CHECK_DB) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) $(if $(CHECK_UTILIZATION),CHECK_UTILIZATION=$(CHECK_UTILIZATION))

check-floorplan:
	$(CHECK_ENV) $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-constraints:
	$(CHECK_ENV) MODE=func $(OPENROAD_RUN) scripts/check_constraints.tcl
	$(CHECK_ENV) MODE=shift $(OPENROAD_RUN) scripts/check_constraints.tcl

count-vt:
	$(CHECK_ENV) $(OPENROAD_RUN) scripts/count_vt.tcl

ci-flow: global-place
	$(MAKE) --no-print-directory -k check-floorplan check-constraints

clean-flow:
	rm -rf $(WORK)/*/asap7/gemv_slice/$(VARIANT) $(STAMPS)

include checks.mk
include eco/code_overrun.mk
