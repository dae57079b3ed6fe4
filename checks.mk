# Project checks and CI
# Functional checks
SIGNOFF_CONFIG = signoff/gemv_slice.toml
SIGNOFF_JOBS ?= 4

.PHONY: ci test model-check table-check xcheck bench-signoff overrun-bench early-signoff scan-sim clock-report hold-cells setup-path-holds signoff

model-check:
	python3 model/test_model.py

# Regenerate the table and the test cases into build/ and compare with the committed files
table-check:
	mkdir -p build/check
	python3 scripts/gen_magnitude_table.py --output build/check/magnitude_table.sv
	cmp build/check/magnitude_table.sv rtl/magnitude_table.sv
	python3 model/make_cases.py --out build/check/cases
	diff -r build/check/cases tests/cases

XCHECK_DESIGN ?= design.json
XCHECK_DIR ?= build/xcheck

xcheck:
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -gno-assertions -o $(XCHECK_DIR)/xcheck.vvp -s gemv_slice_xcheck \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(XCHECK_DESIGN)"))["files"]))') \
	  tb/macros/*.sv tests/cells/ICGx1_ASAP7_75t_L.v tests/xcheck/gemv_slice_xcheck.sv
	vvp -n $(XCHECK_DIR)/xcheck.vvp

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

# The patched copy's bench, on the patched sources
overrun-bench: overrun-src
	signoff run $(OVERRUN_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci-overrun

# Yosys proofs for the mutants that no port can show
.PHONY: proofs
proofs:
	tests/proofs/run_proofs.sh

early-signoff: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

ci: model-check table-check xcheck proofs bench-signoff overrun-bench ci-flow early-signoff

test: ci

# Full sign-off from a clean checkout: the layout to GDS with its hold ECO and
# the hand-off views, the command, then the project's own scripts
SCAN_DB ?= $(SE_RESULTS)/6_final.odb

scan-sim: scan-enable-eco
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_sim.sh $(SCAN_DB)

# Clock insertion delay and skew, one session a corner. CLOCK_MAX_SKEW_PS and
# CLOCK_MAX_LATENCY_PS set limits.
CLOCK_DB ?= $(SE_RESULTS)/6_final.odb
CLOCK_CORNERS ?= SS TT FF

clock-report:
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	    CLOCK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) CLOCK_MAX_LATENCY_PS=$(CLOCK_MAX_LATENCY_PS) \
	    $(OPENROAD_RUN) scripts/clock_tree.tcl || status=1; \
	done; \
	exit $$status

# Hold cells by stage and class, and the scan steps, of a layout
HOLD_DB ?= $(SE_RESULTS)/6_final.odb

hold-cells:
	HOLD_DB=$(HOLD_DB) $(OPENROAD_RUN) scripts/hold_buffers.tcl
	STEPS_DB=$(HOLD_DB) $(OPENROAD_RUN) scripts/scan_steps.tcl

# Hold cells on the worst setup paths at SS, which fails on one ahead of a
# branch point
SETUP_RESULTS ?= $(SE_RESULTS)

setup-path-holds:
	HOLD_DB=$(SETUP_RESULTS)/6_final.odb SETUP_SPEF=$(SETUP_RESULTS)/6_final.spef PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_RUN) scripts/setup_path_holds.tcl

# Record pictures of a layout: cells by unit, the core_clk tree and the worst
# setup path, each a PNG in PICTURE_DIR. The data goes to build/pictures/.
PICTURE_DB ?= $(SE_RESULTS)/6_final.odb
PICTURE_DIR ?= runs
PICTURE_DATA = build/pictures/$(notdir $(patsubst %/,%,$(dir $(abspath $(PICTURE_DB)))))_$(basename $(notdir $(PICTURE_DB)))

.PHONY: pictures
pictures: $(if $(filter $(SE_RESULTS)/6_final.odb,$(PICTURE_DB)),scan-enable-eco)
	mkdir -p $(PICTURE_DATA) $(PICTURE_DIR)
	PICTURE_DB=$(PICTURE_DB) PICTURE_DATA=$(PICTURE_DATA) PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_RUN) scripts/layout_data.tcl
	python3 scripts/draw_layout.py $(PICTURE_DATA) $(PICTURE_DIR)

# Run every check even after a failure, and fail at the end if any failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv. The release 1.2 views and
# sign-off run beside the code_overrun ECO stage, and the two sign-off runs
# take turns on the record file.
SIGNOFF_ARGS ?=
SIGNOFF_LOCK = flock build/signoff.lock

.PHONY: signoff-base
signoff:
	$(MAKE) --no-print-directory -j2 signoff-base overrun-signoff

signoff-base: handoff
	status=0; \
	$(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/gemv_slice $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory count-vt CHECK_DB=$(SE_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(RESULTS)/3_place.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(RESULTS)/4_cts.odb CHECK_UTILIZATION=0 || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory hold-cells || status=1; \
	$(MAKE) --no-print-directory setup-path-holds || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status
