// Channel steps, table accesses and the beam grid of the beam engine
//
// A grant starts a 34-cycle channel step. Cycle 0 reads the channel's table
// entry, cycles 1 to 32 read the word entries and the frozen half's words, and
// cycle 33 is left for a configuration read. A configuration read takes the
// table's read port in any cycle that no step needs, so with no step running
// it is served at once. Table writes go to the separate write port, and grid
// writes set the origin and step from which each step computes its lanes' l
// and m.
module pcbf_beam_ctrl
  import pcbf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        bp_grant,
  input  logic                        bp_first,
  input  logic                        cfg_wr_valid,
  input  logic [7:0]                  cfg_wr_addr,
  input  logic [31:0]                 cfg_wr_data,
  input  logic [3:0]                  cfg_wr_strb,
  input  logic                        cfg_rd_valid,
  input  logic [6:0]                  cfg_rd_addr,
  output logic                        cfg_rd_done,
  output logic [31:0]                 cfg_rd_data,
  input  logic                        active_half,
  output logic                        step_running,
  output logic                        table_write_valid,
  output logic [5:0]                  table_write_entry,
  output logic                        table_write_half,
  output logic [31:0]                 table_write_data,
  output logic [3:0]                  table_write_strobe,
  output logic                        table_read_valid,
  output logic [5:0]                  table_read_entry,
  input  logic [63:0]                 table_read_data,
  output logic                        entry_channel,
  output logic                        entry_word,
  output logic [4:0]                  entry_index,
  output logic                        beam_read_valid,
  output logic [2:0]                  beam_read_bank,
  output logic [7:0]                  beam_read_address,
  output logic [BEAM_LANES-1:0][15:0] beam_l,
  output logic [BEAM_LANES-1:0][15:0] beam_m
);

  // pin registers
  logic        grant_pin;
  logic        first_pin;
  logic        write_pin;
  logic [7:0]  write_address_pin;
  logic [31:0] write_data_pin;
  logic [3:0]  write_strobe_pin;
  logic        read_pin;
  logic [6:0]  read_address_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pin <= 1'b0;
      write_pin <= 1'b0;
      read_pin <= 1'b0;
    end else begin
      grant_pin <= bp_grant;
      write_pin <= cfg_wr_valid;
      read_pin <= cfg_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_pin <= bp_first;
    write_address_pin <= cfg_wr_addr;
    write_data_pin <= cfg_wr_data;
    write_strobe_pin <= cfg_wr_strb;
    read_address_pin <= cfg_rd_addr;
  end

  // table writes
  assign table_write_valid = write_pin & !write_address_pin[7];
  assign table_write_entry = write_address_pin[6:1];
  assign table_write_half = write_address_pin[0];
  assign table_write_data = write_data_pin;
  assign table_write_strobe = write_strobe_pin;

  // grid registers
  logic [15:0] origin_l;
  logic [15:0] origin_m;
  logic [15:0] step_l;
  logic [15:0] step_m;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin_l <= 16'd0;
      origin_m <= 16'd0;
      step_l <= 16'd0;
      step_m <= 16'd0;
    end else if (write_pin && write_address_pin[7]) begin
      if (write_address_pin[0]) begin
        step_l <= write_data_pin[15:0];
        step_m <= write_data_pin[31:16];
      end else begin
        origin_l <= write_data_pin[15:0];
        origin_m <= write_data_pin[31:16];
      end
    end
  end

  // step sequence
  logic       step_busy;
  logic [5:0] step_cycle;
  logic [4:0] channel;
  logic [4:0] next_channel;
  logic [7:0] pass;
  logic       frozen_half;
  logic       word_cycle;
  logic [4:0] word_index;

  assign next_channel = first_pin ? 5'd0 : channel + 5'd1;
  assign word_cycle = step_busy && step_cycle <= 6'(WORDS);
  assign word_index = 5'(step_cycle - 6'd1);
  assign step_running = grant_pin | step_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_busy <= 1'b0;
      step_cycle <= 6'd0;
      channel <= 5'd0;
      pass <= 8'd0;
      frozen_half <= 1'b0;
    end else if (grant_pin) begin
      step_busy <= 1'b1;
      step_cycle <= 6'd1;
      channel <= next_channel;
      if (first_pin) begin
        pass <= 8'd0;
      end else if (channel == 5'd31) begin
        pass <= pass + 8'd1;
      end
      frozen_half <= !active_half;
    end else if (step_busy) begin
      step_busy <= step_cycle != 6'(STEP_CYCLES - 1);
      step_cycle <= step_cycle + 6'd1;
    end
  end

  // configuration read, waiting for the read port
  logic       read_pending;
  logic [5:0] pending_entry;
  logic       pending_half;
  logic       serve_read;

  assign serve_read = read_pending & !grant_pin & !word_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (read_pin) begin
      read_pending <= 1'b1;
    end else if (serve_read) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pin) begin
      pending_entry <= read_address_pin[6:1];
      pending_half <= read_address_pin[0];
    end
  end

  // table read request, one kind a cycle
  logic       request_channel;
  logic       request_word;
  logic       request_config;
  logic [4:0] request_index;
  logic       request_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read_valid <= 1'b0;
      request_channel <= 1'b0;
      request_word <= 1'b0;
      request_config <= 1'b0;
    end else begin
      table_read_valid <= grant_pin | word_cycle | serve_read;
      request_channel <= grant_pin;
      request_word <= word_cycle;
      request_config <= serve_read;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_pin) begin
      table_read_entry <= {1'b1, next_channel};
    end else if (word_cycle) begin
      table_read_entry <= {1'b0, word_index};
    end else begin
      table_read_entry <= pending_entry;
    end
    request_index <= word_index;
    request_half <= pending_half;
  end

  // entry markers, in the cycle of the table's read data
  logic answer_config;
  logic answer_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_channel <= 1'b0;
      entry_word <= 1'b0;
      answer_config <= 1'b0;
    end else begin
      entry_channel <= request_channel;
      entry_word <= request_word;
      answer_config <= request_config;
    end
  end

  always_ff @(posedge clk) begin
    entry_index <= request_index;
    answer_half <= request_half;
  end

  // configuration read answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rd_done <= 1'b0;
    end else begin
      cfg_rd_done <= answer_config;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_config) begin
      cfg_rd_data <= answer_half ? table_read_data[63:32] : table_read_data[31:0];
    end
  end

  // frozen half read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_read_valid <= 1'b0;
    end else begin
      beam_read_valid <= word_cycle;
    end
  end

  always_ff @(posedge clk) begin
    beam_read_bank <= {frozen_half, word_index[1:0]};
    beam_read_address <= {channel, word_index[4:2]};
  end

  // Lane grid, computed in step cycles 1 to 3. The new l and m appear in
  // cycle 4, after the previous step's last word has passed them and before
  // this step's first word reaches the lanes.
  for (genvar lane = 0; lane < BEAM_LANES; lane++) begin : g_lane
    logic [7:0]  beam_index;
    logic [15:0] offset_l;
    logic [15:0] offset_m;

    always_ff @(posedge clk) begin
      if (step_busy && step_cycle == 6'd1) begin
        beam_index <= 8'(pass * BEAM_LANES + lane);
      end
      if (step_busy && step_cycle == 6'd2) begin
        offset_l <= 16'(beam_index[3:0] * step_l);
        offset_m <= 16'(beam_index[7:4] * step_m);
      end
      if (step_busy && step_cycle == 6'd3) begin
        beam_l[lane] <= origin_l + offset_l;
        beam_m[lane] <= origin_m + offset_m;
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

  // Top's rules for grants and reads
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && grant_pin) begin
      assert (!step_busy) else $error("channel step granted less than 34 cycles after the previous one");
    end
    if (rst_n && reset_seen && read_pin) begin
      assert (!read_pending && !request_config && !answer_config && !cfg_rd_done)
        else $error("table read sent before the previous one was answered");
    end
  end

endmodule
