# Views of the partition for the top, one corner a session
#
# With several corners loaded, the fast view would get the slow clock-to-output and hide hold
# misses at the top, so the Makefile runs this once for each VIEW_CORNER. The functional SDC is read
# without drivers, which the timing model would count into every arc, and with scan enable free,
# so that the view serves shift as well. From the routed partition, the clocks are propagated and
# the view's clock tree arcs carry the tree's insertion delay, which the top's tree builder
# subtracts. From the partition's tree, clocks are propagated and wires estimated; from the placed
# partition, clocks are ideal.
#
# Derates and slews. write_timing_model sets the SDC's derates aside, so its setup and hold
# constraints leave out the long-life derates inside the partition, and it times the ports at a
# transition of 0, so that the clock reaches the partition's tree and the data its first cells
# sharper than at the top. Its clock-to-output arcs give the latest path only, which the top then
# reads for hold as well. This script therefore computes each constraint and each output's arrival
# again, from the worst slack at each port against port delays of 0, no clock uncertainty and no
# load, and flow/scripts/view_checks.py puts them into the view:
#   setup constraint  = period - setup slack, with the derates, data at 100 ps and the clock at 0
#   hold constraint   = -hold slack, with the derates, data at 0 and the clock at 60 ps
#   clock to output   = the model's latest arc, moved by the latest arrival with the clock at 60 ps,
#                       and a second arc beside it for the earliest arrival with the clock at 0
# 100 and 60 ps are the top's limits on data and clock transitions (its set_max_transition), so
# each figure is the worst that the top's sign-off lets through. The top derates the output arcs
# itself, as it does any cell's delay, so those are computed without derates. The same sums with
# no derates and transitions of 0 must give the model's own constraints within 0.01 ps, or the run
# fails.

set corner $::env(VIEW_CORNER)
set lib_corner [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS)

define_corners $corner
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${lib_corner}_nldm_2*.lib*] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(VIEW_ODB)

# The port delays are left out: write_timing_model sets them aside too, and the constraints below
# need an input delay of their own on each input.
set ::env(PARTITION_VIEWS) 1
set ::env(SCAN_ENABLE_FREE) 1
source $platform/setRC.tcl
rename set_input_delay views_set_input_delay
rename set_output_delay views_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
if {[info exists ::env(VIEW_SPEF)] || [info exists ::env(VIEW_PROPAGATED)]} {
  set ::clock_tree_built 1
  read_sdc constraints/pcbf_part.func.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc constraints/pcbf_part.func.sdc
}
rename set_input_delay {}
rename set_output_delay {}
rename views_set_input_delay set_input_delay
rename views_set_output_delay set_output_delay
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name pcbf_part_$corner -cell_name pcbf_part $views/pcbf_part_${corner}_model.lib
write_abstract_lef -bloat_occupied_layers $views/pcbf_part.lef

# Worst slack at each port and data transition
set period [get_property [get_clocks clk] period]
set data_limit 100
set clock_limit 60
set clock_port [get_ports clk]
set inputs [lsearch -all -inline -not -exact [get_ports * -filter "direction == input"] $clock_port]
set outputs [get_ports * -filter "direction == output"]
set_clock_uncertainty 0 [get_clocks clk]
set_load 0 $outputs
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
proc port_slacks {ports sides} {
  set found {}
  foreach port $ports {
    foreach side $sides {
      foreach edge {rise fall} {
        dict set found [get_name $port] $side $edge [get_property $port slack_${side}_$edge]
      }
    }
  }
  return $found
}
proc transitions {data clock} {
  set_input_transition $data $::inputs
  set_input_transition $clock $::clock_port
}
transitions $data_limit 0
set setup [port_slacks $inputs max]
transitions 0 $clock_limit
set hold [port_slacks $inputs min]
foreach side {-early -late} {
  set_timing_derate $side -cell_delay 1.0
  set_timing_derate $side -net_delay 1.0
  set_timing_derate $side -cell_delay 1.0 [get_lib_cells [lmap macro $typical_only_macros {string cat */ $macro}]]
}
transitions 0 0
set plain [port_slacks [concat $inputs $outputs] {max min}]
transitions 0 $clock_limit
set late [port_slacks $outputs max]

# Rows: direction port side edge slack_as_modelled slack_as_bounded
set table [open $views/pcbf_part_${corner}_checks.txt w]
puts $table "# period $period ps; inputs: setup (max) at data $data_limit, clock 0 ps, hold (min) at data 0, clock $clock_limit ps, with derates;"
puts $table "# outputs: latest (max) with the clock at $clock_limit ps, earliest (min) at 0, without derates"
dict for {port sides} $plain {
  dict for {side edges} $sides {
    dict for {edge slack} $edges {
      if {[dict exists $setup $port]} {
        set bounded [dict get [expr {$side eq "max" ? $setup : $hold}] $port $side $edge]
        puts $table "input $port $side $edge $slack $bounded"
      } else {
        set bounded [expr {$side eq "max" ? [dict get $late $port $side $edge] : $slack}]
        puts $table "output $port $side $edge $slack $bounded"
      }
    }
  }
}
close $table
exec python3 flow/scripts/view_checks.py $views/pcbf_part_${corner}_model.lib \
  $views/pcbf_part_${corner}_checks.txt $period $views/pcbf_part_$corner.lib >@ stdout
