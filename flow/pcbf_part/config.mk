# pcbf_part on ASAP7

export PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PARTITION := $(PROJECT)/flow/pcbf_part
export SCRIPTS := $(PROJECT)/flow/scripts

export DESIGN_NAME = pcbf_part
export PLATFORM = asap7

# Macros, whose views are typical only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners. Synthesis maps at SS, and the later stages repair both corners.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

include $(PARTITION)/synth.mk
include $(PARTITION)/floorplan.mk
include $(PARTITION)/place.mk
