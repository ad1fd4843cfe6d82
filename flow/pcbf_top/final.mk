# Finishing of pcbf_top

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/net_names.tcl

# The partition's layout, merged into the top's GDS
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds
