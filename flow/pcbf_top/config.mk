# pcbf_top on ASAP7

export PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW := $(PROJECT)/flow/pcbf_top
export SCRIPTS := $(PROJECT)/flow/scripts

export DESIGN_NAME = pcbf_top
export PLATFORM = asap7

# The hardened partition, placed, with a timing view for each corner
PARTITION_VIEWS ?= $(PROJECT)/build/pcbf_part/results/asap7/pcbf_part/base

# Macros. The SRAM's view is typical only.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PARTITION_VIEWS)/pcbf_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PARTITION_VIEWS)/pcbf_part_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners. Synthesis maps at SS, and the later stages repair both corners.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PARTITION_VIEWS)/pcbf_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PARTITION_VIEWS)/pcbf_part_fast.lib

include $(TOP_FLOW)/synth.mk
include $(TOP_FLOW)/floorplan.mk
include $(TOP_FLOW)/place.mk
