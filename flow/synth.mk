# gemv_slice libraries and synthesis settings

# Libraries and corners
# LVT comes first, so it gives the flops and the clock buffers. SLVT joins only
# where timing needs it, and scripts/count_vt.tcl holds it to 35% of the cells.
export ASAP7_USE_VT ?= LVT
export CORNER = WC
export CORNERS = slow fast
MEMORY_NAMES = fakeram_256x128 fakeram7_64x256 fakeram7_128x64
MEMORY_LEFS = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_HOME)/asap7/lef/$(name).lef)
MEMORY_LIBS = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_HOME)/asap7/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(MEMORY_LEFS)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)

# Synthesis
CODES_PER_CYCLE ?= 4
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_TOP_PARAMS = CODES_PER_CYCLE $(CODES_PER_CYCLE)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/^create_clock -name core_clk -period ([0-9.]+).*/\1/p' $(PROJECT_DIR)/constraints/func.sdc)
# The stock full- and half-adder map and the inner ABC pass of 'synth' give slow
# arithmetic on this kit, so both are left out and ABC maps the adders for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

