# Functional ECO code_overrun on the release 1.2 layout

# The frozen design's sources are copied and patched, the copy is synthesized
# as a variant of its own, and the ECO stage edits the 1.2 final database.
OVERRUN_PATCH = eco/code_overrun.patch
OVERRUN_SRC = build/overrun/src
OVERRUN_DESIGN = build/overrun/design.json
OVERRUN_VARIANT = $(VARIANT)_overrun
OVERRUN_RESULTS = $(WORK)/results/asap7/gemv_slice/$(OVERRUN_VARIANT)
OVERRUN_STAMPS = $(WORK)/stamps/$(OVERRUN_VARIANT)
OVERRUN_HANDOFF = $(CURDIR)/build/handoff/$(OVERRUN_VARIANT)
OVERRUN_CONFIG = signoff/gemv_slice_overrun.toml
# OVERRUN_KEEP_BUFFERS=1 copies the synthesis buffers of the cones too (flow/overrun_patch.tcl)
OVERRUN_KEEP_BUFFERS ?= 0
OVERRUN_SETTINGS = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) OVERRUN_KEEP_BUFFERS=$(OVERRUN_KEEP_BUFFERS)
ORFS_OVERRUN = $(OVERRUN_SETTINGS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	$(subst FLOW_VARIANT=$(VARIANT),FLOW_VARIANT=$(OVERRUN_VARIANT),$(ORFS_ARGS))

.PHONY: overrun-src overrun-synth overrun-eco overrun-handoff overrun-check-views overrun-signoff

# Copy the sources, apply the patch and point a design description at the copy
overrun-src:
	rm -rf $(OVERRUN_SRC)
	mkdir -p $(OVERRUN_SRC)
	cp -r rtl tb tests model design.json $(OVERRUN_SRC)/
	patch -s -p1 -d $(OVERRUN_SRC) < $(OVERRUN_PATCH)
	python3 scripts/design_copy.py --design $(OVERRUN_SRC)/design.json --root $(OVERRUN_SRC) --out $(OVERRUN_DESIGN)

overrun-synth: overrun-src
	$(MAKE) --no-print-directory synth VARIANT=$(OVERRUN_VARIANT) RTL_FILES="$$(ls $(CURDIR)/$(OVERRUN_SRC)/rtl/*.sv | tr '\n' ' ')"

# The ECO stage: the 1.2 final database as 6_eco_in.odb and the cone patch
# from both syntheses. flow/overrun_eco.tcl patches and places, only the
# touched nets are routed, the result is extracted and repaired, and the nets
# of the repair are routed. The stock final report and GDS steps continue
# from 6_1_fill.odb.
OVERRUN_INPUTS = $(STAMPS)/eco $(OVERRUN_STAMPS)/synth $(FLOW_COMMON) flow/overrun_eco.tcl \
	scripts/eco_cones.py flow/route_touched.py flow/fastroute.tcl
overrun_step = $(ORFS_OVERRUN) run RUN_SCRIPT=$(CURDIR)/flow/overrun_eco.tcl RUN_LOG_NAME_STEM=6_overrun_$(1) OVERRUN_STEP=$(1)
overrun_route = ROUTE_RELEASE_CROSSING=1 $(ORFS_OVERRUN) run RUN_SCRIPT=$(CURDIR)/flow/route_touched.py RUN_LOG_NAME_STEM=6_overrun_route_$(1) \
	ROUTE_IN_DB=$(OVERRUN_RESULTS)/$(2) ROUTE_NETS=$(OVERRUN_RESULTS)/6_overrun_$(1)_nets.txt \
	ROUTE_OUT_DB=$(OVERRUN_RESULTS)/$(3) ROUTE_WORK=$(WORK)/objects/asap7/gemv_slice/$(OVERRUN_VARIANT)/route_$(1)
OVERRUN_RUN = mkdir -p $(OVERRUN_RESULTS) && \
	cp $(ECO_RESULTS)/6_final.odb $(OVERRUN_RESULTS)/6_eco_in.odb && cp $(ECO_RESULTS)/6_1_fill.sdc $(OVERRUN_RESULTS)/6_eco_in.sdc && \
	python3 scripts/eco_cones.py --old $(RESULTS)/1_2_yosys.v --new $(OVERRUN_RESULTS)/1_2_yosys.v \
	  --out $(OVERRUN_RESULTS)/overrun_patch.json && \
	$(call overrun_step,patch) && \
	$(call overrun_route,patch,6_overrun_patched.odb,6_overrun_routed.odb) && \
	$(call overrun_step,extract) && \
	$(call overrun_step,repair) && \
	$(call overrun_route,repair,6_overrun_repaired.odb,6_1_fill.odb) && \
	cp $(OVERRUN_RESULTS)/6_eco_in.sdc $(OVERRUN_RESULTS)/6_1_fill.sdc && \
	$(ORFS_OVERRUN) do-6_report do-gds

overrun-eco: eco overrun-synth
	$(call stage,overrun-eco,$(OVERRUN_INPUTS),,$(OVERRUN_RESULTS)/6_final.gds,$(OVERRUN_RUN),$(OVERRUN_SETTINGS))

# Views of the ECO layout after the hold ECO on scan_en, then the comparison
# with the views of the release 1.2 layout after the same ECO
overrun-handoff: overrun-scan-enable-eco
	$(MAKE) --no-print-directory handoff VIEW_RESULTS=$(OVERRUN_SE_RESULTS) HANDOFF=$(OVERRUN_HANDOFF)

overrun-check-views:
	status=0; \
	$(MAKE) --no-print-directory check-views VIEW_RESULTS=$(OVERRUN_SE_RESULTS) HANDOFF=$(OVERRUN_HANDOFF) || status=1; \
	python3 scripts/compare_views.py --base $(HANDOFF) --new $(OVERRUN_HANDOFF) || status=1; \
	exit $$status

# Worst setup at SS and hold at FF in both modes through every net that the
# ECO stage touched, with the held nets that its routing took up
OVERRUN_OBJECTS = $(WORK)/objects/asap7/gemv_slice/$(OVERRUN_VARIANT)
OVERRUN_NETS = $(OVERRUN_RESULTS)/6_overrun_patch_nets.txt $(OVERRUN_RESULTS)/6_overrun_repair_nets.txt \
	$(OVERRUN_OBJECTS)/route_patch/released_nets.txt $(OVERRUN_OBJECTS)/route_repair/released_nets.txt
touched_paths = TOUCHED_DB=$(OVERRUN_SE_RESULTS)/6_final.odb TOUCHED_SPEF=$(OVERRUN_SE_RESULTS)/6_final.spef \
	TOUCHED_NETS='$(OVERRUN_NETS)' TOUCHED_CORNER=$(1) TOUCHED_MODE=$(2) TOUCHED_CHECK=$(3) TOUCHED_LIMIT=$(4) \
	PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) $(OPENROAD_RUN) scripts/touched_paths.tcl

.PHONY: overrun-touched
overrun-touched:
	status=0; \
	$(call touched_paths,SS,func,setup,30) || status=1; \
	$(call touched_paths,FF,func,hold,$(ECO_HOLD_MARGIN)) || status=1; \
	$(call touched_paths,FF,shift,hold,$(ECO_HOLD_MARGIN)) || status=1; \
	exit $$status

# Sign-off of the ECO layout and the project's scripts on it
overrun-signoff: overrun-handoff
	status=0; \
	$(SIGNOFF_LOCK) signoff run $(OVERRUN_CONFIG) -j 8 --out build/signoff/gemv_slice_overrun $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_DESIGN=$(OVERRUN_DESIGN) XCHECK_DIR=build/overrun/xcheck || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(OVERRUN_SE_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory count-vt CHECK_DB=$(OVERRUN_SE_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(OVERRUN_SE_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory hold-cells HOLD_DB=$(OVERRUN_SE_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory setup-path-holds SETUP_RESULTS=$(OVERRUN_SE_RESULTS) || status=1; \
	$(MAKE) --no-print-directory overrun-touched || status=1; \
	$(MAKE) --no-print-directory overrun-check-views || status=1; \
	exit $$status

# Picture of the ECO's cells and touched nets on the layout
.PHONY: overrun-picture
overrun-picture:
	ECO_DB=$(OVERRUN_RESULTS)/6_final.odb ECO_START_DB=$(ECO_RESULTS)/6_final.odb ECO_DATA=build/pictures/overrun \
	  ECO_NETS='$(OVERRUN_NETS)' $(OPENROAD) -python -exit -no_init -threads 1 scripts/eco_data.py
	$${PYTHON_EXE:-python3} scripts/draw_eco.py build/pictures/overrun runs/eco_cells.png \
	  --title "gemv_slice release 1.3, code_overrun ECO on the release 1.2 layout"
