# Cabourg-CRE synthesis settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = cabourg_cre
export DESIGN_NICKNAME = cabourg_cre
export PLATFORM = asap7
export NUM_CORES = 8

# Sources
# Read the RTL list from the design description, so that synthesis and simulation share it.
ifeq ($(VERILOG_FILES),)
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
endif
export SDC_FILE = $(PROJECT_DIR)/constraints/cabourg_cre_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Corner and cells
# LVT comes first, so flops, clock gates and clock buffers are LVT. RVT and SLVT stay available to the mapper.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# Mapping
# The stock adder map (FAx1, HAxp5) and ABC's default script give slow arithmetic on this kit, so adders
# are left to ABC and the coarse synth runs without its own ABC pass.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
