# Scan flops in place of the plain ones (POST_FLOORPLAN_TCL)
#
# scan_replace fails on ASAP7, and odb can't swap masters whose pins differ, so each DFFHQN is
# recreated under its own name as the SDFH of the same drive and flavour. Both have only QN and
# store the inverted D, so the function is unchanged. SI stays open until the chains are stitched.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> drive flavour]} {
    continue
  }

  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Full scan, so no other register may remain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "register [$inst getName] ([$master getName]) has no scan twin"
  }
}

# Clock gates open in shift
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable connect $scan_enable
    incr rewired
  }
  incr gates
}

utl::report "Scan: $swapped flops swapped, $gates clock gates on scan_en ($rewired rewired)"
