// Arnsberg-PCBF partition
//
// The partition correlates its quarter of the input pairs over every
// broadcast burst and adds the burst sums into the active half of its
// visibility banks. During the next dump its beam lanes sweep the frozen half
// one granted channel step at a time and return one partial power a lane.
// Every input is registered at the pins and every output leaves a register.
module pcbf_part
  import pcbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   id_strap,
  input  logic         bc_valid,
  input  logic [127:0] bc_data,
  input  logic [4:0]   bc_channel,
  input  logic         bc_start,
  input  logic         bc_dump,
  input  logic         cfg_wr_valid,
  input  logic [7:0]   cfg_wr_addr,
  input  logic [31:0]  cfg_wr_data,
  input  logic [3:0]   cfg_wr_strb,
  input  logic         cfg_rd_valid,
  input  logic [6:0]   cfg_rd_addr,
  output logic         cfg_rd_done,
  output logic [31:0]  cfg_rd_data,
  input  logic         bp_grant,
  input  logic         bp_first,
  output logic         bp_valid,
  output logic [39:0]  bp_data,
  input  logic         scan_en,
  // Chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0] scan_out
);

  localparam int LANES = 17;
  localparam int CROSS_LANES = 15;

  assign scan_out = '0;

  // broadcast
  logic             vector_valid;
  logic             vector_start;
  logic             vector_dump;
  logic [4:0]       vector_channel;
  logic [3:0][127:0] vector_data;

  pcbf_bc_input u_bc_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .bc_valid       (bc_valid),
    .bc_data        (bc_data),
    .bc_channel     (bc_channel),
    .bc_start       (bc_start),
    .bc_dump        (bc_dump),
    .vector_valid   (vector_valid),
    .vector_start   (vector_start),
    .vector_dump    (vector_dump),
    .vector_channel (vector_channel),
    .vector_data    (vector_data)
  );

  // correlator
  logic [LANES-1:0][15:0] operands;
  logic                   operand_valid;
  logic                   operand_odd;
  logic                   operand_start;
  logic                   operand_last;
  logic [831:0]           burst_sums;

  pcbf_xsel u_xsel (
    .clk           (clk),
    .rst_n         (rst_n),
    .id_strap      (id_strap),
    .vector_valid  (vector_valid),
    .vector_start  (vector_start),
    .vector_data   (vector_data),
    .operands      (operands),
    .operand_valid (operand_valid),
    .operand_odd   (operand_odd),
    .operand_start (operand_start),
    .operand_last  (operand_last)
  );

  // Cross lanes fill words 0 to 29, the two auto lanes words 30 and 31.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_xlane
    localparam bit AUTO = lane >= CROSS_LANES;
    localparam int SUMS_LOW = AUTO ? 52 * CROSS_LANES + 26 * (lane - CROSS_LANES) : 52 * lane;

    pcbf_xlane #(
      .AUTO (AUTO)
    ) u_xlane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .operands      (operands[lane]),
      .operand_valid (operand_valid),
      .operand_odd   (operand_odd),
      .operand_start (operand_start),
      .sums          (burst_sums[SUMS_LOW +: (AUTO ? 26 : 52)])
    );
  end

  // visibility accumulation
  logic        active_half;
  logic        accum_read_valid;
  logic [2:0]  accum_read_bank;
  logic [7:0]  accum_read_address;
  logic [63:0] accum_read_data;
  logic        accum_write_valid;
  logic [2:0]  accum_write_bank;
  logic [7:0]  accum_write_address;
  logic [63:0] accum_write_data;

  pcbf_vis_accum u_vis_accum (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .vector_start   (vector_start),
    .vector_dump    (vector_dump),
    .vector_channel (vector_channel),
    .operand_valid  (operand_valid),
    .operand_odd    (operand_odd),
    .operand_last   (operand_last),
    .burst_sums     (burst_sums),
    .active_half    (active_half),
    .read_valid     (accum_read_valid),
    .read_bank      (accum_read_bank),
    .read_address   (accum_read_address),
    .read_data      (accum_read_data),
    .write_valid    (accum_write_valid),
    .write_bank     (accum_write_bank),
    .write_address  (accum_write_address),
    .write_data     (accum_write_data)
  );

  // visibility banks
  logic        beam_read_valid;
  logic [2:0]  beam_read_bank;
  logic [7:0]  beam_read_address;
  logic [63:0] beam_read_data;

  pcbf_vis_banks u_vis_banks (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .accum_read_valid    (accum_read_valid),
    .accum_read_bank     (accum_read_bank),
    .accum_read_address  (accum_read_address),
    .accum_read_data     (accum_read_data),
    .accum_write_valid   (accum_write_valid),
    .accum_write_bank    (accum_write_bank),
    .accum_write_address (accum_write_address),
    .accum_write_data    (accum_write_data),
    .beam_read_valid     (beam_read_valid),
    .beam_read_bank      (beam_read_bank),
    .beam_read_address   (beam_read_address),
    .beam_read_data      (beam_read_data)
  );

  // beam engine control
  logic                        step_running;
  logic                        table_write_valid;
  logic [5:0]                  table_write_entry;
  logic                        table_write_half;
  logic [31:0]                 table_write_data;
  logic [3:0]                  table_write_strobe;
  logic                        table_read_valid;
  logic [5:0]                  table_read_entry;
  logic [63:0]                 table_read_data;
  logic                        entry_channel;
  logic                        entry_word;
  logic [4:0]                  entry_index;
  logic [BEAM_LANES-1:0][15:0] beam_l;
  logic [BEAM_LANES-1:0][15:0] beam_m;

  pcbf_beam_ctrl u_beam_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .bp_grant           (bp_grant),
    .bp_first           (bp_first),
    .cfg_wr_valid       (cfg_wr_valid),
    .cfg_wr_addr        (cfg_wr_addr),
    .cfg_wr_data        (cfg_wr_data),
    .cfg_wr_strb        (cfg_wr_strb),
    .cfg_rd_valid       (cfg_rd_valid),
    .cfg_rd_addr        (cfg_rd_addr),
    .cfg_rd_done        (cfg_rd_done),
    .cfg_rd_data        (cfg_rd_data),
    .active_half        (active_half),
    .step_running       (step_running),
    .table_write_valid  (table_write_valid),
    .table_write_entry  (table_write_entry),
    .table_write_half   (table_write_half),
    .table_write_data   (table_write_data),
    .table_write_strobe (table_write_strobe),
    .table_read_valid   (table_read_valid),
    .table_read_entry   (table_read_entry),
    .table_read_data    (table_read_data),
    .entry_channel      (entry_channel),
    .entry_word         (entry_word),
    .entry_index        (entry_index),
    .beam_read_valid    (beam_read_valid),
    .beam_read_bank     (beam_read_bank),
    .beam_read_address  (beam_read_address),
    .beam_l             (beam_l),
    .beam_m             (beam_m)
  );

  // steering table
  pcbf_steer_table u_steer_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_valid  (table_write_valid),
    .write_entry  (table_write_entry),
    .write_half   (table_write_half),
    .write_data   (table_write_data),
    .write_strobe (table_write_strobe),
    .read_valid   (table_read_valid),
    .read_entry   (table_read_entry),
    .read_data    (table_read_data)
  );

  // shared beam arithmetic
  logic               word_valid;
  logic               word_first;
  logic               word_auto;
  logic               word_last;
  logic signed [15:0] scaled_u;
  logic signed [15:0] scaled_v;
  logic [15:0]        taper_a;
  logic [15:0]        taper_b;
  logic [63:0]        word_data;

  pcbf_steer_scale u_steer_scale (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .table_data    (table_read_data),
    .entry_channel (entry_channel),
    .entry_word    (entry_word),
    .entry_index   (entry_index),
    .visibility    (beam_read_data),
    .word_valid    (word_valid),
    .word_first    (word_first),
    .word_auto     (word_auto),
    .word_last     (word_last),
    .scaled_u      (scaled_u),
    .scaled_v      (scaled_v),
    .taper_a       (taper_a),
    .taper_b       (taper_b),
    .word_data     (word_data)
  );

  // Beam lanes. Their output registers form a chain towards lane 0, whose
  // register drives bp_valid and bp_data. Lane 0's partial leaves 48 cycles
  // after bp_grant is at the pins, and lane k's k cycles later.
  logic [BEAM_LANES:0]            chain_valid;
  logic [BEAM_LANES:0][39:0]      chain_partial;

  assign chain_valid[BEAM_LANES] = 1'b0;
  assign chain_partial[BEAM_LANES] = 40'd0;

  for (genvar lane = 0; lane < BEAM_LANES; lane++) begin : g_beam_lane
    pcbf_beam_lane u_beam_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .beam_l        (beam_l[lane]),
      .beam_m        (beam_m[lane]),
      .word_valid    (word_valid),
      .word_first    (word_first),
      .word_auto     (word_auto),
      .word_last     (word_last),
      .scaled_u      (scaled_u),
      .scaled_v      (scaled_v),
      .taper_a       (taper_a),
      .taper_b       (taper_b),
      .word_data     (word_data),
      .chain_valid   (chain_valid[lane + 1]),
      .chain_partial (chain_partial[lane + 1]),
      .partial_valid (chain_valid[lane]),
      .partial       (chain_partial[lane])
    );
  end

  assign bp_valid = chain_valid[0];
  assign bp_data = chain_partial[0];

  // The checks start once rst_n has been sampled low, because the registered
  // copy of the reset pin holds its power-up value until the first edge.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A dump marker must not arrive while a step reads the frozen half.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && vector_dump) begin
      assert (!step_running) else $error("dump marker during a channel step");
    end
  end

endmodule
