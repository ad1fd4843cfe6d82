# pcbf_part, functional mode (ps, fF)
#
# Port budgets. Every partition port meets a register on both sides: the partition's own near its
# pin corner, and the top's centre logic across the channel. Of the 970 ps that uncertainty leaves,
# the top takes 600 ps for its register's clock-to-output (up to 125 ps at SS, aged), about 60 um
# of channel wire, its repeaters and the hold buffers of the stage-2 to stage-3 hop. The partition
# keeps 370 ps between pin and register, about twice what a register placed at the pins needs, and
# an output leaves the partition within the same 370 ps. Hold counts from -min 0 on both sides.

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Slew
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [get_clocks clk]

# Derates
set typical_only_macros {fakeram_256x64 fakeregfile_64x64}
source constraints/longlife.tcl

# Drivers and loads. The views for the top are written without drivers, because the timing model
# would count the driver into every arc.
if {![info exists ::env(PARTITION_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# The flow leaves scan enable free, so that repair also sees the hold of the shift paths
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # Scan enable low, because shift is timed as a mode of its own
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# Reset and straps. The reset comes from the top's copy at the array centre, within 200 ps, because
# it also opens every clock gate, and a gate is clocked up to 150 ps before its registers.
set_input_delay {*}$at_clk -max 200 [get_ports rst_n]
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]
set_input_delay {*}$at_clk -max 600 [get_ports id_strap[*]]
set_input_delay {*}$at_clk -min 0 [get_ports id_strap[*]]

# Broadcast
set_input_delay {*}$at_clk -max 600 [get_ports bc_*]
set_input_delay {*}$at_clk -min 0 [get_ports bc_*]

# Configuration
set_input_delay {*}$at_clk -max 600 [get_ports {cfg_wr_* cfg_rd_valid cfg_rd_addr[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {cfg_wr_* cfg_rd_valid cfg_rd_addr[*]}]
set_output_delay {*}$at_clk -max 600 [get_ports {cfg_rd_done cfg_rd_data[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {cfg_rd_done cfg_rd_data[*]}]

# Beam partials
set_input_delay {*}$at_clk -max 600 [get_ports {bp_grant bp_first}]
set_input_delay {*}$at_clk -min 0 [get_ports {bp_grant bp_first}]
set_output_delay {*}$at_clk -max 600 [get_ports {bp_valid bp_data[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {bp_valid bp_data[*]}]

# Scan
set_input_delay {*}$at_clk -max 600 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$at_clk -max 600 [get_ports scan_out[*]]
set_output_delay {*}$at_clk -min 0 [get_ports scan_out[*]]
