`timescale 1ns/1ps
// Four-state reset testbench for the flattened pcbf_top netlist
module reset_xprop_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

  logic         clk = 1'b0;
  logic         s_axil_aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axil_aresetn = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [4:0]   s_axis_tuser = '0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tuser;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [15:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [15:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  pcbf_top dut (.*);

  // axil clock rises with every other rising edge of clk
  initial begin
    #0.5;
    forever begin
      clk = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  // control outputs, checked between edges
  int cycle = 0;
  int unknown = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= RESET_CYCLES) begin
      check("m_axis_tvalid", m_axis_tvalid);
      check("m_axis_tlast", m_axis_tlast);
      check("s_axil_awready", s_axil_awready);
      check("s_axil_wready", s_axil_wready);
      check("s_axil_bvalid", s_axil_bvalid);
      check("s_axil_arready", s_axil_arready);
      check("s_axil_rvalid", s_axil_rvalid);
    end
  end

  // responses, so that a silent port can't pass
  int responses = 0;

  always @(posedge s_axil_aclk)
    if (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1)
      responses <= responses + 1;

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknown < 10)
        $display("reset_xprop: %s is unknown in cycle %0d", name, cycle);
      unknown++;
    end
  endtask

  // both resets, then idle, an access of each kind and a few vectors
  initial begin
    repeat (2 * RESET_CYCLES) @(posedge s_axil_aclk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;

    repeat (20) @(negedge s_axil_aclk);
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_awaddr = 16'h0010;
    s_axil_wdata = 32'd4;
    s_axil_wstrb = 4'hf;
    for (int wait_cycle = 0; wait_cycle < 8 && s_axil_awready !== 1'b1; wait_cycle++)
      @(negedge s_axil_aclk);
    @(negedge s_axil_aclk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;

    repeat (4) @(negedge s_axil_aclk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = 16'h0000;
    for (int wait_cycle = 0; wait_cycle < 8 && s_axil_arready !== 1'b1; wait_cycle++)
      @(negedge s_axil_aclk);
    @(negedge s_axil_aclk);
    s_axil_arvalid = 1'b0;

    for (int vector = 0; vector < 64; vector++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tuser = vector[4:0];
      s_axis_tdata = {16{vector[7:0]}};
      @(negedge clk);
      s_axis_tvalid = 1'b0;
    end
  end

  initial begin
    repeat (RUN_CYCLES) @(posedge clk);
    if (responses == 0)
      $display("reset_xprop: FAIL, no AXI4-Lite response");
    else if (unknown == 0)
      $display("reset_xprop: PASS, %0d cycles with no unknown control output", RUN_CYCLES - RESET_CYCLES);
    else
      $display("reset_xprop: FAIL, %0d unknown samples of control outputs", unknown);
    $finish;
  end

endmodule
