# pcbf_top with an ECO's patched RTL (ECO_NAME), synthesized as the released top was, for the ECO's
# cones and as the reference of its equivalence

include $(dir $(DESIGN_CONFIG))../pcbf_top/config.mk

export VERILOG_FILES = $(PROJECT)/build/eco/$(ECO_NAME)/src/rtl/pcbf_pkg.sv \
                       $(sort $(wildcard $(PROJECT)/build/eco/$(ECO_NAME)/src/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT)/build/eco/$(ECO_NAME)/src/rtl/top/*.sv))
