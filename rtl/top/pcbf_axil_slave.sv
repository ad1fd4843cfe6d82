// AXI4-Lite slave, on axil_clk
//
// The slave takes one transaction at a time. It samples a request in idle and
// raises the ready signals from registers in the next cycle, so no path from
// an input port to an output port is combinational. Steering table accesses go to the clk domain as a request
// level that the bridge answers with an acknowledge level, and they are held
// off while the core is in reset, and so are writes to the counters.
module pcbf_axil_slave (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:2] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:2] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  input  logic        core_reset_pin_n,
  input  logic        core_reset_n,
  output logic        register_write,
  output logic [2:0]  counter_clear,
  output logic [3:0]  register_index,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic [31:0] register_read_data,
  output logic        table_request,
  output logic        table_read,
  output logic        table_all,
  output logic [1:0]  table_partition,
  output logic [6:0]  table_address,
  input  logic        table_ack,
  input  logic        table_busy,
  input  logic        table_error,
  input  logic [31:0] table_read_data
);

  typedef enum logic [1:0] {
    TARGET_REGISTER,
    TARGET_STEER,
    TARGET_STEER_ALL,
    TARGET_NONE
  } target_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_ACCEPT,
    STATE_READ_ACCEPT,
    STATE_TABLE_ISSUE,
    STATE_TABLE_WAIT,
    STATE_WRITE_RESPONSE,
    STATE_READ_RESPONSE
  } state_t;

  localparam logic [3:0] INDEX_CHANNEL_ERRORS = 4'd9;
  localparam logic [3:0] INDEX_OVERRUNS = 4'd10;
  localparam logic [3:0] INDEX_SKIPPED_SWEEPS = 4'd11;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  state_t  state;
  target_t target;
  target_t write_target;
  target_t read_target;
  logic    write_request;
  logic    read_request;
  logic    write_ready;
  logic    read_ready;
  logic    write_handshake;
  logic    read_handshake;
  logic    switch_to_write;
  logic    switch_to_read;
  logic    table_target;
  logic    counter_target;
  logic    clear_taken;
  logic    held;
  logic    write_held;
  logic    bridge_idle;
  logic    local_reset_n;
  logic    core_in_reset;
  logic    table_reset_seen;

  function automatic target_t decode(input logic [15:2] address);
    if ((address[15:6] == 10'd0) && (address[5:2] <= 4'd12)) begin
      return TARGET_REGISTER;
    end else if (address[15:11] == 5'b00010) begin
      return TARGET_STEER;
    end else if (address[15:9] == 7'b0001100) begin
      return TARGET_STEER_ALL;
    end else begin
      return TARGET_NONE;
    end
  endfunction

  // The rst_n pin is sampled on axil_clk by a register of its own beside the
  // slave, in parallel with the request registers, together with the clk
  // domain's sample of it from the clk edge in between. The sample is
  // therefore high only after a cycle of axil_clk throughout which rst_n was
  // high. A table access or a counter write is taken in idle like any other,
  // but its ready signals stay gated low while the sample is low. An access
  // on the other channel that is presented in the first cycle after the rise
  // is then seen while the waiting one is still held, and is taken first,
  // whichever clk edge the reset ended on. The pin passes one gate before
  // the register.
  always_ff @(posedge axil_clk) begin
    local_reset_n <= core_reset_pin_n && core_reset_n;
  end

  // rst_n low at one of the three clk edges before this one
  assign core_in_reset = !core_reset_n || !local_reset_n;

  // request decode
  assign write_target = decode(s_axil_awaddr);
  assign read_target = decode(s_axil_araddr);
  assign write_request = s_axil_awvalid && s_axil_wvalid;
  assign read_request = s_axil_arvalid;
  assign table_target = (target == TARGET_STEER) || ((target == TARGET_STEER_ALL) && !table_read);
  assign counter_target = (target == TARGET_REGISTER) && (register_index >= INDEX_CHANNEL_ERRORS) && (register_index <= INDEX_SKIPPED_SWEEPS);
  assign held = table_target && !local_reset_n;
  assign write_held = (table_target || counter_target) && !local_reset_n;

  assign s_axil_awready = write_ready && !write_held;
  assign s_axil_wready = write_ready && !write_held;
  assign s_axil_arready = read_ready && !held;

  assign write_handshake = (state == STATE_WRITE_ACCEPT) && write_request && !write_held;
  assign read_handshake = (state == STATE_READ_ACCEPT) && read_request && !held;
  assign bridge_idle = !table_ack && !table_busy;

  // While a table access is held, a write on the other channel is taken
  // instead, as idle would take it first, and so is a read that needs no
  // table. Register accesses therefore go on during rst_n. Counter writes
  // are held as table writes are, and held is kept apart from write_held
  // only so that the read side's logic stays as it was.
  assign switch_to_write = (state == STATE_READ_ACCEPT) && held && write_request;
  assign switch_to_read = (state == STATE_WRITE_ACCEPT) && write_held && read_request && (read_target != TARGET_STEER);

  assign register_write = write_handshake && (target == TARGET_REGISTER);

  // Counter clears, for the clk domain. They are decoded from registers only,
  // without the valid inputs or s_axil_aresetn, so that the path to the
  // counters is a whole clk cycle. A write in WRITE_ACCEPT that is not held
  // is taken at the end of the cycle, so the clear covers both clk cycles of
  // the s_axil_aclk cycle in which the write is taken.
  assign clear_taken = (state == STATE_WRITE_ACCEPT) && counter_target && local_reset_n && (write_strobe != 4'd0);
  assign counter_clear[0] = clear_taken && (register_index == INDEX_CHANNEL_ERRORS);
  assign counter_clear[1] = clear_taken && (register_index == INDEX_OVERRUNS);
  assign counter_clear[2] = clear_taken && (register_index == INDEX_SKIPPED_SWEEPS);

  // request fields
  always_ff @(posedge axil_clk) begin
    if (((state == STATE_IDLE) && write_request) || switch_to_write) begin
      target <= write_target;
      register_index <= s_axil_awaddr[5:2];
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
      table_read <= 1'b0;
      table_all <= write_target == TARGET_STEER_ALL;
      table_partition <= s_axil_awaddr[10:9];
      table_address <= s_axil_awaddr[8:2];
    end else if (((state == STATE_IDLE) && read_request) || switch_to_read) begin
      target <= read_target;
      register_index <= s_axil_araddr[5:2];
      table_read <= 1'b1;
      table_all <= 1'b0;
      table_partition <= s_axil_araddr[10:9];
      table_address <= s_axil_araddr[8:2];
    end
  end

  // A core reset at any time between acceptance and response turns the
  // answer into SLVERR, even when the bridge finished the access just before.
  // The local sample lags the pin, so a reset first sampled at the answer's
  // own edge is not counted.
  always_ff @(posedge axil_clk) begin
    if ((state == STATE_WRITE_ACCEPT) || (state == STATE_READ_ACCEPT)) begin
      table_reset_seen <= core_in_reset;
    end else if (core_in_reset) begin
      table_reset_seen <= 1'b1;
    end
  end

  // transaction state
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      state <= STATE_IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESPONSE_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESPONSE_OKAY;
      s_axil_rdata <= 32'd0;
      table_request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (write_request) begin
            write_ready <= 1'b1;
            state <= STATE_WRITE_ACCEPT;
          end else if (read_request) begin
            read_ready <= 1'b1;
            state <= STATE_READ_ACCEPT;
          end
        end

        STATE_WRITE_ACCEPT: begin
          if (write_handshake) begin
            write_ready <= 1'b0;
            if (table_target) begin
              if (bridge_idle) begin
                table_request <= 1'b1;
                state <= STATE_TABLE_WAIT;
              end else begin
                state <= STATE_TABLE_ISSUE;
              end
            end else begin
              s_axil_bvalid <= 1'b1;
              s_axil_bresp <= (target == TARGET_REGISTER) ? RESPONSE_OKAY : RESPONSE_SLVERR;
              state <= STATE_WRITE_RESPONSE;
            end
          end else if (switch_to_read) begin
            write_ready <= 1'b0;
            read_ready <= 1'b1;
            state <= STATE_READ_ACCEPT;
          end
        end

        STATE_READ_ACCEPT: begin
          if (read_handshake) begin
            read_ready <= 1'b0;
            if (table_target) begin
              if (bridge_idle) begin
                table_request <= 1'b1;
                state <= STATE_TABLE_WAIT;
              end else begin
                state <= STATE_TABLE_ISSUE;
              end
            end else begin
              s_axil_rvalid <= 1'b1;
              if (target == TARGET_REGISTER) begin
                s_axil_rdata <= register_read_data;
                s_axil_rresp <= RESPONSE_OKAY;
              end else begin
                s_axil_rdata <= 32'd0;
                s_axil_rresp <= RESPONSE_SLVERR;
              end
              state <= STATE_READ_RESPONSE;
            end
          end else if (switch_to_write) begin
            read_ready <= 1'b0;
            write_ready <= 1'b1;
            state <= STATE_WRITE_ACCEPT;
          end
        end

        // An access that follows an AXI4-Lite reset waits here until the
        // bridge has finished the access that the reset abandoned.
        STATE_TABLE_ISSUE: begin
          if (bridge_idle) begin
            table_request <= 1'b1;
            state <= STATE_TABLE_WAIT;
          end
        end

        STATE_TABLE_WAIT: begin
          if (table_ack) begin
            table_request <= 1'b0;
            if (table_read) begin
              s_axil_rvalid <= 1'b1;
              s_axil_rdata <= table_read_data;
              s_axil_rresp <= (table_error || table_reset_seen || core_in_reset) ? RESPONSE_SLVERR : RESPONSE_OKAY;
              state <= STATE_READ_RESPONSE;
            end else begin
              s_axil_bvalid <= 1'b1;
              s_axil_bresp <= (table_error || table_reset_seen || core_in_reset) ? RESPONSE_SLVERR : RESPONSE_OKAY;
              state <= STATE_WRITE_RESPONSE;
            end
          end
        end

        STATE_WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        STATE_READ_RESPONSE: begin
          if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
