# Slew and timing repair on the routed top
#
# Judged on sign-off's own extraction of the routed top, with the SDC's derates as they stand, so
# the fast corner also carries the aged clock derate and hold is repaired there with some margin
# to spare. Only added and resized cells move, and only their nets are routed again.

source $::env(SCRIPTS)/eco_route.tcl
source $::env(SCRIPTS)/clock_arrival.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(PARTITION_VIEWS)

define_corners slow fast
foreach {corner lib_corner} {slow SS fast FF} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${lib_corner}_nldm_2*.lib*] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $views/pcbf_part_$corner.lib
}
read_db $::env(ECO_IN_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# As in the flow: scan enable free, so that hold repair sees the shift paths, and no setup from it
set ::clock_tree_built 1
set ::env(SCAN_ENABLE_FREE) 1
read_sdc $::env(ECO_IN_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

proc report_slack {label} {
  foreach corner {slow fast} {
    utl::report [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}
report_slack "top_eco: routed"

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  error "top_eco: no global routes in $::env(ECO_IN_ODB)"
}
remove_fillers
global_route -start_incremental

# The routed cells keep their places while the new and the resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst [$inst getMaster]
  }
}

# Port registers clocked early. Sign-off holds the registers on port paths within 50 ps of their
# mean clock arrival, and the rst_n copy at the array's centre sat 72 ps early in run top-signoff-1,
# where the top's tree is shallowest. Each register more than PORT_SKEW_LIMIT ps early gets BUFx2
# stages on its clock pin, about 19 ps each at SS. Scan ports are left out, as func holds scan_en.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_pins [lsort -unique [concat [register_clock_pins $inputs from] [register_clock_pins $outputs to]]]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delayed 0
foreach clock {clk axil_clk} {
  set pins {}
  foreach pin [clock_register_pins $clock] {
    if {[lsearch -exact $port_pins $pin] >= 0} {
      lappend pins $pin
    }
  }
  set mean [mean_arrival $pins]
  utl::report [format "top_eco: %d port registers of %s, mean arrival %.1f ps" [llength $pins] $clock $mean]
  foreach pin $pins {
    set early [expr {$mean - [get_property $pin arrival_max_rise]}]
    if {$early <= $::env(PORT_SKEW_LIMIT)} {
      continue
    }
    set stages [expr {int(round($early / 19.0))}]
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $delay_master port_clock_delay_${delayed}_$stage]
      set net [odb::dbNet_create $block port_clock_delay_${delayed}_${stage}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$iterm getNet]
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      $buffer setLocation [expr {$x + 1000}] $y
      $buffer setPlacementStatus PLACED
    }
    utl::report [format "top_eco: %s %.1f ps early, %d delay stages" $name $early $stages]
    incr delayed
  }
}
report_slack "top_eco: port registers"

repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_slack "top_eco: repaired"

foreach {inst master} $locked {
  if {[$inst getMaster] ne $master} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
eco_route_placed top_eco
global_route -end_incremental
foreach {inst master} $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set violations [eco_detailed_route [file rootname $::env(ECO_OUT_ODB)]_drc.rpt top_eco]
eco_fill

write_db $::env(ECO_OUT_ODB)
write_sdc [file rootname $::env(ECO_OUT_ODB)].sdc
if {$violations > 0} {
  error "top_eco: $violations detailed routing violations remain"
}
