# Placement of pcbf_part

export PLACE_DENSITY = 0.62

# Scan chains by location, on the global placement
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl
export SCAN_DOMAINS = clk 0 8

# Port buffers to their pins ahead of repair
export PRE_RESIZE_TCL = $(SCRIPTS)/port_buffers.tcl

# Supply pins of the cells added since the grid
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/supply_connect.tcl
