// One copy of the broadcast samples, a module of its own so that synthesis keeps the copies apart
module pcbf_bc_copy (
  input  logic         clk,
  input  logic [127:0] bc_data,
  output logic [127:0] vector_data
);

  always_ff @(posedge clk) begin
    vector_data <= bc_data;
  end

endmodule
