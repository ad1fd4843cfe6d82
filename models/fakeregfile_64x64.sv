// Simulation model of the ASAP7 platform's fakeregfile_64x64, with the pins of its LEF and Liberty views
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] entries [64];

  // read, undefined after a cycle without one
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= entries[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

  // write, bits whose mask bit is 1
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      entries[waddr_in] <= (entries[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
