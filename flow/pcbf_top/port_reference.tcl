# Port budgets against the registers that sign-off chooses on this layout (final stage)
#
# The SDC puts every port budget against the register nearest its clock's mean arrival
# (at_mean_arrival of the sign-off tool's SDC helper). write_sdc freezes that choice as a
# -reference_pin when the tree is built, and later stages read the frozen register. On the finished
# top, sign-off chose u_ingest/input_data[113] for clk at SS, whose clock arrives about 20 ps later
# than that of the frozen u_out_stream/m_axis_tdata[0], so the final stage read the scan_in paths
# into u_part0 at +9.3 ps where sign-off read -10.6 ps (top-signoff-9, runs/26-clean-run.rst).
#
# port_reference_refresh asks the same helper for each clock's register on the session's extracted
# wires, with the clock cells' aged derate of sign-off's slow corner, and sets every port delay of the
# stage's SDC again against it. The helper ranks registers by their distance from the mean at every
# corner loaded, so one register serves both corners here, where sign-off chooses one a corner. An
# input delay whose reference pin changes keeps its clock edge, so the new reference replaces the
# old one (reported below).

source /opt/signoff/sdc.tcl

proc port_reference_refresh {label} {
  set sdc_file $::env(RESULTS_DIR)/6_1_fill.sdc
  if {![file exists $sdc_file]} {
    error "port_reference: no $sdc_file"
  }
  set ::clock_tree_built 1
  set_timing_derate -late -clock -cell_delay $::aged_clock_derate
  set reference {}
  foreach clock {clk axil_clk} {
    lassign [at_mean_arrival $clock] -> name -> pin
    dict set reference $clock [get_full_name $pin]
  }
  set_timing_derate -late -clock -cell_delay $::flow_clock_derate

  # Every port delay with a reference pin, written again with the new pin of its clock
  set file [open $sdc_file]
  set lines [split [read $file] \n]
  close $file
  set count 0
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
            $line -> direction clock old]} {
      continue
    }
    if {![dict exists $reference $clock]} {
      error "port_reference: no reference register for clock $clock in: $line"
    }
    set new [dict get $reference $clock]
    set line [string map [list "-reference_pin \[get_pins \{$old\}\]" "-reference_pin \[get_pins \{$new\}\]"] $line]
    eval $line
    incr count
  }
  if {$count == 0} {
    error "port_reference: no port delay with a reference pin in $sdc_file"
  }
  set ::port_reference $reference
  dict for {clock pin} $reference {
    utl::report "port_reference: $label: $clock against $pin ($count port delays set again)"
  }
}
