// Output buffer and beam power stream
//
// Packed words wait in a 16-word buffer whose entries each sit behind their
// own clock gate, and the head word moves into the port register when that is
// empty or being taken. The sweep control grants steps only while the buffer
// has room, so a push into a full buffer is an error.
module pcbf_out_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic [2:0]  push_user,
  input  logic        push_last,
  output logic [4:0]  fifo_free,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [2:0]  m_axis_tuser
);

  localparam int DEPTH = 16;

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        pop;
  wire  [68*DEPTH-1:0] entries;
  logic [67:0] head;
  logic        local_reset_n;
  logic        port_valid;

  assign pop = (count != 5'd0) && (!m_axis_tvalid || m_axis_tready);
  assign fifo_free = 5'(DEPTH) - count;

  // storage, one clock gate per entry
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_enable;
    logic        entry_clock;
    logic [67:0] stored;

    assign entry_enable = (push_valid && (write_pointer == slot)) || !core_reset_n;

    pcbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {push_last, push_user, push_data};
    end

    assign entries[68*slot +: 68] = stored;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push_valid && !pop) begin
        count <= count + 5'd1;
      end else if (!push_valid && pop) begin
        count <= count - 5'd1;
      end
    end
  end

  // port register
  assign head = entries[68*read_pointer +: 68];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      port_valid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 3'b000;
    end else if (pop) begin
      port_valid <= 1'b1;
      m_axis_tlast <= head[67];
      m_axis_tuser <= head[66:64];
    end else if (m_axis_tready) begin
      port_valid <= 1'b0;
    end
  end

  // tvalid must fall in the cycle after rst_n is sampled low, one cycle
  // before core_reset_n acts. So the pin is sampled again by a register of
  // its own beside the port register, and tvalid is gated with it. The rst_n
  // pin then drives no logic on its long way to the foot.
  always_ff @(posedge clk) begin
    local_reset_n <= rst_n;
  end

  assign m_axis_tvalid = port_valid && local_reset_n;

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= head[63:0];
    end
  end

  // The checks start once core_reset_n has been sampled low, because the registered
  // copy of the reset pin holds its power-up value until the first edge.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset_n && reset_seen) begin
      assert (!(push_valid && !pop && (count == 5'(DEPTH)))) else $error("output buffer overflow");
    end
  end

endmodule
