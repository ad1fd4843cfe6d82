# After the tree (POST_CTS_TCL): the partitions' trunk and the AXI4-Lite delay, the corner turn's
# SRAMs on buffers of their own, then the common steps

source $::env(TOP_FLOW)/clock_trunk.tcl

# Each SRAM clock pin gets a buffer of its own beside it, fed from the net above its nearest leaf.
# Hung on that net directly, the four SRAMs' 100 fF took its wire delay to 380-530 ps
# (runs/17-top-clock-tree.rst).
set sram_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y

  # Nearest leaf buffer of the tree on the same clock
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_leaf_*_${net_name}" [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_repair: no leaf buffer of $net_name found for $inst_name"
  }

  set buffer [odb::dbInst_create $block $sram_master clock_sram_$index]
  incr index
  trunk_place $buffer [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set out [trunk_net [$buffer getName]]
  [$buffer findITerm Y] connect $out
  $iterm connect $out
  puts [format "cts_repair: %s/%s on its own buffer %s, fed from above leaf %s" $inst_name $pin_name \
    [$buffer getName] [$best getName]]
}

# The common steps find no SRAM left to hang
set ::macro_clock_pins {}
source $::env(SCRIPTS)/cts_repair.tcl
