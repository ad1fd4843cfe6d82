// Strap-selected operands of the correlator lanes
//
// Each lane computes two products of every vector, the even one in the cycle
// after the vector and the odd one in the cycle after that. The strap picks
// which input pair each product uses, so every operand is a 4-to-1
// multiplexer of samples, registered before the lane. The markers that go with
// the operands tell the lanes and the accumulator where each burst begins and
// ends.
module pcbf_xsel
  import pcbf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          id_strap,
  input  logic                vector_valid,
  input  logic                vector_start,
  input  logic [3:0][127:0]   vector_data,
  output logic [16:0][15:0]   operands,
  output logic                operand_valid,
  output logic                operand_odd,
  output logic                operand_start,
  output logic                operand_last
);

  localparam int LANES = 17;
  localparam int CROSS_PRODUCTS = 30;

  // First and second input of cross pair q, in the order (0,1), (0,2) .. (14,15)
  function automatic int pair_input(input int pair, input bit second);
    int remaining;
    int first;
    remaining = pair;
    first = 0;
    while (remaining >= INPUTS - 1 - first) begin
      remaining -= INPUTS - 1 - first;
      first++;
    end
    return second ? first + 1 + remaining : first;
  endfunction

  // Products 0 to 29 are cross pairs 30k to 30k+29, products 30 to 33 the
  // autos of inputs 4k to 4k+3
  function automatic int product_input(input int strap, input int product, input bit second);
    if (product < CROSS_PRODUCTS) begin
      return pair_input(CROSS_PRODUCTS * strap + product, second);
    end
    return 4 * strap + product - CROSS_PRODUCTS;
  endfunction

  logic [1:0] strap;

  always_ff @(posedge clk) begin
    strap <= id_strap;
  end

  // operand multiplexers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = (lane < 5) ? 0 : (lane - 1) / 4;

    logic [3:0][15:0] even_choices;
    logic [3:0][15:0] odd_choices;
    logic [15:0]      odd_pair;

    for (genvar choice = 0; choice < 4; choice++) begin : g_choice
      assign even_choices[choice][7:0] = vector_data[GROUP][8 * product_input(choice, 2 * lane, 1'b0) +: 8];
      assign even_choices[choice][15:8] = vector_data[GROUP][8 * product_input(choice, 2 * lane, 1'b1) +: 8];
      assign odd_choices[choice][7:0] = vector_data[GROUP][8 * product_input(choice, 2 * lane + 1, 1'b0) +: 8];
      assign odd_choices[choice][15:8] = vector_data[GROUP][8 * product_input(choice, 2 * lane + 1, 1'b1) +: 8];
    end

    // The odd pair waits one cycle behind the even one.
    always_ff @(posedge clk) begin
      odd_pair <= odd_choices[strap];
      operands[lane] <= vector_valid ? even_choices[strap] : odd_pair;
    end
  end

  // vector position in the burst
  logic [3:0] vector_count;
  logic [3:0] vector_index;
  logic       vector_last;

  assign vector_index = vector_start ? 4'd0 : vector_count;
  assign vector_last = vector_index == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_count <= 4'd0;
    end else if (vector_valid) begin
      vector_count <= vector_index + 4'd1;
    end
  end

  // operand markers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_odd <= 1'b0;
      operand_start <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= vector_valid | (operand_valid & !operand_odd);
      operand_odd <= !vector_valid & operand_valid & !operand_odd;
      if (vector_valid) begin
        operand_start <= vector_start;
        operand_last <= vector_last;
      end
    end
  end

endmodule
