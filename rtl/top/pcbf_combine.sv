// Combine: sum of the four partial powers, scaling, saturation and packing
//
// The four partials are registered and added in two stages at the centre of
// the array, then the 42-bit sum crosses to the hub, where it is registered
// on arrival. There each partial is matched with the tag of its channel step,
// which says how many lanes carry beams below BEAM_COUNT, the scale, and
// whether the step ends the sweep. A cut sweep leaves an end tag behind its
// last step, so the closing word is packed after the last power of that step.
module pcbf_combine
  import pcbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   bp_valid,
  input  logic [159:0] bp_data,
  input  logic         tag_push,
  input  logic         tag_end,
  input  logic         tag_last,
  input  logic [2:0]   tag_lanes,
  input  logic [4:0]   tag_scale,
  output logic         push_valid,
  output logic [63:0]  push_data,
  output logic [2:0]   push_user,
  output logic         push_last,
  output logic         step_done,
  output logic         end_done
);

  localparam int         TAG_DEPTH = 8;
  localparam logic [1:0] LAST_LANE = 2'(BEAM_LANES - 1);

  // centre stages
  logic               centre_valid;
  logic signed [39:0] centre_partial [4];
  logic               pair_valid;
  logic signed [40:0] pair_sum [2];
  logic               total_valid;
  logic signed [41:0] total_sum;

  // step tags
  logic [9:0]         tag_store [TAG_DEPTH];
  logic [2:0]         tag_write_pointer;
  logic [2:0]         tag_read_pointer;
  logic [3:0]         tag_count;
  logic               head_end;
  logic               head_last;
  logic [2:0]         head_lanes;
  logic [4:0]         head_scale;
  logic               tag_pop;
  logic [1:0]         lane;
  logic               lane_kept;
  logic               lane_step_end;
  logic               close_now;

  // hub stages
  logic               arrival_valid;
  logic signed [41:0] arrival_sum;
  logic               item_power;
  logic               item_close;
  logic               item_step_end;
  logic               item_sweep_last;
  logic [4:0]         item_scale;
  logic signed [41:0] item_sum;
  logic               shift_power;
  logic               shift_close;
  logic               shift_step_end;
  logic               shift_sweep_last;
  logic signed [41:0] shifted;
  logic               power_valid;
  logic               power_close;
  logic               power_step_end;
  logic               power_sweep_last;
  logic [31:0]        power;
  logic               half_pending;
  logic [31:0]        half_value;
  logic               sweep_first;

  // partials at the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
      pair_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      centre_valid <= &bp_valid;
      pair_valid <= centre_valid;
      total_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|bp_valid) begin
      for (int p = 0; p < 4; p++) begin
        centre_partial[p] <= bp_data[40*p +: 40];
      end
    end
    if (centre_valid) begin
      pair_sum[0] <= 41'(centre_partial[0]) + 41'(centre_partial[1]);
      pair_sum[1] <= 41'(centre_partial[2]) + 41'(centre_partial[3]);
    end
    if (pair_valid) begin
      total_sum <= 42'(pair_sum[0]) + 42'(pair_sum[1]);
    end
  end

  // The wire from the centre takes most of a cycle, so the sum and its valid
  // land in plain registers before any logic of the hub uses them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_sum <= total_sum;
  end

  // step tag queue
  assign {head_end, head_last, head_lanes, head_scale} = tag_store[tag_read_pointer];

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_store[tag_write_pointer] <= {tag_end, tag_last, tag_lanes, tag_scale};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_pointer <= 3'd0;
      tag_read_pointer <= 3'd0;
      tag_count <= 4'd0;
    end else begin
      if (tag_push) begin
        tag_write_pointer <= tag_write_pointer + 3'd1;
      end
      if (tag_pop) begin
        tag_read_pointer <= tag_read_pointer + 3'd1;
      end
      if (tag_push && !tag_pop) begin
        tag_count <= tag_count + 4'd1;
      end else if (!tag_push && tag_pop) begin
        tag_count <= tag_count - 4'd1;
      end
    end
  end

  // lanes of a step
  assign lane_kept = {1'b0, lane} < head_lanes;
  assign lane_step_end = lane == LAST_LANE;
  assign close_now = !arrival_valid && (tag_count != 4'd0) && head_end;
  assign tag_pop = (arrival_valid && lane_step_end) || close_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= 2'd0;
    end else if (arrival_valid) begin
      lane <= lane_step_end ? 2'd0 : lane + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_power <= 1'b0;
      item_close <= 1'b0;
      item_step_end <= 1'b0;
      item_sweep_last <= 1'b0;
    end else begin
      item_power <= arrival_valid && lane_kept;
      item_close <= close_now;
      item_step_end <= arrival_valid && lane_step_end;
      item_sweep_last <= arrival_valid && head_last && ({1'b0, lane} == head_lanes - 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      item_scale <= head_scale;
      item_sum <= arrival_sum;
    end
  end

  // scale
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_power <= 1'b0;
      shift_close <= 1'b0;
      shift_step_end <= 1'b0;
      shift_sweep_last <= 1'b0;
    end else begin
      shift_power <= item_power;
      shift_close <= item_close;
      shift_step_end <= item_step_end;
      shift_sweep_last <= item_sweep_last;
    end
  end

  always_ff @(posedge clk) begin
    if (item_power) begin
      shifted <= item_sum >>> item_scale;
    end
  end

  // saturate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_close <= 1'b0;
      power_step_end <= 1'b0;
      power_sweep_last <= 1'b0;
    end else begin
      power_valid <= shift_power;
      power_close <= shift_close;
      power_step_end <= shift_step_end;
      power_sweep_last <= shift_sweep_last;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_power) begin
      if (shifted[41:31] == {11{shifted[41]}}) begin
        power <= shifted[31:0];
      end else if (shifted[41]) begin
        power <= 32'h8000_0000;
      end else begin
        power <= 32'h7FFF_FFFF;
      end
    end
  end

  // Pack two powers a word. A sweep ends on a whole word, and a close that
  // finds no half pending sends a word with both halves marked empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      push_user <= 3'b000;
      push_last <= 1'b0;
      step_done <= 1'b0;
      end_done <= 1'b0;
      half_pending <= 1'b0;
      sweep_first <= 1'b1;
    end else begin
      push_valid <= 1'b0;
      step_done <= power_step_end;
      end_done <= power_close;
      if (power_valid) begin
        if (half_pending) begin
          push_valid <= 1'b1;
          push_user <= {sweep_first, 2'b00};
          push_last <= power_sweep_last;
          half_pending <= 1'b0;
          sweep_first <= power_sweep_last;
        end else begin
          half_pending <= 1'b1;
        end
      end else if (power_close) begin
        if (half_pending) begin
          push_valid <= 1'b1;
          push_user <= {sweep_first, 2'b10};
          push_last <= 1'b1;
        end else if (!sweep_first) begin
          push_valid <= 1'b1;
          push_user <= 3'b011;
          push_last <= 1'b1;
        end
        half_pending <= 1'b0;
        sweep_first <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid) begin
      if (half_pending) begin
        push_data <= {power, half_value};
      end else begin
        half_value <= power;
      end
    end else if (power_close) begin
      if (half_pending) begin
        push_data <= {32'd0, half_value};
      end else begin
        push_data <= 64'd0;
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

  // partials only for granted steps, and all four partitions in step
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((bp_valid == 4'b0000) || (bp_valid == 4'b1111)) else $error("partitions out of step");
      assert (!arrival_valid || ((tag_count != 4'd0) && !head_end)) else $error("partial power without a channel step");
      assert (!(tag_push && (tag_count == 4'(TAG_DEPTH)))) else $error("step tag queue overflow");
    end
  end

endmodule
