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
# PORT_HOLD_EXTRA ps more hold margin for that repair alone, as clock uncertainty on their clock pins
# over the clocks' 8 ps: sign-off ages their whole capture clock at the slow corner, which no path
# inside the top shares with the port.
source $::env(SCRIPTS)/long_nets.tcl
rename repair_design_helper orfs_repair_design_helper
proc repair_design_helper {} {
  repair_long_nets_first orfs_repair_design_helper
  orfs_repair_design_helper
}

proc port_capture_clock_pins {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set clocks {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    # Scan enable reaches every scan flop, and is held at 0 in the functional mode. The partitions'
    # pins and the SRAMs have clocks of their own classes.
    if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] == 0
        || [get_property $pin lib_pin_name] eq "SE"
        || [regexp {^(pcbf_part|fake)} [get_property $cell ref_name]]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      lappend clocks $clock_pin
    }
  }
  return [lsort -unique $clocks]
}

rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper {args} {
  if {[info exists ::env(HOLD_BUFFER_CELLS)]} {
    unset_dont_use $::env(HOLD_BUFFER_CELLS)
  }
  set pins {}
  if {[info exists ::env(PORT_HOLD_EXTRA)]} {
    set pins [port_capture_clock_pins]
    set extra [expr {$::env(HOLD_SLACK_MARGIN) + $::env(PORT_HOLD_EXTRA)}]
    utl::report "grt_prepare: [llength $pins] registers capture from input ports, hold margin $extra ps"
    set_clock_uncertainty -hold [expr {8 + $::env(PORT_HOLD_EXTRA)}] $pins
  }
  orfs_repair_timing_helper {*}$args
  # Paths whose setup slack is less than the hold cell's delay, with BUFx2 (cts_repair.tcl)
  if {[info exists ::env(HOLD_BUFFER_CELLS)]} {
    set_dont_use $::env(HOLD_BUFFER_CELLS)
    orfs_repair_timing_helper -hold {*}$args
  }
  if {[llength $pins] > 0} {
    unset_clock_uncertainty -hold $pins
  }
}
