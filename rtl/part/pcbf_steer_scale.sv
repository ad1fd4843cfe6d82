// Steering entries scaled for the beam lanes
//
// This is the part of the beam arithmetic that every lane shares. It takes
// the channel entry's scale and gain, scales each word entry's baseline
// vector by the scale (us, vs) and its tapers by the gain (tga, tgb), and
// delays the tapers and the visibility word to the lane stages that use them.
// Each multiply is split into two partial products, summed in the next stage.
module pcbf_steer_scale (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [63:0]        table_data,
  input  logic               entry_channel,
  input  logic               entry_word,
  input  logic [4:0]         entry_index,
  input  logic [63:0]        visibility,
  output logic               word_valid,
  output logic               word_first,
  output logic               word_auto,
  output logic               word_last,
  output logic signed [15:0] scaled_u,
  output logic signed [15:0] scaled_v,
  output logic [15:0]        taper_a,
  output logic [15:0]        taper_b,
  output logic [63:0]        word_data
);

  // The lanes take the tapers three cycles and the visibility word five cycles
  // after scaled_u and scaled_v. The word arrives from the banks one cycle
  // behind its table entry.
  localparam int TAPER_DELAY = 3;
  localparam int WORD_DELAY = 6;
  localparam int STAGES = WORD_DELAY + 1;

  logic             scale_clk;
  logic [STAGES-1:0] stage_valid;

  pcbf_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (entry_channel | entry_word | (|stage_valid) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], entry_word};
    end
  end

  // channel entry
  logic [15:0] scale;
  logic [15:0] gain;

  always_ff @(posedge scale_clk) begin
    if (entry_channel) begin
      scale <= table_data[15:0];
      gain <= table_data[31:16];
    end
  end

  // word entry
  logic signed [15:0] entry_u;
  logic signed [15:0] entry_v;
  logic [15:0]        entry_taper_a;
  logic [15:0]        entry_taper_b;
  logic               entry_first;
  logic               entry_auto;
  logic               entry_last;

  always_ff @(posedge scale_clk) begin
    entry_u <= table_data[15:0];
    entry_v <= table_data[31:16];
    entry_taper_a <= table_data[47:32];
    entry_taper_b <= table_data[63:48];
    entry_first <= entry_index == 5'd0;
    entry_auto <= entry_index >= 5'd30;
    entry_last <= entry_index == 5'd31;
  end

  // Partial products over the low and high bytes of scale and gain. A cross
  // word weights both halves with taper a.
  logic signed [23:0] u_low;
  logic signed [23:0] u_high;
  logic signed [23:0] v_low;
  logic signed [23:0] v_high;
  logic [23:0]        taper_a_low;
  logic [23:0]        taper_a_high;
  logic [23:0]        taper_b_low;
  logic [23:0]        taper_b_high;
  logic [15:0]        second_taper;
  logic               partial_first;
  logic               partial_auto;
  logic               partial_last;

  assign second_taper = entry_auto ? entry_taper_b : entry_taper_a;

  always_ff @(posedge scale_clk) begin
    u_low <= entry_u * $signed({1'b0, scale[7:0]});
    u_high <= entry_u * $signed({1'b0, scale[15:8]});
    v_low <= entry_v * $signed({1'b0, scale[7:0]});
    v_high <= entry_v * $signed({1'b0, scale[15:8]});
    taper_a_low <= entry_taper_a * gain[7:0];
    taper_a_high <= entry_taper_a * gain[15:8];
    taper_b_low <= second_taper * gain[7:0];
    taper_b_high <= second_taper * gain[15:8];
    partial_first <= entry_first;
    partial_auto <= entry_auto;
    partial_last <= entry_last;
  end

  // sums, keeping bits 31..16
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] u_product;
  logic signed [31:0] v_product;
  logic [31:0]        taper_a_product;
  logic [31:0]        taper_b_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        taper_a_scaled;
  logic [15:0]        taper_b_scaled;

  assign u_product = 32'(u_low) + (32'(u_high) <<< 8);
  assign v_product = 32'(v_low) + (32'(v_high) <<< 8);
  assign taper_a_product = 32'(taper_a_low) + (32'(taper_a_high) << 8);
  assign taper_b_product = 32'(taper_b_low) + (32'(taper_b_high) << 8);

  always_ff @(posedge scale_clk) begin
    scaled_u <= u_product[31:16];
    scaled_v <= v_product[31:16];
    taper_a_scaled <= taper_a_product[31:16];
    taper_b_scaled <= taper_b_product[31:16];
    word_first <= partial_first;
    word_auto <= partial_auto;
    word_last <= partial_last;
  end

  assign word_valid = stage_valid[2];

  // taper and word delays
  logic [TAPER_DELAY-1:0][31:0] taper_delay;
  logic [WORD_DELAY-1:0][63:0]  word_delay;

  always_ff @(posedge scale_clk) begin
    taper_delay[0] <= {taper_b_scaled, taper_a_scaled};
    word_delay[0] <= visibility;
    for (int stage = 1; stage < TAPER_DELAY; stage++) begin
      taper_delay[stage] <= taper_delay[stage - 1];
    end
    for (int stage = 1; stage < WORD_DELAY; stage++) begin
      word_delay[stage] <= word_delay[stage - 1];
    end
  end

  assign taper_a = taper_delay[TAPER_DELAY-1][15:0];
  assign taper_b = taper_delay[TAPER_DELAY-1][31:16];
  assign word_data = word_delay[WORD_DELAY-1];

endmodule
