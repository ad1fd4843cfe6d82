// Broadcast stage 2 and the partitions' reset, placed at the centre of the
// partition array
module pcbf_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_pin_n,
  output logic         partition_reset_n,
  input  logic         stage1_valid,
  input  logic [127:0] stage1_data,
  input  logic [4:0]   stage1_channel,
  input  logic         stage1_start,
  input  logic         stage1_dump,
  output logic         bc_valid,
  output logic [127:0] bc_data,
  output logic [4:0]   bc_channel,
  output logic         bc_start,
  output logic         bc_dump
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_start <= 1'b0;
      bc_dump <= 1'b0;
    end else begin
      bc_valid <= stage1_valid;
      bc_start <= stage1_start;
      bc_dump <= stage1_dump;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      bc_data <= stage1_data;
      bc_channel <= stage1_channel;
    end
  end

  // The partitions' copy of the rst_n pin, taken in the same cycle as the
  // top's copy at the pin. It sits here beside the partitions' pins, because
  // their reset also opens every clock gate and so has a short budget.
  always_ff @(posedge clk) begin
    partition_reset_n <= reset_pin_n;
  end

endmodule
