# Abstract and timing views of the routed top for chip integration, one corner a session

set corner $::env(VIEW_CORNER)
set lib_corner [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

define_corners $corner
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${lib_corner}_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(PARTITION_VIEWS)/pcbf_part_$corner.lib
read_db $::env(FINAL_ODB)

# Scan enable stays free, so that the view serves shift as well. The clocks are propagated, so
# that the arcs carry the top's insertion delay.
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
read_sdc constraints/pcbf_top.func.sdc
set_propagated_clock [all_clocks]

# The timing model would count the input driver into every arc
set_drive 0 [all_inputs]

read_spef $::env(FINAL_SPEF)

write_timing_model -library_name pcbf_top_$corner -cell_name pcbf_top $::env(VIEWS)/pcbf_top_$corner.lib
