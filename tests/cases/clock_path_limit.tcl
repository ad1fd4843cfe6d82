# Probe of OpenSTA's slew check against set_max_transition -clock_path (sta, run from the project's
# root: sta -no_splash -exit tests/cases/clock_path_limit.tcl)
#
# The clock pins read 10.5 to 30 ps of slew against a clock-path limit of 5 ps and a design limit
# of 15 ps. report_check_types lists only the pins over the design limit, clock port and buffer
# input among them, and none of the clock pins that only the clock-path limit breaks (u_buf/Y,
# u_reg/CLK). scripts/clock_slew.tcl holds clock pins to the clock-path limit itself.

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [glob $platform/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*]
read_liberty [glob $platform/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib*]
read_verilog tests/cases/clock_path_limit.v
link_design clock_path_limit
create_clock -period 1000 [get_ports clk]
set_input_transition 30 [get_ports {clk d}]
set_max_transition 15 [current_design]
set_max_transition -clock_path 5 [get_clocks clk]
set_propagated_clock [all_clocks]
report_check_types -max_slew -violators -max_count 100
foreach pin [get_pins */*] {
  if {[sta::is_clock $pin]} {
    puts [format "clock pin %s: %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
  }
}
