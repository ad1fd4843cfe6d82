// Correlator lane with two products, each summed over a burst
//
// The lane multiplies one operand pair a cycle, x_i times the conjugate of
// x_j, and adds the product into the even or odd 13-bit accumulator. The
// first vector of a burst loads the accumulators instead of adding. An auto
// lane (AUTO = 1) has no imaginary part, so it keeps only the real sums.
module pcbf_xlane #(
  parameter bit AUTO = 1'b0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [15:0]                       operands,
  input  logic                              operand_valid,
  input  logic                              operand_odd,
  input  logic                              operand_start,
  output logic [(AUTO ? 26 : 52) - 1:0]     sums
);

  logic signed [3:0] first_real;
  logic signed [3:0] first_imag;
  logic signed [3:0] second_real;
  logic signed [3:0] second_imag;

  assign first_real = operands[3:0];
  assign first_imag = operands[7:4];
  assign second_real = operands[11:8];
  assign second_imag = operands[15:12];

  // product
  logic signed [8:0] product_real;
  logic              product_valid;
  logic              product_odd;
  logic              product_start;

  always_ff @(posedge clk) begin
    product_real <= first_real * second_real + first_imag * second_imag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_odd <= 1'b0;
      product_start <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_odd <= operand_odd;
      product_start <= operand_start;
    end
  end

  // accumulator clocks
  logic even_clk;
  logic odd_clk;

  pcbf_clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((product_valid & !product_odd) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  pcbf_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      ((product_valid & product_odd) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  // real sums
  logic signed [12:0] even_real;
  logic signed [12:0] odd_real;

  always_ff @(posedge even_clk) begin
    even_real <= (product_start ? 13'sd0 : even_real) + 13'(product_real);
  end

  always_ff @(posedge odd_clk) begin
    odd_real <= (product_start ? 13'sd0 : odd_real) + 13'(product_real);
  end

  if (AUTO) begin : g_auto
    assign sums = {odd_real, even_real};
  end else begin : g_cross
    logic signed [8:0]  product_imag;
    logic signed [12:0] even_imag;
    logic signed [12:0] odd_imag;

    always_ff @(posedge clk) begin
      product_imag <= first_imag * second_real - first_real * second_imag;
    end

    always_ff @(posedge even_clk) begin
      even_imag <= (product_start ? 13'sd0 : even_imag) + 13'(product_imag);
    end

    always_ff @(posedge odd_clk) begin
      odd_imag <= (product_start ? 13'sd0 : odd_imag) + 13'(product_imag);
    end

    assign sums = {odd_imag, odd_real, even_imag, even_real};
  end

endmodule
