# pcbf_top from the clock tree on

include $(dir $(DESIGN_CONFIG))config.mk
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
include $(TOP_FLOW)/final.mk
