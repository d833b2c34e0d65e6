export PLATFORM = asap7

# synthesis maps for the slow corner
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# RVT first, so flops and clock buffers are RVT
export ASAP7_USE_VT = RVT LVT SLVT

# ripple adders from the stock map miss the period at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# written arrays mapped to named flops ahead of synthesis
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/common/map_memories.tcl

export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                   $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                   $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
