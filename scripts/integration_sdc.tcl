# Hand-over SDC of pcbf_top for chip integration, generated in sta from the project's constraints and reference registers
#
# OpenSTA holds one mode's constraints a session, so the script runs itself in a session of its own
# for each mode and corner (INTEGRATION_SESSION), one after the other at one thread each.

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

if {[info exists ::env(INTEGRATION_SESSION)]} {
  lassign $::env(INTEGRATION_SESSION) kind mode corner
  set work $::env(WORK)

  # Cells at the corner, the kit's own list. A glob would also take a later SIMPLE_RVT_FF file that
  # neither the flow nor sign-off reads. Warning 1212 is the kit's, on its adder cells.
  set lib_corner [dict get {slow SS fast FF} $corner]
  suppress_msg 1212
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${lib_corner}_nldm_211120.lib.gz INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz \
                    OA_${vt}_${lib_corner}_nldm_211120.lib.gz SEQ_${vt}_${lib_corner}_nldm_220123.lib \
                    SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz] {
      read_liberty $platform/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $platform/$macro.lib
  }
  read_liberty $::env(PARTITION_VIEWS)/pcbf_part_$corner.lib

  # Top with the partitions as their views
  read_verilog $::env(TOP_NETLIST)
  link_design pcbf_top

  # The project's constraints count the port budgets from the register that sign-off chose at this
  # corner. The clocks propagate as in sign-off, where the tree is built.
  if {$kind eq "project"} {
    set ::env(SIGNOFF_ROLE) $corner
    set ::clock_tree_built 1
    source $::env(REFERENCE)/reference_$corner.tcl
    read_sdc constraints/pcbf_top.$mode.sdc
    set_propagated_clock [all_clocks]
  } else {
    if {$mode eq "func"} {
      read_spef $::env(TOP_SPEF)
    }
    set ::pcbf_role $corner
    read_sdc $work/package/pcbf_top.$mode.sdc
  }
  write_sdc -no_timestamp -digits 6 $work/$kind.$mode.$corner.sdc

  # Clock insertion at the reference registers of both corners. The arrival properties crash the
  # timer before its first search, so a slack is read first.
  if {$kind eq "package" && $mode eq "func"} {
    sta::worst_slack_cmd max
    set file [open $work/insertion.$corner.txt w]
    foreach reference_corner {slow fast} {
      source $::env(REFERENCE)/reference_$reference_corner.tcl
      dict for {clock name} $::port_reference {
        set pin [get_pins $name]
        puts $file [format "%-9s %-7s %-46s %-10s %7.1f %7.1f" $clock $corner $name $reference_corner \
                      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
      }
    }
    close $file
  }
  puts "integration_sdc: $kind session of $mode at $corner done"
  exit
}

# Inputs
foreach name {OUT WORK TOP_NETLIST TOP_SPEF PARTITION_VIEWS REFERENCE} {
  if {![info exists ::env($name)]} {
    puts "integration_sdc: FAIL, $name is not set (OUT WORK TOP_NETLIST TOP_SPEF PARTITION_VIEWS REFERENCE)"
    exit 1
  }
}
set out $::env(OUT)
set work $::env(WORK)
set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) constraints/longlife.tcl]
foreach corner {slow fast} {
  lappend inputs $::env(PARTITION_VIEWS)/pcbf_part_$corner.lib $::env(REFERENCE)/reference_$corner.tcl
}
foreach mode {func shift} {
  lappend inputs constraints/pcbf_top.$mode.sdc
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "integration_sdc: FAIL, $file is missing or empty (run from the repository's root)"
    exit 1
  }
}

# The files are written into WORK/package and copied to OUT only once they have read back.
set package $work/package
foreach name {pcbf_top.func.sdc pcbf_top.shift.sdc longlife.tcl clock_insertion.txt} {
  file delete $out/$name $package/$name
}
file mkdir $out $package

# Reference registers
foreach corner {slow fast} {
  unset -nocomplain ::port_reference
  source $::env(REFERENCE)/reference_$corner.tcl
  if {![info exists ::port_reference] || [lsort [dict keys $::port_reference]] ne {axil_clk clk}} {
    puts "integration_sdc: FAIL, reference_$corner.tcl does not name one register for clk and one for axil_clk"
    exit 1
  }
  set reference($corner) $::port_reference
}
dict for {clock name} $reference(slow) {
  set other [dict get $reference(fast) $clock]
  if {$other ne $name} {
    puts "integration_sdc: the budgets of $clock count from $name at slow and from $other at fast"
  }
}

# Set-up script. Only the choice of the ageing derate changes: the package's file takes the corner
# from pcbf_role, and everything after that block is copied as it stands.
set role_block {if {[info exists ::env(SIGNOFF_ROLE)]} {
  set aged [expr {$::env(SIGNOFF_ROLE) eq "slow"}]
} else {
  set aged [expr {"slow" in [sta::scenes]}]
}}
set file [open constraints/longlife.tcl]
set text [read $file]
close $file
set at [string first $role_block $text]
if {$at < 0 || [string first $role_block $text [expr {$at + 1}]] >= 0} {
  puts "integration_sdc: FAIL, constraints/longlife.tcl no longer chooses the ageing derate as this script expects"
  exit 1
}
set derates [string trim [string range $text [expr {$at + [string length $role_block]}] end]]
foreach line [split $derates "\n"] {
  if {$line eq "" || [regexp {^#} $line] || [regexp {^set_timing_derate -(early|late) -(cell|net)_delay } $line]
      || $line eq "foreach macro \$typical_only_macros \{" || $line eq "\}"
      || [regexp {^  set_timing_derate -(early|late) -cell_delay .* \[get_lib_cells \*/\$macro\]$} $line]} {
    continue
  }
  puts "integration_sdc: FAIL, constraints/longlife.tcl has a line this script does not know: $line"
  exit 1
}
set file [open $package/longlife.tcl w]
puts $file "# Generated by scripts/integration_sdc.tcl from constraints/longlife.tcl, do not edit
#
# Long-life derates for the hand-over constraints, which set typical_only_macros and source this
# file. Set pcbf_role to the corner being timed before reading them. Ageing belongs to the slow
# corner only.

if {!\[info exists ::pcbf_role\] || \$::pcbf_role ni {slow typical fast}} {
  error \"longlife.tcl: set pcbf_role to slow, typical or fast before reading the constraints\"
}
set aged \[expr {\$::pcbf_role eq \"slow\"}\]

$derates"
close $file

# One session, which must reach its end without a warning
set script [file normalize [info script]]
proc session {kind mode corner} {
  set ::env(INTEGRATION_SESSION) [list $kind $mode $corner]
  set log $::work/$kind.$mode.$corner.log
  set failed [catch {exec timeout 1800 [info nameofexecutable] -no_splash -threads 1 -exit $::script >& $log}]
  unset ::env(INTEGRATION_SESSION)
  set file [open $log]
  set text [read $file]
  close $file
  if {$failed || [string first "integration_sdc: $kind session of $mode at $corner done" $text] < 0} {
    puts [join [lrange [split [string trim $text] "\n"] end-5 end] "\n"]
    puts "integration_sdc: FAIL, the $kind session of $mode at $corner stopped before its end ($log)"
    exit 1
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      puts "integration_sdc: FAIL, the $kind session of $mode at $corner warned: $line"
      exit 1
    }
  }
}

# The project's constraints as the timer holds them
foreach mode {func shift} {
  foreach corner {slow fast} {
    session project $mode $corner
  }
}

# Integration SDC. write_sdc gives one command a line, and each is kept as it stands, left to the
# set-up script, or given the reference register of the corner in pcbf_role. A line of any other
# form stops the script.
foreach mode {func shift} {
  set file [open $work/project.$mode.slow.sdc]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  foreach group {clocks slew drivers case budgets} {
    set section($group) {}
  }
  set macros {}
  set derated 0
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^#+$} $line] || [regexp {^# (Created by write_sdc|Timing Constraints|Environment|Design Rules)$} $line]
        || $line eq "current_design pcbf_top"} {
      continue
    }
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock) } $line]} {
      lappend section(clocks) $line
    } elseif {[regexp {^set_max_transition } $line]} {
      lappend section(slew) $line
    } elseif {[regexp {^(set_driving_cell|set_load) } $line]} {
      lappend section(drivers) $line
    } elseif {[regexp {^set_case_analysis } $line]} {
      lappend section(case) $line
    } elseif {[regexp {^set_timing_derate } $line]} {
      incr derated
      if {[regexp {\[get_lib_cells \{([^/{}]+)/\1\}\]$} $line -> macro] && $macro ni $macros} {
        lappend macros $macro
      }
    } elseif {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^{}]+)\}\] (-min|-max) -add_delay -reference_pin \[get_pins \{([^{}]+)\}\] (\[get_ports \{[^{}]+\}\])$} \
                 $line -> command delay clock side pin ports]} {
      if {![dict exists $reference(slow) $clock] || [dict get $reference(slow) $clock] ne $pin} {
        puts "integration_sdc: FAIL, $mode line $number counts from $pin, not from the reference register of $clock"
        exit 1
      }
      lappend section(budgets) "$command $delay -clock \[get_clocks {$clock}\] $side -add_delay -reference_pin \$${clock}_reference $ports"
    } else {
      puts "integration_sdc: FAIL, $mode line $number of write_sdc is not understood: $line"
      exit 1
    }
  }
  if {$derated == 0 || ![llength $section(budgets)]} {
    puts "integration_sdc: FAIL, the $mode constraints as read hold no derates or no port budgets"
    exit 1
  }

  set text "# Generated by scripts/integration_sdc.tcl from constraints/pcbf_top.$mode.sdc, do not edit
#
# Set pcbf_role to slow or fast and read this file after the netlist and SPEF of pcbf_top, with
# the partitions as their views. It sources longlife.tcl from its own folder.

set_units -time ps -capacitance fF
current_design pcbf_top

if {!\[info exists ::pcbf_role\] || \$::pcbf_role ni {slow fast}} {
  error \"pcbf_top.$mode.sdc: set pcbf_role to slow or fast, the corners at which the block's port budgets were signed off\"
}

# Clocks. The block's tree is built, so they propagate.
[join $section(clocks) "\n"]

# Slew
[join $section(slew) "\n"]

# Derates
set typical_only_macros {$macros}
source \[file join \[file dirname \[info script\]\] longlife.tcl\]

# Drivers and loads
[join $section(drivers) "\n"]
"
  if {[llength $section(case)]} {
    append text "
# Scan enable
[join $section(case) "\n"]
"
  }
  append text "
# Port budgets. Each clock's budgets count from the register nearest the mean arrival of the clock
# at the block's own registers, which sign-off chose at each corner on its own.
"
  if {$reference(slow) eq $reference(fast)} {
    dict for {clock name} $reference(slow) {
      append text "set ${clock}_reference \[get_pins [list $name]\]\n"
    }
  } else {
    append text "# The two corners chose different registers, so the register follows pcbf_role.
if {\$::pcbf_role eq \"slow\"} \{
"
    foreach corner {slow fast} {
      if {$corner eq "fast"} {
        append text "\} else \{\n"
      }
      dict for {clock name} $reference($corner) {
        append text "  set ${clock}_reference \[get_pins [list $name]\]\n"
      }
    }
    append text "\}\n"
  }
  append text "[join $section(budgets) "\n"]\n"
  foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_arrival port_reference SIGNOFF_} {
    if {[string first $word $text] >= 0} {
      puts "integration_sdc: FAIL, the $mode SDC still mentions $word"
      exit 1
    }
  }
  set file [open $package/pcbf_top.$mode.sdc w]
  puts -nonewline $file $text
  close $file
}

# Each integration SDC must read back, with the package's set-up script and at each corner, into
# exactly the constraints that the project's SDC gave.
foreach mode {func shift} {
  foreach corner {slow fast} {
    session package $mode $corner
    foreach kind {project package} {
      set file [open $work/$kind.$mode.$corner.sdc]
      set written($kind) [split [read $file] "\n"]
      close $file
    }
    if {$written(project) ne $written(package)} {
      set number 0
      foreach project_line $written(project) package_line $written(package) {
        incr number
        if {$project_line ne $package_line} break
      }
      puts "integration_sdc: FAIL, pcbf_top.$mode.sdc at $corner differs from the project's at line $number of write_sdc:"
      puts "  project: $project_line"
      puts "  package: $package_line"
      exit 1
    }
    puts "integration_sdc: pcbf_top.$mode.sdc at $corner reads back as the project's constraints"
  }
}

# Clock insertion
set file [open $package/clock_insertion.txt w]
puts $file "# Generated by scripts/integration_sdc.tcl from [file tail $::env(TOP_NETLIST)] and [file tail $::env(TOP_SPEF)] of pcbf_top, do not edit
#
# Arrival of the rising clock edge at the registers that the port budgets count from, in ps, with
# the long-life derates of the corner and the functional constraints. Setup budgets count from the
# late arrival and hold budgets from the early one.
# Netlist: $::env(TOP_NETLIST)
# SPEF: $::env(TOP_SPEF)
"
puts $file [format "%-9s %-7s %-46s %-10s %7s %7s" clock corner register "budgets at" early late]
foreach corner {slow fast} {
  set rows [open $work/insertion.$corner.txt]
  puts -nonewline $file [read $rows]
  close $rows
}
close $file
set file [open $package/clock_insertion.txt]
puts [read $file]
close $file
foreach name {pcbf_top.func.sdc pcbf_top.shift.sdc longlife.tcl clock_insertion.txt} {
  file copy -force $package/$name $out/$name
  puts "integration_sdc: wrote $out/$name"
}
