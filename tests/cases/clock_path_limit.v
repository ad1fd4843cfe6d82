// Probe of the timer's clock-path slew limit (tests/cases/clock_path_limit.tcl): a clock buffer
// and a register
module clock_path_limit (
  input  clk,
  input  d,
  output q
);
  wire clk_buf;
  BUFx2_ASAP7_75t_R u_buf (.A(clk), .Y(clk_buf));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk_buf), .D(d), .QN(q));
endmodule
