# pcbf_part, scan shift mode (ps, fF)
#
# The tester clocks shift at 100 MHz and gives the top's ports 3 ns each way. The partition keeps
# the same 3 ns at its own ports, which the chain links at the array's centre easily meet.

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Slew
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [get_clocks clk]

# Derates
set typical_only_macros {fakeram_256x64 fakeregfile_64x64}
source constraints/longlife.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan enable high in shift
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# Scan
set_input_delay {*}$at_clk -max 3000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$at_clk -max 3000 [get_ports scan_out[*]]
set_output_delay {*}$at_clk -min 0 [get_ports scan_out[*]]

# Functional ports
set_input_delay {*}$at_clk -max 3000 [get_ports {rst_n id_strap[*] bc_* cfg_wr_* cfg_rd_valid cfg_rd_addr[*] bp_grant bp_first}]
set_input_delay {*}$at_clk -min 0 [get_ports {rst_n id_strap[*] bc_* cfg_wr_* cfg_rd_valid cfg_rd_addr[*] bp_grant bp_first}]
set_output_delay {*}$at_clk -max 3000 [get_ports {cfg_rd_done cfg_rd_data[*] bp_valid bp_data[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {cfg_rd_done cfg_rd_data[*] bp_valid bp_data[*]}]
