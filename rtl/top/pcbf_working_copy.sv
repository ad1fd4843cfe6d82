// Core's working copy of the committed configuration, on clk
module pcbf_working_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dump_boundary,
  input  logic        commit_pending,
  input  logic        commit_tag,
  input  logic [19:0] committed_dump_length,
  input  logic [8:0]  committed_beam_count,
  input  logic [4:0]  committed_out_scale,
  input  logic [31:0] committed_grid_origin,
  input  logic [31:0] committed_grid_step,
  output logic [19:0] dump_length,
  output logic [8:0]  beam_count,
  output logic [4:0]  out_scale,
  output logic [31:0] grid_origin,
  output logic [31:0] grid_step,
  output logic        grid_load,
  output logic        load_event,
  output logic        loaded_tag
);

  logic after_reset;
  logic load;

  // The copy also loads during reset, so it holds defined values from the
  // first cycle on. The load that counts is the first cycle after rst_n.
  assign load = after_reset || (dump_boundary && commit_pending);

  always_ff @(posedge clk) begin
    if (load) begin
      dump_length <= committed_dump_length;
      beam_count <= committed_beam_count;
      out_scale <= committed_out_scale;
      grid_origin <= committed_grid_origin;
      grid_step <= committed_grid_step;
    end
  end

  // load answer to the register side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_reset <= 1'b1;
      grid_load <= 1'b0;
      load_event <= 1'b0;
      loaded_tag <= 1'b0;
    end else begin
      after_reset <= 1'b0;
      grid_load <= load;
      if (load) begin
        load_event <= !load_event;
        loaded_tag <= commit_tag;
      end
    end
  end

endmodule
