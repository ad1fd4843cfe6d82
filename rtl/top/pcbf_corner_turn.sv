// Corner turn: four 256x128 SRAMs in two halves, read out as channel bursts
//
// Block n is written into half n mod 2 at address 16c + t, channels 0 to 15
// in the first SRAM of the half and 16 to 31 in the second. A completed half
// is read as 32 bursts of 16 vectors, one read every other cycle, and every
// block read starts when the free-running phase counter is 0, so burst starts
// stay a multiple of 4 cycles apart. The write side decides which blocks start
// a dump, and the read side marks them with the dump flag.
module pcbf_corner_turn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [4:0]   write_channel,
  input  logic [3:0]   write_spectrum,
  input  logic [127:0] write_data,
  input  logic         write_last,
  input  logic         write_stop_point,
  input  logic [19:0]  dump_length,
  output logic         stage1_valid,
  output logic [127:0] stage1_data,
  output logic [4:0]   stage1_channel,
  output logic         stage1_start,
  output logic         stage1_dump,
  output logic         dump_boundary,
  output logic         dump_complete,
  output logic         stop_granting,
  output logic [15:0]  dump_count
);

  logic         write_half;
  logic         first_block;
  logic [19:0]  blocks_in_dump;
  logic         will_mark;
  logic [1:0]   half_full;
  logic [1:0]   half_marked;

  logic [1:0]   phase;
  logic         reading;
  logic         read_half;
  logic [8:0]   read_index;
  logic         read_wait;
  logic         read_marked;
  logic         read_issue;
  logic         read_begin;

  logic         read_valid;
  logic [1:0]   read_sram;
  logic [4:0]   read_channel;
  logic         read_start;
  logic         read_dump;
  logic         dump_open;

  logic [3:0]   sram_write;
  logic [3:0]   sram_read;
  logic [127:0] sram_read_data [4];
  logic [127:0] selected_data;

  // dump marking on the write side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      will_mark <= 1'b1;
    end else begin
      will_mark <= first_block || (blocks_in_dump >= dump_length);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      first_block <= 1'b1;
      blocks_in_dump <= 20'd0;
      stop_granting <= 1'b0;
    end else begin
      stop_granting <= write_valid && write_stop_point && will_mark;
      if (write_valid && write_last) begin
        write_half <= !write_half;
        first_block <= 1'b0;
        if (will_mark) begin
          blocks_in_dump <= 20'd1;
        end else begin
          blocks_in_dump <= blocks_in_dump + 20'd1;
        end
      end
    end
  end

  // completed halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full <= 2'b00;
      half_marked <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (write_valid && write_last && (write_half == h[0])) begin
          half_full[h] <= 1'b1;
          half_marked[h] <= will_mark;
        end else if (read_begin && (read_half == h[0])) begin
          half_full[h] <= 1'b0;
        end
      end
    end
  end

  // read sequencing
  assign read_begin = !reading && half_full[read_half] && (phase == 2'd0);
  assign read_issue = reading && !read_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      reading <= 1'b0;
      read_half <= 1'b0;
      read_index <= 9'd0;
      read_wait <= 1'b0;
      read_marked <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (read_begin) begin
        reading <= 1'b1;
        read_index <= 9'd0;
        read_wait <= 1'b0;
        read_marked <= half_marked[read_half];
      end else if (reading) begin
        read_wait <= !read_wait;
        if (read_issue) begin
          read_index <= read_index + 9'd1;
          if (read_index == 9'd511) begin
            reading <= 1'b0;
            read_half <= !read_half;
          end
        end
      end
    end
  end

  // SRAM ports
  for (genvar s = 0; s < 4; s++) begin : g_sram
    assign sram_write[s] = write_valid && ({write_half, write_channel[4]} == 2'(s));
    assign sram_read[s] = read_issue && ({read_half, read_index[8]} == 2'(s));

    pcbf_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (sram_write[s] || sram_read[s]),
      .write      (sram_write[s]),
      .address    (sram_write[s] ? {write_channel[3:0], write_spectrum} : read_index[7:0]),
      .write_data (write_data),
      .read_data  (sram_read_data[s])
    );
  end

  // read side information, aligned with the SRAM output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_start <= 1'b0;
      read_dump <= 1'b0;
    end else begin
      read_valid <= read_issue;
      read_start <= read_issue && (read_index[3:0] == 4'd0);
      read_dump <= read_issue && (read_index == 9'd0) && read_marked;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_sram <= {read_half, read_index[8]};
      read_channel <= read_index[8:4];
    end
  end

  // broadcast stage 1
  assign selected_data = sram_read_data[read_sram];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_start <= 1'b0;
      stage1_dump <= 1'b0;
    end else begin
      stage1_valid <= read_valid;
      stage1_start <= read_start;
      stage1_dump <= read_dump;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      stage1_data <= selected_data;
      stage1_channel <= read_channel;
    end
  end

  // dump boundaries and DUMP_COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_open <= 1'b0;
      dump_boundary <= 1'b0;
      dump_complete <= 1'b0;
      dump_count <= 16'd0;
    end else begin
      dump_boundary <= read_dump;
      dump_complete <= read_dump && dump_open;
      if (read_dump) begin
        dump_open <= 1'b1;
        if (dump_open) begin
          dump_count <= dump_count + 16'd1;
        end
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

  // A read and a write never meet on one SRAM, because the reader stays
  // ahead of the writer that follows it into the same half.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((sram_write & sram_read) == 4'b0000) else $error("corner turn read and write on one SRAM");
      assert (!(write_valid && write_last && half_full[write_half])) else $error("corner turn half overwritten before it was read");
    end
  end

endmodule
