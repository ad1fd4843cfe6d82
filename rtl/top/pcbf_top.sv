// Arnsberg-PCBF post-correlation beamformer, top level
//
// The top corner-turns the sample stream into channel bursts, broadcasts them
// to the four partitions, grants their channel steps and combines their
// partial powers into the beam power stream. Configuration and steering
// tables are reached over AXI4-Lite on axil_clk, which is clk divided by two
// and timed with it, so the crossings between the two are ordinary 1 ns paths.
module pcbf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic [4:0]   s_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tuser,
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // core reset
  logic         core_reset_n;
  logic         partition_reset_n;

  // stream and corner turn
  logic         write_valid;
  logic [4:0]   write_channel;
  logic [3:0]   write_spectrum;
  logic [127:0] write_data;
  logic         write_last;
  logic         write_stop_point;
  logic         stage1_valid;
  logic [127:0] stage1_data;
  logic [4:0]   stage1_channel;
  logic         stage1_start;
  logic         stage1_dump;
  logic         dump_boundary;
  logic         dump_complete;
  logic         stop_granting;

  // broadcast to the partitions
  logic         bc_valid;
  logic [127:0] bc_data;
  logic [4:0]   bc_channel;
  logic         bc_start;
  logic         bc_dump;

  // configuration
  logic         register_write;
  logic [3:0]   register_index;
  logic [31:0]  write_register_data;
  logic [3:0]   write_register_strobe;
  logic [31:0]  register_read_data;
  logic         pause;
  logic         commit_pending;
  logic         commit_tag;
  logic [19:0]  committed_dump_length;
  logic [8:0]   committed_beam_count;
  logic [4:0]   committed_out_scale;
  logic [31:0]  committed_grid_origin;
  logic [31:0]  committed_grid_step;
  logic [19:0]  dump_length;
  logic [8:0]   beam_count;
  logic [4:0]   out_scale;
  logic [31:0]  grid_origin;
  logic [31:0]  grid_step;
  logic         grid_load;
  logic         load_event;
  logic         loaded_tag;

  // table accesses
  logic         table_request;
  logic         table_read;
  logic         table_all;
  logic [1:0]   table_partition;
  logic [6:0]   table_address;
  logic         table_ack;
  logic         table_busy;
  logic         table_error;
  logic [31:0]  table_read_data;
  logic [3:0]   cfg_wr_valid;
  logic [7:0]   cfg_wr_addr;
  logic [31:0]  cfg_wr_data;
  logic [3:0]   cfg_wr_strb;
  logic [3:0]   cfg_rd_valid;
  logic [6:0]   cfg_rd_addr;
  logic [3:0]   cfg_rd_done;
  logic [127:0] cfg_rd_data;

  // sweeps and output
  logic         bp_grant;
  logic         bp_first;
  logic [3:0]   bp_valid;
  logic [159:0] bp_data;
  logic         tag_push;
  logic         tag_end;
  logic         tag_last;
  logic [2:0]   tag_lanes;
  logic [4:0]   tag_scale;
  logic         step_done;
  logic         end_done;
  logic         push_valid;
  logic [63:0]  push_data;
  logic [2:0]   push_user;
  logic         push_last;
  logic [4:0]   fifo_free;

  // status and counters
  logic         sweep_running;
  logic [15:0]  channel_errors;
  logic [15:0]  overruns;
  logic [15:0]  skipped_sweeps;
  logic [15:0]  dump_count;
  logic [2:0]   counter_clear;

  // scan links between the partitions
  logic [7:0]   scan_link [3];

  // The core reset is registered once at the pin, so that its tree to the hub
  // gets a whole cycle. The partitions take a second copy at the centre of the
  // array. The output stream and the AXI4-Lite slave, which must act a cycle
  // earlier, sample the pin again in registers of their own beside them.
  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  pcbf_ingest u_ingest (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .write_valid      (write_valid),
    .write_channel    (write_channel),
    .write_spectrum   (write_spectrum),
    .write_data       (write_data),
    .write_last       (write_last),
    .write_stop_point (write_stop_point),
    .clear_channel_errors (counter_clear[0]),
    .channel_errors   (channel_errors)
  );

  pcbf_corner_turn u_corner_turn (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .write_valid      (write_valid),
    .write_channel    (write_channel),
    .write_spectrum   (write_spectrum),
    .write_data       (write_data),
    .write_last       (write_last),
    .write_stop_point (write_stop_point),
    .dump_length      (dump_length),
    .stage1_valid     (stage1_valid),
    .stage1_data      (stage1_data),
    .stage1_channel   (stage1_channel),
    .stage1_start     (stage1_start),
    .stage1_dump      (stage1_dump),
    .dump_boundary    (dump_boundary),
    .dump_complete    (dump_complete),
    .stop_granting    (stop_granting),
    .dump_count       (dump_count)
  );

  pcbf_broadcast u_broadcast (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .reset_pin_n       (rst_n),
    .partition_reset_n (partition_reset_n),
    .stage1_valid      (stage1_valid),
    .stage1_data       (stage1_data),
    .stage1_channel    (stage1_channel),
    .stage1_start      (stage1_start),
    .stage1_dump       (stage1_dump),
    .bc_valid          (bc_valid),
    .bc_data           (bc_data),
    .bc_channel        (bc_channel),
    .bc_start          (bc_start),
    .bc_dump           (bc_dump)
  );

  pcbf_axil_slave u_axil_slave (
    .axil_clk           (s_axil_aclk),
    .axil_rst_n         (s_axil_aresetn),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr[15:2]),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr[15:2]),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .core_reset_pin_n   (rst_n),
    .core_reset_n       (core_reset_n),
    .register_write     (register_write),
    .counter_clear      (counter_clear),
    .register_index     (register_index),
    .write_data         (write_register_data),
    .write_strobe       (write_register_strobe),
    .register_read_data (register_read_data),
    .table_request      (table_request),
    .table_read         (table_read),
    .table_all          (table_all),
    .table_partition    (table_partition),
    .table_address      (table_address),
    .table_ack          (table_ack),
    .table_busy         (table_busy),
    .table_error        (table_error),
    .table_read_data    (table_read_data)
  );

  pcbf_regs u_regs (
    .axil_clk              (s_axil_aclk),
    .axil_rst_n            (s_axil_aresetn),
    .register_write        (register_write),
    .register_index        (register_index),
    .write_data            (write_register_data),
    .write_strobe          (write_register_strobe),
    .read_index            (register_index),
    .read_data             (register_read_data),
    .load_event            (load_event),
    .loaded_tag            (loaded_tag),
    .sweep_running         (sweep_running),
    .core_in_reset         (!core_reset_n),
    .channel_errors        (channel_errors),
    .overruns              (overruns),
    .skipped_sweeps        (skipped_sweeps),
    .dump_count            (dump_count),
    .pause                 (pause),
    .commit_pending        (commit_pending),
    .commit_tag            (commit_tag),
    .committed_dump_length (committed_dump_length),
    .committed_beam_count  (committed_beam_count),
    .committed_out_scale   (committed_out_scale),
    .committed_grid_origin (committed_grid_origin),
    .committed_grid_step   (committed_grid_step)
  );

  pcbf_working_copy u_working_copy (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .dump_boundary         (dump_boundary),
    .commit_pending        (commit_pending),
    .commit_tag            (commit_tag),
    .committed_dump_length (committed_dump_length),
    .committed_beam_count  (committed_beam_count),
    .committed_out_scale   (committed_out_scale),
    .committed_grid_origin (committed_grid_origin),
    .committed_grid_step   (committed_grid_step),
    .dump_length           (dump_length),
    .beam_count            (beam_count),
    .out_scale             (out_scale),
    .grid_origin           (grid_origin),
    .grid_step             (grid_step),
    .grid_load             (grid_load),
    .load_event            (load_event),
    .loaded_tag            (loaded_tag)
  );

  pcbf_cfg_bridge u_cfg_bridge (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .table_request   (table_request),
    .table_read      (table_read),
    .table_all       (table_all),
    .table_partition (table_partition),
    .table_address   (table_address),
    .table_data      (write_register_data),
    .table_strobe    (write_register_strobe),
    .table_ack       (table_ack),
    .table_busy      (table_busy),
    .table_error     (table_error),
    .table_read_data (table_read_data),
    .grid_load       (grid_load),
    .grid_origin     (grid_origin),
    .grid_step       (grid_step),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .cfg_wr_strb     (cfg_wr_strb),
    .cfg_rd_valid    (cfg_rd_valid),
    .cfg_rd_addr     (cfg_rd_addr),
    .cfg_rd_done     (cfg_rd_done),
    .cfg_rd_data     (cfg_rd_data)
  );

  pcbf_sweep_ctrl u_sweep_ctrl (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .dump_complete  (dump_complete),
    .stop_granting  (stop_granting),
    .pause          (pause),
    .beam_count     (beam_count),
    .out_scale      (out_scale),
    .fifo_free      (fifo_free),
    .step_done      (step_done),
    .end_done       (end_done),
    .bp_grant       (bp_grant),
    .bp_first       (bp_first),
    .tag_push       (tag_push),
    .tag_end        (tag_end),
    .tag_last       (tag_last),
    .tag_lanes      (tag_lanes),
    .tag_scale      (tag_scale),
    .sweep_running  (sweep_running),
    .clear_overruns (counter_clear[1]),
    .clear_skipped_sweeps (counter_clear[2]),
    .overruns       (overruns),
    .skipped_sweeps (skipped_sweeps)
  );

  pcbf_combine u_combine (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .bp_valid   (bp_valid),
    .bp_data    (bp_data),
    .tag_push   (tag_push),
    .tag_end    (tag_end),
    .tag_last   (tag_last),
    .tag_lanes  (tag_lanes),
    .tag_scale  (tag_scale),
    .push_valid (push_valid),
    .push_data  (push_data),
    .push_user  (push_user),
    .push_last  (push_last),
    .step_done  (step_done),
    .end_done   (end_done)
  );

  pcbf_out_stream u_out_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .push_user     (push_user),
    .push_last     (push_last),
    .fifo_free     (fifo_free),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // partitions
  pcbf_part u_part0 (
    .clk          (clk),
    .rst_n        (partition_reset_n),
    .id_strap     (2'd0),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .bc_channel   (bc_channel),
    .bc_start     (bc_start),
    .bc_dump      (bc_dump),
    .cfg_wr_valid (cfg_wr_valid[0]),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .cfg_wr_strb  (cfg_wr_strb),
    .cfg_rd_valid (cfg_rd_valid[0]),
    .cfg_rd_addr  (cfg_rd_addr),
    .cfg_rd_done  (cfg_rd_done[0]),
    .cfg_rd_data  (cfg_rd_data[31:0]),
    .bp_grant     (bp_grant),
    .bp_first     (bp_first),
    .bp_valid     (bp_valid[0]),
    .bp_data      (bp_data[39:0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_link[0])
  );

  pcbf_part u_part1 (
    .clk          (clk),
    .rst_n        (partition_reset_n),
    .id_strap     (2'd1),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .bc_channel   (bc_channel),
    .bc_start     (bc_start),
    .bc_dump      (bc_dump),
    .cfg_wr_valid (cfg_wr_valid[1]),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .cfg_wr_strb  (cfg_wr_strb),
    .cfg_rd_valid (cfg_rd_valid[1]),
    .cfg_rd_addr  (cfg_rd_addr),
    .cfg_rd_done  (cfg_rd_done[1]),
    .cfg_rd_data  (cfg_rd_data[63:32]),
    .bp_grant     (bp_grant),
    .bp_first     (bp_first),
    .bp_valid     (bp_valid[1]),
    .bp_data      (bp_data[79:40]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[0]),
    .scan_out     (scan_link[1])
  );

  pcbf_part u_part2 (
    .clk          (clk),
    .rst_n        (partition_reset_n),
    .id_strap     (2'd2),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .bc_channel   (bc_channel),
    .bc_start     (bc_start),
    .bc_dump      (bc_dump),
    .cfg_wr_valid (cfg_wr_valid[2]),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .cfg_wr_strb  (cfg_wr_strb),
    .cfg_rd_valid (cfg_rd_valid[2]),
    .cfg_rd_addr  (cfg_rd_addr),
    .cfg_rd_done  (cfg_rd_done[2]),
    .cfg_rd_data  (cfg_rd_data[95:64]),
    .bp_grant     (bp_grant),
    .bp_first     (bp_first),
    .bp_valid     (bp_valid[2]),
    .bp_data      (bp_data[119:80]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[1]),
    .scan_out     (scan_link[2])
  );

  pcbf_part u_part3 (
    .clk          (clk),
    .rst_n        (partition_reset_n),
    .id_strap     (2'd3),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .bc_channel   (bc_channel),
    .bc_start     (bc_start),
    .bc_dump      (bc_dump),
    .cfg_wr_valid (cfg_wr_valid[3]),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .cfg_wr_strb  (cfg_wr_strb),
    .cfg_rd_valid (cfg_rd_valid[3]),
    .cfg_rd_addr  (cfg_rd_addr),
    .cfg_rd_done  (cfg_rd_done[3]),
    .cfg_rd_data  (cfg_rd_data[127:96]),
    .bp_grant     (bp_grant),
    .bp_first     (bp_first),
    .bp_valid     (bp_valid[3]),
    .bp_data      (bp_data[159:120]),
    .scan_en      (scan_en),
    .scan_in      (scan_link[2]),
    .scan_out     (scan_out[7:0])
  );

  // Chains 8 to 11 run through the top's own registers and are stitched
  // after synthesis, so their outputs are tied low here.
  assign scan_out[11:8] = 4'b0000;

endmodule
