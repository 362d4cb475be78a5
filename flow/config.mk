# ORFS settings for synthesis of tical

TICAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = tical
export PLATFORM    = asap7

export VERILOG_FILES      = $(sort $(wildcard $(TICAL_ROOT)/rtl/*.sv))
export SDC_FILE          ?= $(TICAL_ROOT)/constraints/tical_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Liberty at the slow corner, RVT first so that flops and most logic stay RVT
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT

# Macros
MACROS = fakeregfile_64x64 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis
# The stock full- and half-adder map and Yosys's own ABC pass are left out,
# since on this kit they have given slower multipliers at the slow corner.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc

# Every module keeps its boundary, so that unit counts and path names survive
# into the placed database.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Constants cross module boundaries. Without this, the zero rows that the
# multipliers pass into their carry-save modules stay as full adders with tied
# inputs, about 8,000 tie cells in all.
export SYNTH_OPT_HIER = 1

export SKIP_REPORT_METRICS = 1
