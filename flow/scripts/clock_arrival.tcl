# Clock arrivals at registers, for the hooks that balance trees by hand

# Mean clock arrival at a list of clock pins, in ps
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock_arrival: no clock arrival on [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

# Clock pins of the registers at the start or end of a set of pins' paths
proc register_clock_pins {pins direction} {
  if {$direction eq "to"} {
    set ends [get_fanin -to $pins -startpoints_only -flat]
  } else {
    set ends [get_fanout -from $pins -endpoints_only -flat]
  }
  set clock_pins {}
  foreach cell [get_cells -of_objects $ends] {
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
    if {$pin ne ""} {
      lappend clock_pins {*}$pin
    }
  }
  return [lsort -unique $clock_pins]
}

# Registers of each clock
proc clock_register_pins {clock} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    foreach found [get_property $pin clocks] {
      if {[get_full_name $found] eq $clock} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}
