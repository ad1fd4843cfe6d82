# Abstract LEF of the routed top: the L outline, cover obstructions over the L and every pin

# The view is written here from the database rather than by write_abstract_lef. That command
# covers the whole bounding rectangle with -bloat_occupied_layers, and without it copies the
# notch's own keep-out obstructions into the view and leaves gaps open over the L.

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc microns {dbu} {
  set text [format %.3f [ord::dbu_to_microns $dbu]]
  return [string trimright [string trimright $text 0] .]
}

proc coordinates {values} {
  return [join [lmap value $values {microns $value}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Supply layer of the chip's bumps
set limits_file [open signoff/pcbf_top.limits.toml]
set limits [read $limits_file]
close $limits_file
if {![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_layer_name]} {
  error "signoff/pcbf_top.limits.toml gives no top_supply_layer"
}
set supply_layer [$tech findLayer $supply_layer_name]
if {$supply_layer eq "NULL"} {
  error "supply layer $supply_layer_name is not in the technology"
}

# The notch
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "expected the notch as the only placement blockage, found [llength $blockages]"
}
set notch_box [[lindex $blockages 0] getBBox]
set notch [list [$notch_box xMin] [$notch_box yMin] [$notch_box xMax] [$notch_box yMax]]
if {[$notch_box xMax] != [$die xMax] || [$notch_box yMax] != [$die yMax]
    || [$notch_box xMin] <= [$die xMin] || [$notch_box yMin] <= [$die yMin]} {
  error "the placement blockage ([coordinates $notch]) is not the die's north-east corner"
}
puts "top_abstract: die ([coordinates [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]),\
  notch ([coordinates $notch])"

# Routing layers of the view, M1 up to the supply layer. Pad stays open, since the chip's bumps
# reach the supply pins through it.
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level <= [$supply_layer getRoutingLevel]} {
    lappend layers $layer
  }
}

# Nothing of the block in the notch
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch]} {
        lappend intruders "[$net getName] strap on [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $notch]} {
        lappend intruders "[$net getName] wire"
      }
    }
  }
}
if {[llength $intruders] > 0} {
  error "the notch holds [llength $intruders] shapes of the block, first [lindex $intruders 0]"
}

# Pins by layer
set signal_pins {}
set supply_pins {}
set pin_shapes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$bterm getSigType] in {POWER GROUND} && $layer ne $supply_layer} {
        continue
      }
      if {[overlaps $rect $notch]} {
        error "pin $name lies in the notch"
      }
      lappend shapes [list [$layer getName] $rect]
      dict lappend pin_shapes [$layer getName] $rect
    }
  }
  if {[llength $shapes] == 0} {
    error "pin $name has no shape on the layers of the view"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supply_pins $name [list [$bterm getSigType] $shapes]
  } else {
    dict set signal_pins $name [list [$bterm getIoType] [$bterm getSigType] $shapes]
  }
}
foreach name {VDD VSS} {
  if {![dict exists $supply_pins $name]} {
    error "no supply pin $name"
  }
}

# Cover of the L on each layer, with every pin on that layer cut out. The kit sets USEMINSPACING
# OBS OFF, so an obstruction counts at its full width, and a wire to a pin must keep the spacing
# of a wide shape from it (72 nm on M4 and M5). With less room the router finds no access point.
set outline [odb::subtractSet \
  [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  [odb::newSetFromRect {*}$notch]]
set covers {}
foreach layer $layers {
  set cover $outline
  set room [expr {max([$layer getPitch], [$layer getSpacing [$die dx] [$die dx]])}]
  if {[dict exists $pin_shapes [$layer getName]]} {
    foreach rect [dict get $pin_shapes [$layer getName]] {
      lassign $rect x0 y0 x1 y1
      set cut [odb::newSetFromRect [expr {$x0 - $room}] [expr {$y0 - $room}] \
        [expr {$x1 + $room}] [expr {$y1 + $room}]]
      set cover [odb::subtractSet $cover $cut]
    }
  }
  dict set covers [$layer getName] [lmap rect [odb::getRectangles $cover] {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }]
}

# The outline as an L, counterclockwise from the south-west corner
lassign $notch notch_x notch_y
set outline_points [list [$die xMin] [$die yMin] [$die xMax] [$die yMin] [$die xMax] $notch_y \
  $notch_x $notch_y $notch_x [$die yMax] [$die xMin] [$die yMax]]

set lef [open $::env(ABSTRACT_LEF) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS [$block getDefUnits] ;\nEND UNITS\n"
puts $lef "MACRO pcbf_top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN pcbf_top 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

dict for {name pin} $signal_pins {
  lassign $pin direction use shapes
  if {$use ni {SIGNAL CLOCK ANALOG}} {
    set use SIGNAL
  }
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT"
  foreach shape $shapes {
    lassign $shape layer_name rect
    puts $lef "      LAYER $layer_name ;\n        RECT [coordinates $rect] ;"
  }
  puts $lef "    END\n  END $name"
}

dict for {name pin} $supply_pins {
  lassign $pin use shapes
  puts $lef "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  puts $lef "      LAYER $supply_layer_name ;"
  foreach shape $shapes {
    puts $lef "        RECT [coordinates [lindex $shape 1]] ;"
  }
  puts $lef "    END\n  END $name"
}

# A reader whose technology has no OVERLAP layer drops every shape after it in the OBS
# statement (OpenROAD does), so the outline comes last.
puts $lef "  OBS"
dict for {layer_name rects} $covers {
  puts $lef "    LAYER $layer_name ;"
  foreach rect $rects {
    puts $lef "      RECT [coordinates $rect] ;"
  }
}
puts $lef "    LAYER OVERLAP ;\n      POLYGON [coordinates $outline_points] ;"
puts $lef "  END\nEND pcbf_top\n\nEND LIBRARY"
close $lef

set rect_count 0
dict for {layer_name rects} $covers {
  incr rect_count [llength $rects]
}
puts "top_abstract: [dict size $signal_pins] signal pins, [dict size $supply_pins] supply pins on\
  $supply_layer_name, $rect_count obstruction rectangles on [dict size $covers] layers,\
  written to $::env(ABSTRACT_LEF)"

# The view read back as the chip will read it, with the OVERLAP layer that the kit's technology
# LEF leaves commented out
odb::dbTechLayer_create $tech OVERLAP OVERLAP
read_lef $::env(ABSTRACT_LEF)
set master [[ord::get_db] findMaster pcbf_top]
set pin_count [llength [$master getMTerms]]
if {$pin_count != [llength [$block getBTerms]]} {
  error "the view read back has $pin_count pins, the block [llength [$block getBTerms]]"
}
set outline_area 0
foreach obs [$master getObstructions] {
  set rect [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
  if {[[$obs getTechLayer] getName] eq "OVERLAP"} {
    set outline_area [expr {$outline_area + [$obs getDX] * [$obs getDY]}]
  } elseif {[overlaps $rect $notch]} {
    error "the view read back obstructs the notch on [[$obs getTechLayer] getName]"
  }
}
set notch_area [expr {([$die xMax] - $notch_x) * ([$die yMax] - $notch_y)}]
set expected_area [expr {[$die dx] * [$die dy] - $notch_area}]
if {$outline_area != $expected_area} {
  error "the view read back has an outline of [expr {$outline_area / 1e6}] um2,\
    the L [expr {$expected_area / 1e6}] um2"
}
puts "top_abstract: read back with $pin_count pins and an outline of\
  [format %.1f [expr {$outline_area / 1e6}]] um2"
