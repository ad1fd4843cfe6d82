// Steering table and grid access to the partitions, on clk
//
// A table access from the AXI4-Lite side is a request level, answered with an
// acknowledge level that stays high until the request falls. After each load
// of the working copy both grid registers are written to all four partitions
// ahead of any table write. Writes and the multiplexer of the four read
// answers sit in a register stage at the centre of the array, while reads
// leave straight from the hub to keep the read answer time. The answer from
// the centre lands in plain registers in the hub before the access state
// takes it.
module pcbf_cfg_bridge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         table_request,
  input  logic         table_read,
  input  logic         table_all,
  input  logic [1:0]   table_partition,
  input  logic [6:0]   table_address,
  input  logic [31:0]  table_data,
  input  logic [3:0]   table_strobe,
  output logic         table_ack,
  output logic         table_busy,
  output logic         table_error,
  output logic [31:0]  table_read_data,
  input  logic         grid_load,
  input  logic [31:0]  grid_origin,
  input  logic [31:0]  grid_step,
  output logic [3:0]   cfg_wr_valid,
  output logic [7:0]   cfg_wr_addr,
  output logic [31:0]  cfg_wr_data,
  output logic [3:0]   cfg_wr_strb,
  output logic [3:0]   cfg_rd_valid,
  output logic [6:0]   cfg_rd_addr,
  input  logic [3:0]   cfg_rd_done,
  input  logic [127:0] cfg_rd_data
);

  localparam logic [7:0] GRID_ORIGIN_ADDRESS = 8'h80;
  localparam logic [7:0] GRID_STEP_ADDRESS = 8'h81;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_READ_WAIT,
    STATE_ACKED
  } state_t;

  state_t      state;
  logic [1:0]  grid_pending;
  logic        table_write_go;
  logic [3:0]  partition_select;

  logic [3:0]  hub_wr_valid;
  logic [7:0]  hub_wr_addr;
  logic [31:0] hub_wr_data;
  logic [3:0]  hub_wr_strb;

  logic        centre_read_done;
  logic [31:0] centre_read_data;

  logic        hub_read_done;
  logic [31:0] hub_read_data;

  assign partition_select = table_all ? 4'b1111 : (4'b0001 << table_partition);
  assign table_write_go = (state == STATE_IDLE) && table_request && !table_read && (grid_pending == 2'b00);

  // grid writes come first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_pending <= 2'b00;
    end else if (grid_load) begin
      grid_pending <= 2'b11;
    end else if (grid_pending[0]) begin
      grid_pending[0] <= 1'b0;
    end else begin
      grid_pending[1] <= 1'b0;
    end
  end

  // hub write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_wr_valid <= 4'b0000;
    end else if ((grid_pending != 2'b00) && !grid_load) begin
      hub_wr_valid <= 4'b1111;
    end else if (table_write_go) begin
      hub_wr_valid <= partition_select;
    end else begin
      hub_wr_valid <= 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_pending[0] && !grid_load) begin
      hub_wr_addr <= GRID_ORIGIN_ADDRESS;
      hub_wr_data <= grid_origin;
      hub_wr_strb <= 4'b1111;
    end else if (grid_pending[1] && !grid_load) begin
      hub_wr_addr <= GRID_STEP_ADDRESS;
      hub_wr_data <= grid_step;
      hub_wr_strb <= 4'b1111;
    end else if (table_write_go) begin
      hub_wr_addr <= {1'b0, table_address};
      hub_wr_data <= table_data;
      hub_wr_strb <= table_strobe;
    end
  end

  // Access state. A request still open when rst_n acts is answered with an
  // error, because the partition may have lost it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (table_request) begin
        state <= STATE_ACKED;
      end else begin
        state <= STATE_IDLE;
      end
      table_busy <= 1'b0;
      cfg_rd_valid <= 4'b0000;
      if (table_request && !table_ack) begin
        table_ack <= 1'b1;
        table_error <= 1'b1;
      end else if (!table_request) begin
        table_ack <= 1'b0;
      end
    end else begin
      cfg_rd_valid <= 4'b0000;
      case (state)
        STATE_IDLE: begin
          if (table_request && table_read) begin
            cfg_rd_valid <= partition_select;
            cfg_rd_addr <= table_address;
            table_busy <= 1'b1;
            state <= STATE_READ_WAIT;
          end else if (table_write_go) begin
            table_ack <= 1'b1;
            table_error <= 1'b0;
            state <= STATE_ACKED;
          end
        end

        STATE_READ_WAIT: begin
          if (hub_read_done) begin
            table_read_data <= hub_read_data;
            table_ack <= 1'b1;
            table_error <= 1'b0;
            table_busy <= 1'b0;
            state <= STATE_ACKED;
          end
        end

        STATE_ACKED: begin
          if (!table_request) begin
            table_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // centre stage, writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wr_valid <= 4'b0000;
    end else begin
      cfg_wr_valid <= hub_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hub_wr_valid != 4'b0000) begin
      cfg_wr_addr <= hub_wr_addr;
      cfg_wr_data <= hub_wr_data;
      cfg_wr_strb <= hub_wr_strb;
    end
  end

  // centre stage, read answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_read_done <= 1'b0;
    end else begin
      centre_read_done <= |cfg_rd_done;
    end
  end

  always_ff @(posedge clk) begin
    if (|cfg_rd_done) begin
      centre_read_data <= ({32{cfg_rd_done[0]}} & cfg_rd_data[31:0])
                        | ({32{cfg_rd_done[1]}} & cfg_rd_data[63:32])
                        | ({32{cfg_rd_done[2]}} & cfg_rd_data[95:64])
                        | ({32{cfg_rd_done[3]}} & cfg_rd_data[127:96]);
    end
  end

  // hub arrival of the read answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_read_done <= 1'b0;
    end else begin
      hub_read_done <= centre_read_done;
    end
  end

  always_ff @(posedge clk) begin
    hub_read_data <= centre_read_data;
  end

endmodule
