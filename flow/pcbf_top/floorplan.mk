# Floorplan of pcbf_top
#
# The die, the notch, the channels and the hub are derived from the size of the partition's
# abstract in geometry.tcl, before the floorplan is made.

export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/die.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# M7 runs north and south over the partitions, M8 and M9 carry only the supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
