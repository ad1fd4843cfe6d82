# Routing of pcbf_top

# Signals on M2-M7, set with the floorplan, and the supply straps on M8-M9

# First pass: no repair at global route, whose hold repair would meet the same buffer ceiling as
# the tree's (cts.mk)
export SKIP_INCREMENTAL_REPAIR = 1

# Global routing layers and their adjustment, set again ahead of global routing: the platform's
# FASTROUTE_TCL is read only with the floorplan, before the clock layers of cts.mk apply
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
