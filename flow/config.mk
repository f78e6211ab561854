export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = chinquapin
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/func.sdc

# macros
export RAMS = fakeram_256x64 fakeram_32x46 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# libraries: the first flavour gives the flops and the clock cells
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# timing views at both corners; the srams have one typical view, which serves both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_CLOCK_PERIOD_IN_PS = 1176

# arithmetic is mapped by the delay-driven abc run alone, since the stock full-adder map and the early abc pass give slower multipliers on this kit
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
