// Beam lane, one beam's partial power for each channel step
//
// For each word the lane forms the phase from the scaled baseline vector and
// its own l and m, looks up cosine and sine, weights them by the scaled
// tapers, and adds the weighted visibility into a 40-bit sum. Multiplies are
// split into partial products and their sums over two stages. At the end of
// the step the sum goes into an output register that also passes the
// partials of the following lanes towards lane 0.
module pcbf_beam_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [15:0]        beam_l,
  input  logic [15:0]        beam_m,
  input  logic               word_valid,
  input  logic               word_first,
  input  logic               word_auto,
  input  logic               word_last,
  input  logic signed [15:0] scaled_u,
  input  logic signed [15:0] scaled_v,
  input  logic [15:0]        taper_a,
  input  logic [15:0]        taper_b,
  input  logic [63:0]        word_data,
  input  logic               chain_valid,
  input  logic [39:0]        chain_partial,
  output logic               partial_valid,
  output logic [39:0]        partial
);

  localparam int STAGES = 8;

  // word markers, one per stage
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;
  logic [1:0]        stage_auto;
  logic              lane_clk;

  pcbf_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (word_valid | (|stage_valid) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], word_valid};
    end
  end

  always_ff @(posedge lane_clk) begin
    stage_first <= {stage_first[STAGES-2:0], word_first};
    stage_last <= {stage_last[STAGES-2:0], word_last};
    stage_auto <= {stage_auto[0], word_auto};
  end

  // phase partial products over the bytes of l and m, modulo 2^24
  logic signed [23:0] l_low;
  logic signed [15:0] l_high;
  logic signed [23:0] m_low;
  logic signed [15:0] m_high;

  always_ff @(posedge lane_clk) begin
    l_low <= scaled_u * $signed({1'b0, beam_l[7:0]});
    l_high <= scaled_u * $signed(beam_l[15:8]);
    m_low <= scaled_v * $signed({1'b0, beam_m[7:0]});
    m_high <= scaled_v * $signed(beam_m[15:8]);
  end

  // phase, bits 23..16 of us * l + vs * m
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] phase_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  phase;

  assign phase_sum = l_low + {l_high, 8'd0} + m_low + {m_high, 8'd0};

  always_ff @(posedge lane_clk) begin
    phase <= phase_sum[23:16];
  end

  // cosine and sine, or 511 for an auto word
  logic signed [9:0] table_cosine;
  logic signed [9:0] table_sine;
  logic signed [9:0] cosine;
  logic signed [9:0] sine;

  pcbf_sincos_rom u_sincos (
    .phase  (phase),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge lane_clk) begin
    cosine <= stage_auto[1] ? 10'sd511 : table_cosine;
    sine <= stage_auto[1] ? 10'sd511 : table_sine;
  end

  // weight partial products over the bytes of the tapers
  logic signed [17:0] weight_a_low;
  logic signed [17:0] weight_a_high;
  logic signed [17:0] weight_b_low;
  logic signed [17:0] weight_b_high;

  always_ff @(posedge lane_clk) begin
    weight_a_low <= cosine * $signed({1'b0, taper_a[7:0]});
    weight_a_high <= cosine * $signed({1'b0, taper_a[15:8]});
    weight_b_low <= sine * $signed({1'b0, taper_b[7:0]});
    weight_b_high <= sine * $signed({1'b0, taper_b[15:8]});
  end

  // weights, bits 25..14 of the 26-bit products
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] weight_a_product;
  logic signed [25:0] weight_b_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [11:0] weight_a;
  logic signed [11:0] weight_b;

  assign weight_a_product = 26'(weight_a_low) + (26'(weight_a_high) <<< 8);
  assign weight_b_product = 26'(weight_b_low) + (26'(weight_b_high) <<< 8);

  always_ff @(posedge lane_clk) begin
    weight_a <= weight_a_product[25:14];
    weight_b <= weight_b_product[25:14];
  end

  // Term partial products, the 16-bit halves of each visibility times the
  // 6-bit halves of its weight. The low parts are unsigned.
  logic [31:0]        visibility_a;
  logic [31:0]        visibility_b;
  logic signed [22:0] a_part [4];
  logic signed [22:0] b_part [4];

  assign visibility_a = word_data[31:0];
  assign visibility_b = word_data[63:32];

  always_ff @(posedge lane_clk) begin
    a_part[0] <= $signed({1'b0, visibility_a[15:0]}) * $signed({1'b0, weight_a[5:0]});
    a_part[1] <= $signed({1'b0, visibility_a[15:0]}) * $signed(weight_a[11:6]);
    a_part[2] <= $signed(visibility_a[31:16]) * $signed({1'b0, weight_a[5:0]});
    a_part[3] <= $signed(visibility_a[31:16]) * $signed(weight_a[11:6]);
    b_part[0] <= $signed({1'b0, visibility_b[15:0]}) * $signed({1'b0, weight_b[5:0]});
    b_part[1] <= $signed({1'b0, visibility_b[15:0]}) * $signed(weight_b[11:6]);
    b_part[2] <= $signed(visibility_b[31:16]) * $signed({1'b0, weight_b[5:0]});
    b_part[3] <= $signed(visibility_b[31:16]) * $signed(weight_b[11:6]);
  end

  // products A * ka and B * kb
  logic signed [43:0] product_a;
  logic signed [43:0] product_b;

  always_ff @(posedge lane_clk) begin
    product_a <= 44'(a_part[0]) + (44'(a_part[1]) <<< 6) + (44'(a_part[2]) <<< 16) + (44'(a_part[3]) <<< 22);
    product_b <= 44'(b_part[0]) + (44'(b_part[1]) <<< 6) + (44'(b_part[2]) <<< 16) + (44'(b_part[3]) <<< 22);
  end

  // term, bits 43..10 of the 45-bit sum
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [44:0] term_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [33:0] term;

  assign term_sum = 45'(product_a) + 45'(product_b);

  always_ff @(posedge lane_clk) begin
    term <= term_sum[43:10];
  end

  // The 40-bit sum is a loop and adds in a single cycle.
  logic signed [39:0] beam_sum;

  always_ff @(posedge lane_clk) begin
    if (stage_valid[STAGES-1]) begin
      beam_sum <= (stage_first[STAGES-1] ? 40'sd0 : beam_sum) + 40'(term);
    end
  end

  // output chain, on the free clock so it can shift while the lane is idle
  logic sum_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      sum_done <= stage_valid[STAGES-1] & stage_last[STAGES-1];
      partial_valid <= sum_done | chain_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial <= sum_done ? beam_sum : chain_partial;
  end

endmodule
