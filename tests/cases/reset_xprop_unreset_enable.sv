// Fault case for the reset check: a partial-power valid behind an enable that no reset clears
module pcbf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic [4:0]   s_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tuser,
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // The enable keeps its power-up value, so the partial valid rises once the reset ends.
  logic enable;
  logic core_reset_n;
  logic partial_valid;
  bit   reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    enable <= enable;
  end

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      partial_valid <= 1'b0;
    end else if (enable) begin
      partial_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset_n && reset_seen) begin
      assert (!partial_valid) else $error("partial power without a channel step");
    end
  end

  assign m_axis_tvalid = 1'b0;
  assign m_axis_tdata = '0;
  assign m_axis_tlast = 1'b0;
  assign m_axis_tuser = '0;
  assign s_axil_awready = 1'b0;
  assign s_axil_wready = 1'b0;
  assign s_axil_bvalid = 1'b0;
  assign s_axil_bresp = '0;
  assign s_axil_arready = 1'b0;
  assign s_axil_rvalid = 1'b0;
  assign s_axil_rdata = '0;
  assign s_axil_rresp = '0;
  assign scan_out = '0;

endmodule
