// Burst hold register and read-add-write into the visibility banks
//
// At the end of each burst the lanes' 64 sums are copied into the hold
// register, which then shifts one word a cycle into a read-add-write pipeline
// on the banks of the burst's half. Each word's sums travel with its bank and
// address, and the channel's first burst in a dump writes its sums without
// reading. A dump marker makes the other half active for the bursts that start
// from then on.
module pcbf_vis_accum
  import pcbf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                vector_start,
  input  logic                vector_dump,
  input  logic [4:0]          vector_channel,
  input  logic                operand_valid,
  input  logic                operand_odd,
  input  logic                operand_last,
  input  logic [831:0]        burst_sums,
  output logic                active_half,
  output logic                read_valid,
  output logic [2:0]          read_bank,
  output logic [7:0]          read_address,
  input  logic [63:0]         read_data,
  output logic                write_valid,
  output logic [2:0]          write_bank,
  output logic [7:0]          write_address,
  output logic [63:0]         write_data
);

  // half and first burst of each channel
  logic [CHANNELS-1:0] written;
  logic [4:0]          burst_channel;
  logic                burst_half;
  logic                burst_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_half <= 1'b0;
      written <= '0;
      burst_channel <= 5'd0;
      burst_half <= 1'b0;
      burst_first <= 1'b0;
    end else if (vector_start) begin
      burst_channel <= vector_channel;
      if (vector_dump) begin
        active_half <= !active_half;
        written <= CHANNELS'(1) << vector_channel;
        burst_half <= !active_half;
        burst_first <= 1'b1;
      end else begin
        written[vector_channel] <= 1'b1;
        burst_half <= active_half;
        burst_first <= !written[vector_channel];
      end
    end
  end

  // The lanes' sums are complete two cycles after their last operands. By then
  // the next burst has started, so the finished burst's channel, half and
  // first flag are kept apart.
  logic       operands_end;
  logic [1:0] sums_pending;
  logic       capture;
  logic [4:0] finished_channel;
  logic       finished_half;
  logic       finished_first;

  assign operands_end = operand_valid & operand_odd & operand_last;
  assign capture = sums_pending[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_pending <= 2'b00;
      finished_channel <= 5'd0;
      finished_half <= 1'b0;
      finished_first <= 1'b0;
    end else begin
      sums_pending <= {sums_pending[0], operands_end};
      if (operands_end) begin
        finished_channel <= burst_channel;
        finished_half <= burst_half;
        finished_first <= burst_first;
      end
    end
  end

  // drain sequence
  logic       draining;
  logic [4:0] drain_word;
  logic [4:0] drain_channel;
  logic       drain_half;
  logic       drain_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_word <= 5'd0;
      drain_channel <= 5'd0;
      drain_half <= 1'b0;
      drain_first <= 1'b0;
    end else if (capture) begin
      draining <= 1'b1;
      drain_word <= 5'd0;
      drain_channel <= finished_channel;
      drain_half <= finished_half;
      drain_first <= finished_first;
    end else if (draining) begin
      draining <= drain_word != 5'd31;
      drain_word <= drain_word + 5'd1;
    end
  end

  // Hold register, word 0 at the head. A capture in the cycle of the last
  // word's drain is normal at full rate and takes priority over the shift.
  logic                  hold_clk;
  logic [WORDS-1:0][25:0] hold;

  pcbf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (capture | draining | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (capture) begin
      hold <= burst_sums;
    end else begin
      hold <= {26'd0, hold[WORDS-1:1]};
    end
  end

  // Read request, and the sums, bank and address that wait for the read data.
  // The banks answer three cycles after the request.
  localparam int CARRY = 4;

  logic [25:0]      carry_sums [CARRY];
  logic [2:0]       carry_bank [CARRY];
  logic [7:0]       carry_address [CARRY];
  logic [CARRY-1:0] carry_valid;
  logic [CARRY-1:0] carry_first;

  always_ff @(posedge clk) begin
    read_bank <= {drain_half, drain_word[1:0]};
    read_address <= {drain_channel, drain_word[4:2]};
    carry_sums[0] <= hold[0];
    carry_bank[0] <= {drain_half, drain_word[1:0]};
    carry_address[0] <= {drain_channel, drain_word[4:2]};
    for (int stage = 1; stage < CARRY; stage++) begin
      carry_sums[stage] <= carry_sums[stage - 1];
      carry_bank[stage] <= carry_bank[stage - 1];
      carry_address[stage] <= carry_address[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      carry_valid <= '0;
      carry_first <= '0;
    end else begin
      read_valid <= draining & !drain_first;
      carry_valid <= {carry_valid[CARRY-2:0], draining};
      carry_first <= {carry_first[CARRY-2:0], drain_first};
    end
  end

  // add
  logic        sum_valid;
  logic [2:0]  sum_bank;
  logic [7:0]  sum_address;
  logic [63:0] sum_data;
  logic [63:0] base;

  assign base = carry_first[CARRY-1] ? 64'd0 : read_data;

  always_ff @(posedge clk) begin
    sum_bank <= carry_bank[CARRY-1];
    sum_address <= carry_address[CARRY-1];
    sum_data[31:0] <= base[31:0] + 32'(signed'(carry_sums[CARRY-1][12:0]));
    sum_data[63:32] <= base[63:32] + 32'(signed'(carry_sums[CARRY-1][25:13]));
  end

  // An extra stage before the write makes the read-to-write latency 5 cycles.
  // At a multiple of 4 a word's write would meet the read of a later word on
  // the same bank.
  always_ff @(posedge clk) begin
    write_bank <= sum_bank;
    write_address <= sum_address;
    write_data <= sum_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      sum_valid <= carry_valid[CARRY-1];
      write_valid <= sum_valid;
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

  // Drain starts must stay a multiple of 4 cycles apart.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && capture && draining) begin
      assert (drain_word[1:0] == 2'd3) else $error("drain restarted off a multiple of 4 cycles");
    end
  end

endmodule
