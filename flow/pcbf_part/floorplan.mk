# Floorplan of pcbf_part

# Core of 162.9 x 162.0 um for the specification's 52%: 6,700 um2 of cells after the scan swap, about
# 1,100 um2 more from repair, the bank inputs' hold buffers and the tree, and 5,852 um2 of banks and
# steering table

# The core is kept 2.16 um inside the die, since pdngen drops the vias of rails that lie on the die's
# edge and would leave the bottom rails of the bank channels unconnected. The margin is a multiple of
# the rows and of the M4 tracks, so that the banks' pins land on tracks where the banks meet the core.
export DIE_AREA = 0 0 167.184 166.32
export CORE_AREA = 2.16 2.16 165.024 164.16
export FOOTPRINT_TCL = $(PARTITION)/pins.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PARTITION)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
