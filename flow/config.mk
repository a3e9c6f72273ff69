PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM    = asap7
export DESIGN_NAME = goldsinny_nnc

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE      = $(PROJECT_DIR)/flow/func.sdc

# H stays at the RTL's value unless a trial synthesis sets it.
ifneq ($(H),)
export VERILOG_TOP_PARAMS = H $(H)
endif

# SRAM MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# LIBRARIES
# The first Vt gives the flops and clock buffers. RVT is needed for the
# ICGx1_ASAP7_75t_R behind the clock gate wrapper.
export CORNER       = WC
export ASAP7_USE_VT ?= LVT RVT

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) gives slow multipliers at this clock.
export ADDER_MAP_FILE :=
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
