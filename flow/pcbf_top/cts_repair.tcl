# After the tree (POST_CTS_TCL): long nets of the register trees split, their clock-path slew, the
# partitions' trunk and the AXI4-Lite delay, the corner turn's SRAMs on buffers of their own, then
# the common steps

source $::env(TOP_FLOW)/clock_split.tcl

# Clock-path slew of the register trees, ahead of the trunk, whose delay stages follow the
# registers' arrivals. The common steps run it again for the trunk's and the SRAMs' nets.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(SCRIPTS)/clock_slew_repair.tcl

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

# Paths from and to ports, and between clk and axil_clk, share no clock path with their other end,
# so at SS sign-off counts its aged late derate (1.124) on the whole latency of their clocks, where
# the flow gives clock cells 1.05 because both corners share one session. In run top-signoff-1 that
# left 47 AXI4-Lite inputs 23 ps short of hold at SS, and sign-off read setup 34 ps worse than the
# flow's final report. Paths between two registers mostly part below the tree's upper levels, so
# those levels and the partitions' trunk get the aged derate here, the buffers that drive registers
# and SRAMs keep 1.05, and timing is repaired again.
proc upper_clock_cells {port} {
  set cells {}
  set todo [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
    foreach inst $buffers {
      set out [[$inst getFirstOutput] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set drives_leaf 0
      foreach iterm [$out getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || [regexp {^(BUF|INV|HB)} [$master getName]] || [$master getName] eq "pcbf_part"} {
          continue
        }
        set drives_leaf 1
      }
      if {!$drives_leaf} {
        lappend cells [$inst getName]
      }
      lappend todo $out
    }
  }
  return $cells
}
set upper {}
foreach port {clk s_axil_aclk} {
  lappend upper {*}[upper_clock_cells $port]
}
if {[llength $upper] == 0} {
  error "cts_repair: no upper clock cells found"
}
puts "cts_repair: [llength $upper] cells of the clock trees' upper levels take the aged derate"
set_timing_derate -late -cell_delay 1.124 [get_cells $upper]
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
