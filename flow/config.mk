# stq synthesis through OpenROAD-flow-scripts
FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = stq
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(FLOW_DIR)/sdc/stq_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Register file macro, typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# Slow corner, with flops and clock buffers in LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping for speed
# The stock adder map uses FAx1 and HAxp5, which are slow at this corner.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176
