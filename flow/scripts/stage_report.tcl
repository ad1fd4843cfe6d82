# Timing, size and flavours of a stage's database, in functional mode at both corners
#
# Reads STAGE_ODB and the mode's SDC, with the long-life derates, and estimates wires from the
# placement. Clocks stay ideal until the tree is built.

set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner lib_corner} {slow SS fast FF} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${lib_corner}_nldm_2*.lib*] {
    read_liberty -corner $corner $lib
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(STAGE_ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Timing
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1
foreach {corner side} {slow max slow min fast min} {
  set worst [sta::worst_slack -corner $corner -$side]
  set total [sta::total_negative_slack -corner $corner -$side]
  utl::report "[format %-5s $corner] $side worst slack [format %.1f $worst] ps, total negative [format %.0f $total] ps"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 5

# Cells, registers and flavours
set block [ord::get_db_block]
set cells 0
set area 0.0
set macro_area 0.0
set registers 0
set gates 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    incr registers
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
utl::report "Cells $cells (registers $registers, clock gates $gates), SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"
utl::report "Cell area [format %.0f $area] um2, macros [format %.0f $macro_area] um2,\
  core [format %.0f $core_area] um2, utilization [format %.1f [expr {100 * ($area + $macro_area) / $core_area}]]%"
