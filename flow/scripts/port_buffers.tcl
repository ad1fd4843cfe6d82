# Port buffers at their pins (PRE_RESIZE_TCL)
#
# Global placement pulls the buffer that buffer_ports puts on each port towards the logic behind it.
# That leaves a long unbuffered wire on the port's side, which breaks the slew limit at the outputs
# and loads the top's driver at the inputs. Each such buffer goes to its pin here, and repair then
# buffers the wire on the inside, where it is timed.

set block [ord::get_db_block]
set core [$block getCoreArea]

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }

  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  incr moved
}

utl::report "Port buffers: $moved moved to their pins"
