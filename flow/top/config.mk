PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
SLICE_DIR ?= $(PROJECT_DIR)/build/flow/slice
include $(PROJECT_DIR)/flow/asap7.mk

export DESIGN_NAME = pucch_top
export DESIGN_NICKNAME = pucch_top
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/common/*.sv)) \
                       $(sort $(wildcard $(RTL_DIR)/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/top/synth.sdc

# the slices are hardened apart, and synthesis sees them by their timing view
export ADDITIONAL_LIBS = $(SLICE_DIR)/pucch_slice_slow.lib
export ADDITIONAL_LEFS = $(SLICE_DIR)/pucch_slice.lef
