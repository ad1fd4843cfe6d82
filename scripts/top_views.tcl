# Abstract and timing views of the routed top for chip integration, one corner a session
#
# Derates and slews. write_timing_model sets the SDC's derates aside, so its setup and hold
# constraints leave out the long-life derates inside the top, and it times the ports at a
# transition of 0. Its clock-to-output arcs give the latest path only, which the chip then reads
# for hold as well. This script therefore computes each constraint and each output's arrival
# again, from the worst slack against port delays of 0, no clock uncertainty and no load, and
# scripts/top_view_checks.py puts them into the view. A constraint belongs to the clock of the
# registers that capture the port (rst_n and scan_en have one to each clock), and an arc to the
# clock that launches the output, so each port is timed against that clock alone:
#   setup constraint  = period - setup slack, with the derates, data at 100 ps and the clocks at 0
#   hold constraint   = -hold slack, with the derates, data at 0 and the clocks at 60 ps
#   clock to output   = the model's latest arc, moved by the latest arrival with the clocks at
#                       60 ps, and a second arc beside it for the earliest arrival with the clocks at 0
# 100 and 60 ps are the limits on data and clock transitions that the top's own sign-off holds
# (its set_max_transition), so each figure is the worst that the top passes. The chip derates the
# output arcs itself, so those are computed without derates. The same sums with no derates and
# transitions of 0 must give the model's own constraints within 0.01 ps, or the run fails.

set corner $::env(VIEW_CORNER)
set lib_corner [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS)

define_corners $corner
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${lib_corner}_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(PARTITION_VIEWS)/pcbf_part_$corner.lib
read_db $::env(FINAL_ODB)

# The SDC's port delays carry reference pins, which OpenSTA can neither replace nor unset, so they
# are only recorded here: the constraints below need delays of their own on each port. Its input
# drivers are left out as well, because the timing model would count them into every arc.
# Scan enable stays free, so that the view serves shift as well. The clocks are propagated, so
# that the arcs carry the top's insertion delay.
set port_clocks {}
proc record_port_clock {args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach port [lindex $args end] {
    dict set ::port_clocks [get_full_name $port] $clock
  }
}
rename set_input_delay views_set_input_delay
rename set_output_delay views_set_output_delay
rename set_driving_cell views_set_driving_cell
interp alias {} set_input_delay {} record_port_clock
interp alias {} set_output_delay {} record_port_clock
proc set_driving_cell {args} {}
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
read_sdc constraints/pcbf_top.func.sdc
set_propagated_clock [all_clocks]
rename set_input_delay {}
rename set_output_delay {}
rename set_driving_cell {}
rename views_set_input_delay set_input_delay
rename views_set_output_delay set_output_delay
rename views_set_driving_cell set_driving_cell

read_spef $::env(FINAL_SPEF)

write_timing_model -library_name pcbf_top_$corner -cell_name pcbf_top $views/pcbf_top_${corner}_model.lib

# Clocks and ports
set clocks [lmap clock [all_clocks] {get_name $clock}]
set clock_ports [get_ports [lmap clock $clocks {get_full_name [get_property [get_clocks $clock] sources]}]]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Port delays of 0 on both clocks. The paths between the clocks are cut, so that each search
# below times a port against one clock, as the model's arc to that clock's pin does.
set_clock_uncertainty 0 [all_clocks]
set_false_path -from [get_clocks clk] -to [get_clocks axil_clk]
set_false_path -from [get_clocks axil_clk] -to [get_clocks clk]
set_load 0 $outputs
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $inputs
  set_output_delay 0 -clock $clock -add_delay $outputs
}

# Worst slack of each port, clock, side and data edge. The paths are searched for each port, since
# a pin's slack property does not tell the clocks apart. A search returns the worst path of each
# clock's group, and the capture clock of each path is also its launch clock.
proc port_slacks {direction ports sides} {
  set found {}
  foreach port $ports {
    foreach side $sides {
      foreach edge {rise fall} {
        set end [expr {$direction eq "input" ? "from" : "to"}]
        set worst {}
        foreach path [find_timing_paths -${edge}_$end $port -path_delay $side] {
          set clock [get_name [get_property $path endpoint_clock]]
          set slack [get_property $path slack]
          if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
            dict set worst $clock $slack
          }
        }
        foreach clock $::clocks {
          set slack [expr {[dict exists $worst $clock] ? [dict get $worst $clock] : "INF"}]
          dict set found [get_full_name $port] $clock $side $edge $slack
        }
      }
    }
  }
  return $found
}
proc transitions {data clock} {
  set_input_transition $data $::inputs
  set_input_transition $clock $::clock_ports
}

# Inputs with the derates
set data_limit 100
set clock_limit 60
transitions $data_limit 0
set setup [port_slacks input $inputs max]
transitions 0 $clock_limit
set hold [port_slacks input $inputs min]

# Inputs and outputs as the model times them, and the outputs' latest arrival
unset_timing_derate
transitions 0 0
set plain_inputs [port_slacks input $inputs {max min}]
set plain_outputs [port_slacks output $outputs {max min}]
transitions 0 $clock_limit
set late [port_slacks output $outputs max]

# Rows: direction port clock side edge slack_as_modelled slack_as_bounded
set table [open $views/pcbf_top_${corner}_checks.txt w]
puts $table "# inputs: setup (max) at data $data_limit, clocks 0 ps, hold (min) at data 0, clocks $clock_limit ps, with derates;"
puts $table "# outputs: latest (max) with the clocks at $clock_limit ps, earliest (min) at 0, without derates"
foreach clock $clocks {
  set source [get_property [get_clocks $clock] sources]
  puts $table "clock $clock [get_full_name $source] [get_property [get_clocks $clock] period]"
}
dict for {port clock} $port_clocks {
  puts $table "port $port $clock"
}
dict for {port by_clock} $plain_inputs {
  dict for {clock sides} $by_clock {
    dict for {side edges} $sides {
      dict for {edge slack} $edges {
        set bounded [dict get [expr {$side eq "max" ? $setup : $hold}] $port $clock $side $edge]
        puts $table "input $port $clock $side $edge $slack $bounded"
      }
    }
  }
}
dict for {port by_clock} $plain_outputs {
  dict for {clock sides} $by_clock {
    dict for {side edges} $sides {
      dict for {edge slack} $edges {
        set bounded [expr {$side eq "max" ? [dict get $late $port $clock $side $edge] : $slack}]
        puts $table "output $port $clock $side $edge $slack $bounded"
      }
    }
  }
}
close $table
exec python3 scripts/top_view_checks.py $corner $views/pcbf_top_${corner}_model.lib \
  $views/pcbf_top_${corner}_checks.txt $views/pcbf_top_$corner.lib >@ stdout
