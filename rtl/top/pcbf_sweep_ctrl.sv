// Sweep control: starts, paces, pauses and cuts sweeps
//
// A sweep starts at each dump boundary that ends a complete dump, unless
// PAUSE is set, and grants its first channel step 64 cycles after the dump
// marker leaves the corner turn. Further steps follow every 34 cycles while
// the output buffer has room for the step's powers and a closing word,
// counting the words that steps already granted will still bring. Granting
// stops when the block that carries the next marker is 448 vectors in, and a
// sweep with steps left then is cut.
module pcbf_sweep_ctrl
  import pcbf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       dump_complete,
  input  logic       stop_granting,
  input  logic       pause,
  input  logic [8:0] beam_count,
  input  logic [4:0] out_scale,
  input  logic [4:0] fifo_free,
  input  logic       step_done,
  input  logic       end_done,
  output logic       bp_grant,
  output logic       bp_first,
  output logic       tag_push,
  output logic       tag_end,
  output logic       tag_last,
  output logic [2:0] tag_lanes,
  output logic [4:0] tag_scale,
  output logic       sweep_running,
  input  logic       clear_overruns,
  input  logic       clear_skipped_sweeps,
  output logic [15:0] overruns,
  output logic [15:0] skipped_sweeps
);

  localparam logic [8:0] LANES = 9'(BEAM_LANES);
  localparam int         STEP_WORDS = BEAM_LANES / 2 + 1;
  localparam logic [6:0] FIRST_WAIT = 7'd61;
  localparam logic [6:0] STEP_WAIT = 7'(STEP_CYCLES - 1);
  localparam logic [2:0] MAX_IN_FLIGHT = 3'd6;

  logic       start_pending;
  logic       active;
  logic       first_step;
  logic [4:0] channel;
  logic [8:0] beams_remaining;
  logic [4:0] sweep_scale;
  logic [6:0] timer;
  logic [2:0] in_flight;
  logic       end_pending;
  logic [5:0] words_needed;
  logic       room;
  logic       last_step;
  logic       grant;
  logic       cut;
  logic       hub_grant;
  logic       hub_first;

  // output buffer room
  assign words_needed = 6'(STEP_WORDS) * (6'(in_flight) + 6'd1) + 6'd1;
  assign room = {1'b0, fifo_free} >= words_needed;

  // step selection
  assign last_step = (channel == 5'd31) && (beams_remaining <= LANES);
  assign grant = active && (timer == 7'd0) && room && (in_flight < MAX_IN_FLIGHT) && !start_pending && !stop_granting;
  assign cut = active && (stop_granting || (start_pending && !pause));

  // tags to the combine stage, in step order
  assign tag_push = grant || cut;
  assign tag_end = !grant;
  assign tag_last = last_step;
  assign tag_lanes = (beams_remaining < LANES) ? beams_remaining[2:0] : LANES[2:0];
  assign tag_scale = sweep_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      active <= 1'b0;
      first_step <= 1'b0;
      channel <= 5'd0;
      beams_remaining <= 9'd0;
      sweep_scale <= 5'd0;
      timer <= 7'd0;
      hub_grant <= 1'b0;
      hub_first <= 1'b0;
    end else begin
      start_pending <= dump_complete;
      hub_grant <= grant;
      hub_first <= grant && first_step;

      if (timer != 7'd0) begin
        timer <= timer - 7'd1;
      end

      if (start_pending && !pause) begin
        active <= 1'b1;
        first_step <= 1'b1;
        channel <= 5'd0;
        beams_remaining <= beam_count;
        sweep_scale <= out_scale;
        timer <= FIRST_WAIT;
      end else if (stop_granting) begin
        active <= 1'b0;
      end else if (grant) begin
        first_step <= 1'b0;
        timer <= STEP_WAIT;
        if (channel == 5'd31) begin
          channel <= 5'd0;
          beams_remaining <= beams_remaining - LANES;
        end else begin
          channel <= channel + 5'd1;
        end
        if (last_step) begin
          active <= 1'b0;
        end
      end
    end
  end

  // steps and closing words still on their way to the output buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
      end_pending <= 1'b0;
    end else begin
      if (grant && !step_done) begin
        in_flight <= in_flight + 3'd1;
      end else if (!grant && step_done) begin
        in_flight <= in_flight - 3'd1;
      end
      if (cut) begin
        end_pending <= 1'b1;
      end else if (end_done) begin
        end_pending <= 1'b0;
      end
    end
  end

  assign sweep_running = active || (in_flight != 3'd0) || end_pending;

  // OVERRUNS and SKIPPED_SWEEPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overruns <= 16'd0;
      skipped_sweeps <= 16'd0;
    end else begin
      if (clear_overruns) begin
        overruns <= 16'd0;
      end else if (cut && (overruns != 16'hFFFF)) begin
        overruns <= overruns + 16'd1;
      end
      if (clear_skipped_sweeps) begin
        skipped_sweeps <= 16'd0;
      end else if (start_pending && pause && (skipped_sweeps != 16'hFFFF)) begin
        skipped_sweeps <= skipped_sweeps + 16'd1;
      end
    end
  end

  // centre stage to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bp_grant <= 1'b0;
      bp_first <= 1'b0;
    end else begin
      bp_grant <= hub_grant;
      bp_first <= hub_first;
    end
  end

  // Grant rules checked in simulation: steps at least 34 cycles apart, and
  // none between the stop signal and the next sweep start.
  logic [5:0] since_grant;
  logic       stop_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_grant <= 6'd63;
      stop_window <= 1'b0;
    end else begin
      if (grant) begin
        since_grant <= 6'd1;
      end else if (since_grant != 6'd63) begin
        since_grant <= since_grant + 6'd1;
      end
      if (stop_granting) begin
        stop_window <= 1'b1;
      end else if (start_pending) begin
        stop_window <= 1'b0;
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
    if (rst_n && reset_seen && grant) begin
      assert (since_grant >= 6'(STEP_CYCLES)) else $error("channel steps granted less than 34 cycles apart");
      assert (!stop_window) else $error("channel step granted after the stop signal");
    end
  end

endmodule
