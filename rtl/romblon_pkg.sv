// Pipeline ranks of the pixel lane shared by the lanes and the pipeline control.
package romblon_pkg;

  localparam int LANE_DEPTH = 26;                // lane register ranks 1..LANE_DEPTH; input buffer head is rank 0

  // TABLE WRITES
  // The decode tables are addressed from the input buffer head, so their
  // write happens at the edge at which the token enters rank 1.
  localparam int DECODE_WRITE_RANK = 0;
  localparam int LOG2_WRITE_RANK   = 8;
  localparam int EXP2_WRITE_RANK   = 14;
  localparam int ENCODE_WRITE_RANK = 22;

  // PARAMETER LOADS
  localparam int EXPONENT_LOAD_RANK       = 11;
  localparam int RESCALE_LOAD_RANK        = 17;
  localparam int GAIN_OPTIONS_LOAD_RANK   = 17;
  localparam int ENCODE_OPTIONS_LOAD_RANK = 24;

endpackage
