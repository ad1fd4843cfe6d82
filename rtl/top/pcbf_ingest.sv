// Sample stream input and channel order check
//
// The stream is registered at the pins, then each vector is checked against
// the previous one and placed in the block being written. A vector in the
// cycle right after another one, or with a channel that does not follow the
// previous vector's, is a channel error: the block is discarded and writing
// starts again at the next vector of channel 0.
module pcbf_ingest (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic [4:0]   s_axis_tuser,
  output logic         write_valid,
  output logic [4:0]   write_channel,
  output logic [3:0]   write_spectrum,
  output logic [127:0] write_data,
  output logic         write_last,
  output logic         write_stop_point,
  input  logic         clear_channel_errors,
  output logic [15:0]  channel_errors
);

  logic         input_valid;
  logic [127:0] input_data;
  logic [4:0]   input_channel;
  logic         input_valid_previous;
  logic         has_previous;
  logic [4:0]   previous_channel;
  logic         writing;
  logic [3:0]   spectrum;
  logic         accepted;
  logic         dropped;
  logic         order_error;
  logic         channel_error;
  logic         block_start;
  logic         block_continue;
  logic [3:0]   next_spectrum;
  logic         next_last;

  // Pin registers, without a reset. The stage behind them is held by
  // core_reset_n, which is rst_n one cycle later, so a vector sampled with the
  // first high rst_n is kept and the rst_n pin needs no path into this unit.
  always_ff @(posedge clk) begin
    input_valid <= s_axis_tvalid;
    input_data <= s_axis_tdata;
    input_channel <= s_axis_tuser;
  end

  // order check
  assign accepted = input_valid && !input_valid_previous;
  assign dropped = input_valid && input_valid_previous;
  assign order_error = accepted && has_previous && (input_channel != previous_channel + 5'd1);
  assign channel_error = dropped || order_error;

  // position in the block
  assign block_start = accepted && (input_channel == 5'd0) && (!writing || order_error);
  assign block_continue = accepted && writing && !order_error;

  always_comb begin
    if (block_start) begin
      next_spectrum = 4'd0;
    end else if (input_channel == 5'd0) begin
      next_spectrum = spectrum + 4'd1;
    end else begin
      next_spectrum = spectrum;
    end
  end

  assign next_last = (next_spectrum == 4'd15) && (input_channel == 5'd31);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      input_valid_previous <= 1'b0;
      has_previous <= 1'b0;
      previous_channel <= 5'd0;
      writing <= 1'b0;
      spectrum <= 4'd0;
    end else begin
      input_valid_previous <= input_valid;
      if (accepted) begin
        has_previous <= 1'b1;
        previous_channel <= input_channel;
      end
      if (block_start || block_continue) begin
        writing <= !next_last;
        spectrum <= next_spectrum;
      end else if (channel_error) begin
        writing <= 1'b0;
      end
    end
  end

  // write request to the corner turn
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
      write_stop_point <= 1'b0;
    end else begin
      write_valid <= block_start || block_continue;
      write_last <= (block_start || block_continue) && next_last;
      write_stop_point <= (block_start || block_continue) && (next_spectrum == 4'd13) && (input_channel == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    if (block_start || block_continue) begin
      write_channel <= input_channel;
      write_spectrum <= next_spectrum;
      write_data <= input_data;
    end
  end

  // CHANNEL_ERRORS
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      channel_errors <= 16'd0;
    end else if (clear_channel_errors) begin
      channel_errors <= 16'd0;
    end else if (channel_error && (channel_errors != 16'hFFFF)) begin
      channel_errors <= channel_errors + 16'd1;
    end
  end

endmodule
