# pcbf_top after ECO 1: the patched RTL, synthesized as the released top was, for the ECO's cones
# and as the reference of its equivalence

include $(dir $(DESIGN_CONFIG))../pcbf_top/config.mk

export VERILOG_FILES = $(PROJECT)/build/eco/src/rtl/pcbf_pkg.sv \
                       $(sort $(wildcard $(PROJECT)/build/eco/src/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT)/build/eco/src/rtl/top/*.sv))
