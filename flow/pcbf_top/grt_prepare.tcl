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

# Repair at global route in this stage's session (ORFS's own): long nets first with a slew margin of
# their own (long_nets.tcl), and hold repair with the kit's hold cells, set free only after
# repair_design has taken its buffer list. Registers that capture from an input port get
# PORT_HOLD_EXTRA ps more hold margin for that repair alone (hold_classes.tcl): sign-off ages their
# whole capture clock at the slow corner, which no path inside the top shares with the port.
source $::env(SCRIPTS)/long_nets.tcl
rename repair_design_helper orfs_repair_design_helper
proc repair_design_helper {} {
  repair_long_nets_first orfs_repair_design_helper
  orfs_repair_design_helper
}

source $::env(SCRIPTS)/hold_classes.tcl

rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper {args} {
  if {[info exists ::env(HOLD_BUFFER_CELLS)]} {
    unset_dont_use $::env(HOLD_BUFFER_CELLS)
  }
  with_port_hold_margin orfs_repair_timing_helper {*}$args
  # Paths whose setup slack is less than the hold cell's delay, with BUFx2 (cts_repair.tcl)
  if {[info exists ::env(HOLD_BUFFER_CELLS)]} {
    set_dont_use $::env(HOLD_BUFFER_CELLS)
    with_port_hold_margin orfs_repair_timing_helper -hold {*}$args
  }
}
