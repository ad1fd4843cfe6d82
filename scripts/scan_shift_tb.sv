// Scan shift through every chain, checked against the chains of the database
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP
  localparam int Chains = 12;
`else
  localparam int Chains = 8;
`endif
  localparam int Window = 64;
  localparam int MaxCycles = 8192;
  localparam logic [31:0] Unknown = 32'hffff_ffff;

  logic              clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // Functional inputs stay open, because the netlist is folded for shift and no longer reads them.
`ifdef TOP
  pcbf_top dut (
    .clk         (clk),
    .s_axil_aclk (clk),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  pcbf_part dut (
    .clk      (clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  logic [31:0]          expected [Chains];
  logic [MaxCycles-1:0] sent [Chains];
  logic [MaxCycles-1:0] received [Chains];
  logic [63:0]          generator [Chains];
  string                table_path;
  int                   cycles;
  int                   longest;
  int                   findings;
  int                   found_input;
  int                   found_delay;
  logic                 found_inverted;
  logic                 scan_en_low = 1'b0;

  // Each partition is folded with scan_en held high, so the top must deliver exactly that.
`ifdef TOP
  wire [3:0] partition_scan_en = {dut.u_part3.scan_en, dut.u_part2.scan_en, dut.u_part1.scan_en,
                                  dut.u_part0.scan_en};
`endif

  function automatic logic [63:0] step(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan_shift: FAIL, no +chains=FILE");
    end
    $readmemh(table_path, expected);

    // enough cycles for the longest chain the database knows and two windows
    longest = 0;
    for (int k = 0; k < Chains; k++) begin
      if (expected[k] === 32'bx) begin
        $fatal(1, "scan_shift: FAIL, %s has no word for chain %0d", table_path, k);
      end
      if (expected[k] != Unknown && int'(expected[k] >> 1) > longest) begin
        longest = int'(expected[k] >> 1);
      end
    end
    cycles = longest + 2 * Window;
    if (cycles > MaxCycles) begin
      $fatal(1, "scan_shift: FAIL, chains of %0d flops exceed the bench's %0d cycles", longest, MaxCycles);
    end

    // shift
    findings = 0;
    for (int k = 0; k < Chains; k++) begin
      generator[k] = 64'h9e37_79b9_7f4a_7c15 * (k + 1);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < Chains; k++) begin
        generator[k] = step(generator[k]);
        scan_in[k] = generator[k][0];
        sent[k][cycle] = generator[k][0];
      end
      #4;
      for (int k = 0; k < Chains; k++) begin
        received[k][cycle] = scan_out[k];
      end
`ifdef TOP
      if (partition_scan_en !== 4'b1111 && !scan_en_low) begin
        $display("  FAIL scan_en of u_part3 to u_part0 is %b in cycle %0d, not high", partition_scan_en, cycle);
        scan_en_low = 1'b1;
        findings++;
      end
`endif
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // Each scan_out is matched against the first window of every scan_in, plain and inverted.
    for (int k = 0; k < Chains; k++) begin
      found_input = -1;
      found_delay = -1;
      found_inverted = 1'b0;
      for (int delay = 0; delay + Window <= cycles && found_input < 0; delay++) begin
        for (int i = 0; i < Chains && found_input < 0; i++) begin
          if (received[k][delay +: Window] === sent[i][0 +: Window]) begin
            found_input = i;
            found_delay = delay;
            found_inverted = 1'b0;
          end else if (received[k][delay +: Window] === ~sent[i][0 +: Window]) begin
            found_input = i;
            found_delay = delay;
            found_inverted = 1'b1;
          end
        end
      end

      if (found_input < 0) begin
        $display("  FAIL scan_out[%0d] returns no pattern of any scan_in in %0d cycles", k, cycles);
        findings++;
      end else if (found_input != k) begin
        $display("  FAIL scan_out[%0d] returns the pattern of scan_in[%0d] after %0d cycles", k, found_input,
                 found_delay);
        findings++;
      end else if (expected[k] == Unknown) begin
        $display("  FAIL chain %0d shifts %0d flops, %0s, but the database has no single path", k, found_delay,
                 found_inverted ? "inverted" : "plain");
        findings++;
      end else if (found_delay != int'(expected[k] >> 1) || found_inverted != expected[k][0]) begin
        $display("  FAIL chain %0d shifts %0d flops, %0s, but the database has %0d, %0s", k, found_delay,
                 found_inverted ? "inverted" : "plain", expected[k] >> 1, expected[k][0] ? "inverted" : "plain");
        findings++;
      end else begin
        $display("chain %0d: %0d flops, %0s, pattern intact", k, found_delay, found_inverted ? "inverted" : "plain");
      end
    end

    if (findings > 0) begin
      $display("scan_shift: FAIL, %0d findings", findings);
    end else begin
      $display("scan_shift: PASS, %0d chains in %0d cycles", Chains, cycles);
    end
    $finish;
  end

endmodule
