// Arnsberg-PCBF shared constants
package pcbf_pkg;

  // beam lanes in each partition, 1 to 4
  localparam int BEAM_LANES = 1;

  localparam int INPUTS = 16;
  localparam int CHANNELS = 32;
  localparam int SPECTRA = 16;
  localparam int PARTITIONS = 4;
  localparam int WORDS = 32;
  localparam int STEP_CYCLES = 34;
  localparam int PART_CHAINS = 8;
  localparam int TOP_CHAINS = 12;

endpackage
