# Before the tree (PRE_CTS_TCL): the common steps, then the partitions' clock pins off

source $::env(SCRIPTS)/cts_prepare.tcl

# Counting the partitions' insertion delay, the tree builder delayed the top's registers by chains
# of buffers, and taking them as plain sinks it clocked their registers a whole insertion delay
# after the top's (runs/13-top-clock-tree.rst). So the tree is built for the top's own sinks, and
# clock_trunk.tcl gives the partitions a trunk of their own afterwards.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "pcbf_part"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::partition_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "clock_trunk: [llength $::partition_clock_pins] partition clock pins off the tree"
if {[llength $::partition_clock_pins] != 4} {
  error "clock_trunk: expected 4 partition clock pins"
}
