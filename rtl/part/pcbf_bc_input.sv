// Broadcast stage 3, at the partition's pins
module pcbf_bc_input (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bc_valid,
  input  logic [127:0]       bc_data,
  input  logic [4:0]         bc_channel,
  input  logic               bc_start,
  input  logic               bc_dump,
  output logic               vector_valid,
  output logic               vector_start,
  output logic               vector_dump,
  output logic [4:0]         vector_channel,
  output logic [3:0][127:0]  vector_data
);

  // Each lane group gets its own copy of the samples, so no pin register
  // drives all 17 lanes' multiplexers.
  for (genvar group = 0; group < 4; group++) begin : g_copy
    pcbf_bc_copy u_copy (
      .clk         (clk),
      .bc_data     (bc_data),
      .vector_data (vector_data[group])
    );
  end

  always_ff @(posedge clk) begin
    vector_channel <= bc_channel;
  end

  // markers
  logic start_pin;
  logic dump_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
      start_pin <= 1'b0;
      dump_pin <= 1'b0;
    end else begin
      vector_valid <= bc_valid;
      start_pin <= bc_start;
      dump_pin <= bc_dump;
    end
  end

  assign vector_start = vector_valid & start_pin;
  assign vector_dump = vector_valid & dump_pin;

  // broadcast rules for the bank schedule
  logic [1:0] cycle_phase;
  logic [1:0] start_phase;
  logic [5:0] since_start;
  logic       started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_phase <= 2'd0;
      start_phase <= 2'd0;
      since_start <= 6'd0;
      started <= 1'b0;
    end else begin
      cycle_phase <= cycle_phase + 2'd1;
      if (vector_start) begin
        start_phase <= cycle_phase;
        since_start <= 6'd1;
        started <= 1'b1;
      end else if (since_start != 6'd63) begin
        since_start <= since_start + 6'd1;
      end
    end
  end

  // The checks start once rst_n has been sampled low, because the registered
  // copy of the reset pin holds its power-up value until the first edge.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && vector_valid) begin
      assert (!bc_valid) else $error("broadcast vectors in consecutive cycles");
    end
    if (rst_n && reset_seen && vector_start && started) begin
      assert (cycle_phase == start_phase) else $error("burst start not a multiple of 4 cycles after the previous one");
      assert (since_start >= 6'd32) else $error("burst start less than 32 cycles after the previous one");
    end
  end

endmodule
