# Ahead of global routing (PRE_GLOBAL_ROUTE_TCL): layers, the partitions' clock load, no regions,
# and the hold margin of the repair at global route

source $::env(TOP_FLOW)/fastroute.tcl

# The partitions' clock load, which write_sdc does not keep
source $::env(TOP_FLOW)/partition_view.tcl
partition_clock_load

# The regions have placed their cells, and from here on they only keep repair's new cells out. At
# global route the centre's hold buffers found no row within the legalizer's reach outside the centre
# region and the crossing (DPL-0036 on u_combine/hold20242), so the regions are removed and their
# free rows serve repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The global route stage's repair aims at its own hold margin, where the clock tree stage's aims at
# HOLD_SLACK_MARGIN. Only this stage's session sees the change.
if {[info exists ::env(GRT_HOLD_SLACK_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
}
