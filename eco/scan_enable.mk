# Hold ECO on scan_en, on the release 1.2 layout and on the release 1.3 layout

# flow/scan_enable_eco.tcl adds delay cells between the scan_en port and its
# buffer until the shift constraints' hold on scan_en's paths clears
# ECO_HOLD_MARGIN plus SE_GUARD on the start database's extraction with the
# new nets unextracted, flow/route_touched.py routes the touched nets around
# every other net's held wiring, and the check step extracts the result and
# fails under ECO_HOLD_MARGIN. The stock final report and GDS steps continue
# from 6_1_fill.odb. Each layout is a variant of its own:
# $(VARIANT)_se from the ECO stage's database, the block of the
# gemv_slice configuration, and $(VARIANT)_overrun_se from the code_overrun
# ECO's database, the block of the gemv_slice_overrun configuration.
SE_GUARD ?= 10
SE_SETTINGS = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) SE_GUARD=$(SE_GUARD)
SE_VARIANT = $(VARIANT)_se
SE_RESULTS = $(WORK)/results/asap7/gemv_slice/$(SE_VARIANT)
OVERRUN_SE_VARIANT = $(VARIANT)_overrun_se
OVERRUN_SE_RESULTS = $(WORK)/results/asap7/gemv_slice/$(OVERRUN_SE_VARIANT)
SE_INPUTS = $(FLOW_COMMON) constraints/shift.sdc flow/scan_enable_eco.tcl flow/eco_place.tcl \
	flow/route_touched.py flow/fastroute.tcl

# ORFS for variant $(1); the ECO of variant $(1) from the results folder $(2)
se_orfs = $(SE_SETTINGS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	$(subst FLOW_VARIANT=$(VARIANT),FLOW_VARIANT=$(1),$(ORFS_ARGS))
se_results = $(WORK)/results/asap7/gemv_slice/$(1)
se_run = mkdir -p $(call se_results,$(1)) && \
	cp $(2)/6_final.odb $(call se_results,$(1))/6_eco_in.odb && \
	cp $(2)/6_1_fill.sdc $(call se_results,$(1))/6_eco_in.sdc && \
	cp $(2)/6_final.spef $(call se_results,$(1))/6_eco_in.spef && \
	$(call se_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scan_enable_eco.tcl RUN_LOG_NAME_STEM=6_scan_patch SE_STEP=patch && \
	ROUTE_RELEASE_CROSSING=1 $(call se_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/route_touched.py RUN_LOG_NAME_STEM=6_scan_route \
	  ROUTE_IN_DB=$(call se_results,$(1))/6_scan_patched.odb ROUTE_NETS=$(call se_results,$(1))/6_scan_patch_nets.txt \
	  ROUTE_OUT_DB=$(call se_results,$(1))/6_1_fill.odb ROUTE_WORK=$(WORK)/objects/asap7/gemv_slice/$(1)/route_scan && \
	cp $(call se_results,$(1))/6_eco_in.sdc $(call se_results,$(1))/6_1_fill.sdc && \
	$(call se_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scan_enable_eco.tcl RUN_LOG_NAME_STEM=6_scan_check SE_STEP=check && \
	$(call se_orfs,$(1)) do-6_report do-gds

.PHONY: scan-enable-eco overrun-scan-enable-eco

scan-enable-eco: eco
	$(call stage,scan-enable-eco,$(STAMPS)/eco $(SE_INPUTS),,$(SE_RESULTS)/6_final.gds,$(call se_run,$(SE_VARIANT),$(ECO_RESULTS)),$(SE_SETTINGS))

overrun-scan-enable-eco: overrun-eco
	$(call stage,overrun-scan-enable-eco,$(STAMPS)/overrun-eco $(SE_INPUTS),,$(OVERRUN_SE_RESULTS)/6_final.gds,$(call se_run,$(OVERRUN_SE_VARIANT),$(OVERRUN_RESULTS)),$(SE_SETTINGS))

# Picture of the hold ECO's cells and nets on the release 1.3 layout
.PHONY: scan-enable-picture
scan-enable-picture:
	ECO_DB=$(OVERRUN_SE_RESULTS)/6_final.odb ECO_START_DB=$(OVERRUN_RESULTS)/6_final.odb ECO_DATA=build/pictures/scan_enable \
	  ECO_NETS=$(OVERRUN_SE_RESULTS)/6_scan_patch_nets.txt $(OPENROAD) -python -exit -no_init -threads 1 scripts/eco_data.py
	$${PYTHON_EXE:-python3} scripts/draw_eco.py build/pictures/scan_enable runs/scan_enable_eco.png \
	  --title "gemv_slice release 1.3.1, hold ECO on scan_en on the release 1.3 layout"
