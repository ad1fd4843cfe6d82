# Port skew as sign-off measures it, and delay stages on the clock pins of early port registers
# (final ECO, final_eco.tcl)
#
# Sign-off holds each register on a port path within 50 ps (5% of the period) of its clock's mean
# arrival, at every corner. That mean counts every register of the clock, blocks aside, and each
# register's arrival lies midway between its early and late latency (::clock_arrival::latencies of
# the SDC helper). The tree stage (clock_trunk.tcl) balances the port registers against their own
# mean, on late arrivals and placement estimates. On top-final-32 that mean lay between the sample
# stream's 134 input registers by the notch and the output stream's 80 registers at the south
# edge: at SS the first lay 38.6 to 64.3 ps ahead of the mean of all 2,862 clk registers and the
# second up to 36.2 ps behind it, and sign-off failed on the first (top-signoff-31,
# runs/31-port-skew.rst).
#
# Here each port register more than FINAL_ECO_PORT_SKEW ps ahead of its clock's mean, at either
# corner, gets BUFx2 stages on its clock pin beside it, as many as its distance over that figure
# needs at the stage delay of the round before (16 ps in the first), and the measure is taken
# again, three rounds at most. On sign-off's SS timing of top-final-32, one BUFx2 stage on each of
# the 141 registers more than 35 ps early moved them 16 ps, and a second stage on the 123 still
# over 35 ps left the earliest at 34.9 ps and the latest at 34.6 ps (runs/31-port-skew.rst). The
# margin of 15 ps under sign-off's limit is for the wires that the new cells and the rest of the
# ECO change. Registers late against the mean get nothing: no stage makes a clock earlier.
#
# A later clock takes hold from the input paths into these registers (31.9 ps of hold at SS on
# top-final-32 at the least), which the ECO's hold repair then mends, and setup from the paths out
# of them (more than 200 ps to spare, except core_reset_n with 60 ps).

source $::env(SCRIPTS)/clock_arrival.tcl

# {clock {pin names}} of the registers on port paths; scan enable, which reaches every scan flop,
# and blocks' clock pins are left out, as in the threshold swaps (vt_swap.tcl)
proc port_skew_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set found {}
  foreach pin [lsort -unique [concat [register_clock_pins $inputs from] \
                                [register_clock_pins [all_outputs] to]]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend found [get_full_name $clock] [get_full_name $pin]
    }
  }
  if {[dict size $found] == 0} {
    error "port_skew: no register on a port path"
  }
  return $found
}

# {clock {corner {pin ps}}}: every register's midway latency, with the clock cells' late derate of
# each corner's sign-off (aged at the slow corner)
proc port_skew_latencies {} {
  set found {}
  foreach {corner derate} [list slow $::aged_clock_derate fast $::flow_clock_derate] {
    set_timing_derate -late -clock -cell_delay $derate
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
          dict set found $clock $corner [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
        }
      }
    }
  }
  set_timing_derate -late -clock -cell_delay $::flow_clock_derate
  foreach clock [dict keys $::port_skew_registers] {
    foreach corner {slow fast} {
      if {![dict exists $found $clock $corner]} {
        error "port_skew: no latency of $clock at the $corner corner"
      }
    }
  }
  return $found
}

# {clock {corner {pin distance}}}: each port register's distance from its clock's mean (ps, early
# negative), with a line a clock and corner
proc port_skew_distances {label} {
  set latencies [port_skew_latencies]
  set distances {}
  dict for {clock pins} $::port_skew_registers {
    foreach corner {slow fast} {
      set times [dict get $latencies $clock $corner]
      set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
      set worst 0.0
      set worst_pin ""
      set over 0
      foreach pin $pins {
        if {![dict exists $times $pin]} {
          error "port_skew: no latency at $pin"
        }
        set distance [expr {[dict get $times $pin] - $mean}]
        dict set distances $clock $corner $pin $distance
        if {abs($distance) > abs($worst)} {
          set worst $distance
          set worst_pin $pin
        }
        if {abs($distance) > 50.0} {
          incr over
        }
      }
      utl::report [format "port_skew: %s: %s at %s, mean %.1f ps of %d registers; %s %.1f ps;\
        %d of %d over 50 ps" $label $clock $corner $mean [dict size $times] $worst_pin $worst \
        $over [llength $pins]]
    }
  }
  return $distances
}

set ::port_skew_registers [port_skew_registers]

# Clock pins of the registers that took stages, for the ECO's hold repair
set ::port_skew_staged {}

proc port_skew_repair {} {
  set limit $::env(FINAL_ECO_PORT_SKEW)
  set stage_master $::env(CLOCK_DELAY_CELL)
  set stage_delay 16.0
  set added 0
  set taken {}
  for {set round 1} {$round <= 3} {incr round} {
    set distances [port_skew_distances "round $round"]
    if {[dict size $taken] > 0} {
      # The stage delay at the slow corner, from the last round's stages
      set moved {}
      dict for {pin figures} $taken {
        lassign $figures clock distance stages
        lappend moved [expr {([dict get $distances $clock slow $pin] - $distance) / $stages}]
      }
      set stage_delay [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]
      utl::report [format "port_skew: %.1f ps a stage at SS on average" $stage_delay]
      if {$stage_delay < 4.0} {
        error "port_skew: a stage moved its register by $stage_delay ps only"
      }
    }
    # Stages wanted at each early register, over both corners
    set wanted {}
    dict for {clock corners} $distances {
      dict for {corner pins} $corners {
        dict for {pin distance} $pins {
          if {-$distance > $limit} {
            set stages [expr {int(ceil((-$distance - $limit) / $stage_delay))}]
            if {![dict exists $wanted $pin] || [dict get $wanted $pin] < $stages} {
              dict set wanted $pin [list $clock $stages]
            }
          }
        }
      }
    }
    if {[dict size $wanted] == 0} {
      break
    }
    if {$round == 3} {
      error "port_skew: [dict size $wanted] port registers still more than $limit ps early after\
        two rounds of stages"
    }
    set taken {}
    dict for {pin entry} $wanted {
      lassign $entry clock stages
      dict set taken $pin [list $clock [dict get $distances $clock slow $pin] $stages]
      if {[lsearch -exact $::port_skew_staged $pin] < 0} {
        lappend ::port_skew_staged $pin
      }
      set sta_pin [get_pins $pin]
      lassign [[sta::sta_to_db_pin $sta_pin] getAvgXY] found x y
      set location [list [expr {[ord::dbu_to_microns $x] + 1.0}] [ord::dbu_to_microns $y]]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set name port_skew_$added
        insert_buffer -buffer_cell $stage_master -load_pins [list $sta_pin] -location $location \
          -buffer_name $name -net_name ${name}_net
        # The command appends a number to both names; the new net drives the clock pin
        set net [[sta::sta_to_db_pin $sta_pin] getNet]
        if {[$net getSigType] ne "CLOCK"} {
          $net setSigType CLOCK
        }
        incr added
      }
    }
    utl::report "port_skew: round $round, stages on [dict size $wanted] registers, $added in all"
  }
  return $added
}
