# Routing steps shared by the ECOs on routed databases

# The global router redoes only nets whose pins changed while it watches, so each net's first pin
# is taken off and put back. Its old wire goes, and the detailed router draws it again.
proc eco_route_again {nets} {
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Nets of the cells that legalization placed or moved, routed again
proc eco_route_placed {label} {
  set nets {}
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    incr placed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  eco_route_again [dict keys $nets]
  utl::report "$label: $placed cells placed, [dict size $nets] of their nets routed again"
}

# An incremental detailed route can stop at an untouched pin whose access points all lie outside
# the router's window (DRT-1231). The net of each such pin loses its wires, and the route runs again.
# Returns the violations left.
proc eco_detailed_route {report label} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == 3 || [llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
      set net [$iterm getNet]
      utl::report "$label: no access point at $pin, [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return [drt::detailed_route_num_drvs]
}

# Fillers and decaps back in the gaps, and the supplies connected
proc eco_fill {} {
  filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
    DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
  global_connect
  check_placement
}
