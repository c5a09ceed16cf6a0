# Flow configuration of the top, read by OpenROAD-flow-scripts for synthesis
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
include $(PROJECT_DIR)/flow/rtl.mk

export DESIGN_NAME = bpu_top
export PLATFORM = asap7
export REVISION ?= base

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(call top_rtl,$(REVISION)))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/bpu_top.sdc
export SYNTH_HDL_FRONTEND = slang

# slow corner; RVT first gives the flops, ties and clock cells
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# The partition stays an instance. Its timing view joins the libraries once
# the partition's flow has written one (PART_LIB); before that only its ports
# are known.
export SYNTH_BLACKBOXES = bpu_part

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PART_LIB)
