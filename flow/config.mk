export DESIGN_NAME = rendezvous_engine
export DESIGN_NICKNAME = rendezvous_engine
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# SYNTHESIS
# Map at the slow corner. The first Vt gives the flops, ties and hold buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The kit's full-adder map (FAx1, HAxp5) is slow, and synth's own ABC pass is skipped so that ABC maps
# once, for delay, against the Liberty files.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# The completion window, a flop array of up to 96 x 48 bits, is larger than the stock memory limit.
export SYNTH_MEMORY_MAX_BITS = 8192

# MACROS
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*
