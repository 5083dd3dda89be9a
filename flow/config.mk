export PLATFORM = asap7
export DESIGN_NAME = dethead
export DESIGN_NICKNAME = dethead

# synthesis
export VERILOG_FILES = $(sort $(wildcard rtl/*.v rtl/*.sv))
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE = constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# macros
SRAMS = fakeram7_256x256 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# stages
include flow/floorplan.mk
include flow/place.mk
include flow/cts.mk
include flow/route.mk
include flow/final.mk
