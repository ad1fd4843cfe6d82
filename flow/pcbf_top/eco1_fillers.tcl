# Fillers of the released top, for ECO 1's fill (eco1_fill.tcl): name, master, place and orientation
read_db $::env(RELEASED_ODB)
set out [open $::env(RELEASED_FILLERS) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]] "\t"]
  }
}
close $out
