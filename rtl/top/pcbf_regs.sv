// Register map and committed configuration set, on axil_clk
//
// Writes to the five configuration registers do nothing by themselves. A
// commit copies them into the committed set and marks it pending, and the
// core's working copy answers each load with a toggle and the tag of the
// commit it loaded. The pending mark clears only when that tag is the latest,
// so a commit in the cycle of a load stays pending for the next boundary.
module pcbf_regs
  import pcbf_pkg::*;
(
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        register_write,
  input  logic [3:0]  register_index,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic [3:0]  read_index,
  output logic [31:0] read_data,
  input  logic        load_event,
  input  logic        loaded_tag,
  input  logic        sweep_running,
  input  logic        core_in_reset,
  input  logic [15:0] channel_errors,
  input  logic [15:0] overruns,
  input  logic [15:0] skipped_sweeps,
  input  logic [15:0] dump_count,
  output logic        pause,
  output logic        commit_pending,
  output logic        commit_tag,
  output logic [19:0] committed_dump_length,
  output logic [8:0]  committed_beam_count,
  output logic [4:0]  committed_out_scale,
  output logic [31:0] committed_grid_origin,
  output logic [31:0] committed_grid_step
);

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_INFO = 4'd1;
  localparam logic [3:0] INDEX_CONTROL = 4'd2;
  localparam logic [3:0] INDEX_STATUS = 4'd3;
  localparam logic [3:0] INDEX_DUMP_LEN = 4'd4;
  localparam logic [3:0] INDEX_BEAM_COUNT = 4'd5;
  localparam logic [3:0] INDEX_OUT_SCALE = 4'd6;
  localparam logic [3:0] INDEX_GRID_ORIGIN = 4'd7;
  localparam logic [3:0] INDEX_GRID_STEP = 4'd8;
  localparam logic [3:0] INDEX_CHANNEL_ERRORS = 4'd9;
  localparam logic [3:0] INDEX_OVERRUNS = 4'd10;
  localparam logic [3:0] INDEX_SKIPPED_SWEEPS = 4'd11;
  localparam logic [3:0] INDEX_DUMP_COUNT = 4'd12;

  localparam logic [19:0] RESET_DUMP_LENGTH = 20'd160;
  localparam logic [8:0]  RESET_BEAM_COUNT = 9'd256;
  localparam logic [2:0]  LANES = 3'(BEAM_LANES);

  logic [19:0] dump_length;
  logic [8:0]  beam_count;
  logic [4:0]  out_scale;
  logic [31:0] grid_origin;
  logic [31:0] grid_step;
  logic        commit;
  logic        load_seen;
  logic        load_detected;
  logic [19:0] merged_dump_length;
  logic [8:0]  merged_beam_count;
  logic [4:0]  merged_out_scale;
  logic [31:0] merged_grid_origin;
  logic [31:0] merged_grid_step;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  // byte merges
  assign merged_dump_length = 20'(merge({12'd0, dump_length}, write_data, write_strobe));
  assign merged_beam_count = 9'(merge({23'd0, beam_count}, write_data, write_strobe));
  assign merged_out_scale = 5'(merge({27'd0, out_scale}, write_data, write_strobe));
  assign merged_grid_origin = merge(grid_origin, write_data, write_strobe);
  assign merged_grid_step = merge(grid_step, write_data, write_strobe);

  assign commit = register_write && (register_index == INDEX_CONTROL) && write_strobe[0] && write_data[0];

  // configuration registers
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      pause <= 1'b0;
      dump_length <= RESET_DUMP_LENGTH;
      beam_count <= RESET_BEAM_COUNT;
      out_scale <= 5'd0;
      grid_origin <= 32'd0;
      grid_step <= 32'd0;
    end else if (register_write) begin
      case (register_index)
        INDEX_CONTROL: begin
          if (write_strobe[0]) begin
            pause <= write_data[1];
          end
        end
        INDEX_DUMP_LEN: begin
          if (merged_dump_length == 20'd0) begin
            dump_length <= 20'd1;
          end else begin
            dump_length <= merged_dump_length;
          end
        end
        INDEX_BEAM_COUNT: begin
          if (merged_beam_count == 9'd0) begin
            beam_count <= 9'd1;
          end else if (merged_beam_count > RESET_BEAM_COUNT) begin
            beam_count <= RESET_BEAM_COUNT;
          end else begin
            beam_count <= merged_beam_count;
          end
        end
        INDEX_OUT_SCALE: begin
          out_scale <= merged_out_scale;
        end
        INDEX_GRID_ORIGIN: begin
          grid_origin <= merged_grid_origin;
        end
        INDEX_GRID_STEP: begin
          grid_step <= merged_grid_step;
        end
        default: begin
        end
      endcase
    end
  end

  // committed set
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      committed_dump_length <= RESET_DUMP_LENGTH;
      committed_beam_count <= RESET_BEAM_COUNT;
      committed_out_scale <= 5'd0;
      committed_grid_origin <= 32'd0;
      committed_grid_step <= 32'd0;
    end else if (commit) begin
      committed_dump_length <= dump_length;
      committed_beam_count <= beam_count;
      committed_out_scale <= out_scale;
      committed_grid_origin <= grid_origin;
      committed_grid_step <= grid_step;
    end
  end

  // Pending load. The load toggle comes from the clk domain on a 1 ns timed
  // path; loads are a block or more apart, so every toggle is seen.
  always_ff @(posedge axil_clk) begin
    load_seen <= load_event;
  end

  assign load_detected = load_event != load_seen;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      commit_pending <= 1'b0;
      commit_tag <= 1'b0;
    end else if (commit) begin
      commit_pending <= 1'b1;
      commit_tag <= !commit_tag;
    end else if (load_detected && (loaded_tag == commit_tag)) begin
      commit_pending <= 1'b0;
    end
  end

  // read multiplexer
  always_comb begin
    read_data = 32'd0;
    case (read_index)
      INDEX_ID: read_data = 32'h5043_4246;
      INDEX_INFO: read_data = {16'd0, 8'd2, 5'd0, LANES};
      INDEX_CONTROL: read_data = {30'd0, pause, 1'b0};
      INDEX_STATUS: read_data = {29'd0, core_in_reset, sweep_running, commit_pending};
      INDEX_DUMP_LEN: read_data = {12'd0, dump_length};
      INDEX_BEAM_COUNT: read_data = {23'd0, beam_count};
      INDEX_OUT_SCALE: read_data = {27'd0, out_scale};
      INDEX_GRID_ORIGIN: read_data = grid_origin;
      INDEX_GRID_STEP: read_data = grid_step;
      INDEX_CHANNEL_ERRORS: read_data = {16'd0, channel_errors};
      INDEX_OVERRUNS: read_data = {16'd0, overruns};
      INDEX_SKIPPED_SWEEPS: read_data = {16'd0, skipped_sweeps};
      INDEX_DUMP_COUNT: read_data = {16'd0, dump_count};
      default: read_data = 32'd0;
    endcase
  end

endmodule
