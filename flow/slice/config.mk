PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
include $(PROJECT_DIR)/flow/asap7.mk

export DESIGN_NAME = pucch_slice
export DESIGN_NICKNAME = pucch_slice
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/slice/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/slice/synth.sdc

ifneq ($(REGEN_LANES),)
export VERILOG_TOP_PARAMS = REGEN_LANES $(REGEN_LANES)
endif

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Yosys turns the cover-code case tables into read-only arrays of 64 x 79 bits,
# which are mapped to logic; no array that is written comes near this bound.
export SYNTH_MEMORY_MAX_BITS = 8192
