# Long-life derates, sourced by every mode's constraints
#
# Ageing belongs to the slow corner only. Sign-off times one corner a session and names its role in
# SIGNOFF_ROLE. The flow loads its corners slow and fast into one session, so there the aged numbers
# apply to both, which only makes hold at the fast corner more pessimistic.

if {[info exists ::env(SIGNOFF_ROLE)]} {
  set aged [expr {$::env(SIGNOFF_ROLE) eq "slow"}]
} else {
  set aged [expr {"slow" in [sta::scenes]}]
}

# Cells and nets, 1.124 = 1.05 x 1.07 late on cells when aged
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay [expr {$aged ? 1.124 : 1.05}]
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros have a typical view only, so they take 10%, and 1.177 = 1.10 x 1.07 when aged
foreach macro $typical_only_macros {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay [expr {$aged ? 1.177 : 1.10}] [get_lib_cells */$macro]
}
