# pcbf_part from the clock tree on

include $(dir $(DESIGN_CONFIG))config.mk
include $(PARTITION)/cts.mk
include $(PARTITION)/route.mk
include $(PARTITION)/final.mk
