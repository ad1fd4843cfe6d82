# Views of the partition for the top, one corner a session
#
# With several corners loaded, the fast view would get the slow clock-to-output and hide hold
# misses at the top, so the Makefile runs this once for each VIEW_CORNER. The functional SDC is read
# without drivers, which the timing model would count into every arc, and with scan enable free,
# so that the view serves shift as well. From the routed partition, the clocks are propagated and
# the view's clock tree arcs carry the tree's insertion delay, which the top's tree builder
# subtracts. From the partition's tree, clocks are propagated and wires estimated; from the placed
# partition, clocks are ideal.

set corner $::env(VIEW_CORNER)
set lib_corner [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

define_corners $corner
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${lib_corner}_nldm_2*.lib*] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(VIEW_ODB)

set ::env(PARTITION_VIEWS) 1
set ::env(SCAN_ENABLE_FREE) 1
source $platform/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] || [info exists ::env(VIEW_PROPAGATED)]} {
  set ::clock_tree_built 1
  read_sdc constraints/pcbf_part.func.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc constraints/pcbf_part.func.sdc
}
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name pcbf_part_$corner -cell_name pcbf_part $::env(VIEWS)/pcbf_part_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/pcbf_part.lef
