# pcbf_top, functional mode (ps, fF)

# Clocks. axil_clk is clk divided by two in the chip's clock generator and rises with every other
# rising edge of clk, so both are timed together.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axil_clk -period 2000 -waveform {0 1000} [get_ports s_axil_aclk]
set_clock_uncertainty -setup 30 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# The integration notes allow 20 ps of skew between the two clock ports, added between the clocks
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup 50
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup 50
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold 28
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold 28

# Slew
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [get_clocks {clk axil_clk}]

# Derates
set typical_only_macros {fakeram_256x128}
source constraints/longlife.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]

# The flow leaves scan enable free, so that repair also sees the hold of the shift paths
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # Scan enable low, because shift is timed as a mode of its own
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
  # Flat timing with the partitions' netlists (scripts/flat_timing.tcl) names the registers that
  # the top's own timing chose, since the mean would otherwise take in the partitions' registers
  # and move the port budgets' reference.
  set at_clk [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
  set at_axil_clk [list -clock axil_clk -reference_pin [get_pins [dict get $::port_reference axil_clk]]]
} else {
  set at_clk [at_mean_arrival clk]
  set at_axil_clk [at_mean_arrival axil_clk]
}

# Reset
set_input_delay {*}$at_clk -max 500 [get_ports rst_n]
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]

# Sample stream
set_input_delay {*}$at_clk -max 400 [get_ports s_axis_*]
set_input_delay {*}$at_clk -min 0 [get_ports s_axis_*]

# Beam powers
set_input_delay {*}$at_clk -max 550 [get_ports m_axis_tready]
set_input_delay {*}$at_clk -min 0 [get_ports m_axis_tready]
set_output_delay {*}$at_clk -max 550 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_aresetn s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$at_axil_clk -max 900 $axil_inputs
set_input_delay {*}$at_axil_clk -min 0 $axil_inputs
set_output_delay {*}$at_axil_clk -max 900 $axil_outputs
set_output_delay {*}$at_axil_clk -min 0 $axil_outputs

# Scan, chain 11 on axil_clk
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$at_clk -max 500 $clk_scan_inputs
set_input_delay {*}$at_clk -min 0 $clk_scan_inputs
set_output_delay {*}$at_clk -max 500 $clk_scan_outputs
set_output_delay {*}$at_clk -min 0 $clk_scan_outputs
set_input_delay {*}$at_axil_clk -max 500 [get_ports {scan_in[11]}]
set_input_delay {*}$at_axil_clk -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$at_axil_clk -max 500 [get_ports {scan_out[11]}]
set_output_delay {*}$at_axil_clk -min 0 [get_ports {scan_out[11]}]
