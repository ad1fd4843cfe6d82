# Before the tree (PRE_CTS_TCL): large clock gates split, SRAM clock pins off

source $::env(SCRIPTS)/clock_gate_split.tcl
split_clock_gates $::env(CLOCK_GATE_GROUP)
detailed_placement
global_connect

source $::env(SCRIPTS)/macro_clocks.tcl
