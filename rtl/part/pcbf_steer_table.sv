// Steering table, with the write port formed from 32-bit writes
module pcbf_steer_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [5:0]  write_entry,
  input  logic        write_half,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic        read_valid,
  input  logic [5:0]  read_entry,
  output logic [63:0] read_data
);

  // byte strobes to bit mask
  logic [31:0] strobe_mask;

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_strobe
    assign strobe_mask[8 * byte_index +: 8] = {8{write_strobe[byte_index]}};
  end

  // write port register
  logic        port_write;
  logic [5:0]  port_entry;
  logic [63:0] port_data;
  logic [63:0] port_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_write <= 1'b0;
    end else begin
      port_write <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_entry <= write_entry;
    port_data <= {write_data, write_data};
    port_mask <= write_half ? {strobe_mask, 32'd0} : {32'd0, strobe_mask};
  end

  pcbf_regfile_64x64 u_table (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_entry),
    .read_data     (read_data),
    .write_enable  (port_write),
    .write_address (port_entry),
    .write_data    (port_data),
    .write_mask    (port_mask)
  );

endmodule
