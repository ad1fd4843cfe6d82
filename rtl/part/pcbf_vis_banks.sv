// Visibility banks and their port multiplexers
//
// Eight 256x64 banks hold the two halves, banks 4h to 4h+3 for half h. Every
// bank is driven from its own port register, which takes the accumulator's
// write, the accumulator's read or the beam engine's read, whichever names
// that bank. Read data comes back three cycles after the request, from a
// register behind each requester's bank multiplexer.
module pcbf_vis_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accum_read_valid,
  input  logic [2:0]  accum_read_bank,
  input  logic [7:0]  accum_read_address,
  output logic [63:0] accum_read_data,
  input  logic        accum_write_valid,
  input  logic [2:0]  accum_write_bank,
  input  logic [7:0]  accum_write_address,
  input  logic [63:0] accum_write_data,
  input  logic        beam_read_valid,
  input  logic [2:0]  beam_read_bank,
  input  logic [7:0]  beam_read_address,
  output logic [63:0] beam_read_data
);

  localparam int BANKS = 8;

  logic [BANKS-1:0]       accum_read_hit;
  logic [BANKS-1:0]       accum_write_hit;
  logic [BANKS-1:0]       beam_read_hit;
  logic [BANKS-1:0][63:0] bank_read_data;

  assign accum_read_hit = {BANKS{accum_read_valid}} & (BANKS'(1) << accum_read_bank);
  assign accum_write_hit = {BANKS{accum_write_valid}} & (BANKS'(1) << accum_write_bank);
  assign beam_read_hit = {BANKS{beam_read_valid}} & (BANKS'(1) << beam_read_bank);

  // The checks start once rst_n has been sampled low, because the registered
  // copy of the reset pin holds its power-up value until the first edge.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;
    logic        data_clk;

    // port register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= accum_read_hit[bank] | accum_write_hit[bank] | beam_read_hit[bank];
        write <= accum_write_hit[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (accum_write_hit[bank]) begin
        address <= accum_write_address;
      end else if (accum_read_hit[bank]) begin
        address <= accum_read_address;
      end else begin
        address <= beam_read_address;
      end
    end

    // write data, loaded only for this bank's writes
    pcbf_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (accum_write_hit[bank] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      write_data <= accum_write_data;
    end

    pcbf_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_read_data[bank])
    );

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (32'(accum_read_hit[bank]) + 32'(accum_write_hit[bank]) + 32'(beam_read_hit[bank]) <= 1)
          else $error("two accesses to one visibility bank in one cycle");
      end
    end
  end

  // read data selects, two cycles behind the request
  logic [1:0][BANKS-1:0] accum_select;
  logic [1:0][BANKS-1:0] beam_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accum_select <= '0;
      beam_select <= '0;
    end else begin
      accum_select <= {accum_select[0], accum_read_hit};
      beam_select <= {beam_select[0], beam_read_hit};
    end
  end

  // read data
  logic [63:0] accum_selected;
  logic [63:0] beam_selected;

  always_comb begin
    accum_selected = 64'd0;
    beam_selected = 64'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      accum_selected = accum_selected | ({64{accum_select[1][bank]}} & bank_read_data[bank]);
      beam_selected = beam_selected | ({64{beam_select[1][bank]}} & bank_read_data[bank]);
    end
  end

  always_ff @(posedge clk) begin
    accum_read_data <= accum_selected;
    beam_read_data <= beam_selected;
  end

endmodule
