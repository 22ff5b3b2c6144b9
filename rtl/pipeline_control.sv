// Advance, control ranks, parameter tags and table tokens of the lane pipeline.
module pipeline_control
  import romblon_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       bist_active,
  input  logic       head_valid,           // input buffer head (rank 0)
  input  logic       head_sof,
  input  logic       head_eol,
  input  logic       input_idle,
  input  logic [2:0] output_held,          // beats in the output port register and buffer
  output logic       advance,
  output logic [4:0] lane0_gate_enable,
  output logic [4:0] lane1_gate_enable,
  output logic       out_valid,            // rank LANE_DEPTH
  output logic       out_sof,
  output logic       out_eol,
  input  logic       armed,
  output logic       tag_taken,
  output logic       tag_in_flight,
  output logic       load_exponent,
  output logic       load_rescale,
  output logic       load_gain_options,
  output logic       load_encode_options,
  input  logic       token_request,
  input  logic [1:0] token_slot,
  input  logic [1:0] token_curve,
  output logic       token_taken,
  output logic       decode_write,
  output logic [1:0] decode_slot,
  output logic       log2_write,
  output logic [1:0] log2_slot,
  output logic       exp2_write,
  output logic [1:0] exp2_slot,
  output logic       encode_write,
  output logic [1:0] encode_slot,
  output logic       pipeline_empty
);

  localparam int CURVE_DECODE = 0;
  localparam int CURVE_LOG2   = 1;
  localparam int CURVE_EXP2   = 2;
  localparam int CURVE_ENCODE = 3;

  // Tags are carried to the last load rank and tokens to the last write rank.
  localparam int TAG_DEPTH_A   = (EXPONENT_LOAD_RANK > RESCALE_LOAD_RANK) ? EXPONENT_LOAD_RANK : RESCALE_LOAD_RANK;
  localparam int TAG_DEPTH_B   = (GAIN_OPTIONS_LOAD_RANK > ENCODE_OPTIONS_LOAD_RANK) ? GAIN_OPTIONS_LOAD_RANK : ENCODE_OPTIONS_LOAD_RANK;
  localparam int TAG_DEPTH     = (TAG_DEPTH_A > TAG_DEPTH_B) ? TAG_DEPTH_A : TAG_DEPTH_B;
  localparam int TOKEN_DEPTH_A = (DECODE_WRITE_RANK > LOG2_WRITE_RANK) ? DECODE_WRITE_RANK : LOG2_WRITE_RANK;
  localparam int TOKEN_DEPTH_B = (EXP2_WRITE_RANK > ENCODE_WRITE_RANK) ? EXP2_WRITE_RANK : ENCODE_WRITE_RANK;
  localparam int TOKEN_DEPTH   = (TOKEN_DEPTH_A > TOKEN_DEPTH_B) ? TOKEN_DEPTH_A : TOKEN_DEPTH_B;

  logic [LANE_DEPTH:1]  rank_valid;
  logic [LANE_DEPTH:1]  rank_sof;
  logic [LANE_DEPTH:1]  rank_eol;
  logic [TAG_DEPTH:1]   rank_tag;
  logic [TOKEN_DEPTH:1] rank_token;
  logic [TOKEN_DEPTH:1][1:0] rank_slot;    // packed: no memory is inferred
  logic [TOKEN_DEPTH:1][1:0] rank_curve;

  logic       beat_enters;
  logic       token_enters;
  logic [1:0] arriving_now;
  logic [1:0] arriving_next;
  logic [3:0] output_bound;
  logic       advance_next;
  logic [4:0] lane0_advance;
  logic [4:0] lane1_advance;

  // ADVANCE
  // The output must have room for the beat that can arrive at this edge and
  // the one that can arrive at the next, because a stall seen now takes
  // effect only one edge later. With nothing valid near the end of the
  // lanes the pipeline always advances.
  assign arriving_now  = {1'b0, advance & rank_valid[LANE_DEPTH]};
  assign arriving_next = {1'b0, advance ? rank_valid[LANE_DEPTH-1] : rank_valid[LANE_DEPTH]};
  assign output_bound  = {1'b0, output_held} + {2'b00, arriving_now} + {2'b00, arriving_next};
  assign advance_next  = (output_bound <= 4'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  // One copy per clock gate, placed beside its gate. keep stops synthesis
  // from merging the copies back into one register.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      lane0_advance <= 5'b00000;
      lane1_advance <= 5'b00000;
    end else begin
      lane0_advance <= {5{advance_next}};
      lane1_advance <= {5{advance_next}};
    end
  end

  // GATE ENABLES
  assign lane0_gate_enable = lane0_advance | {5{rst}} | {5{bist_active}};
  assign lane1_gate_enable = lane1_advance | {5{rst}} | {5{bist_active}};

  // RANK 1
  // A waiting beat always has the slot. A token only takes a slot in which
  // no beat is waiting.
  assign beat_enters  = advance & head_valid;
  assign token_enters = advance & ~head_valid & token_request;
  assign token_taken  = token_enters;
  assign tag_taken    = beat_enters & head_sof & armed;

  // CONTROL RANKS
  always_ff @(posedge clk) begin
    if (rst) begin
      rank_valid <= '0;
      rank_sof   <= '0;
      rank_eol   <= '0;
      rank_tag   <= '0;
      rank_token <= '0;
    end else if (advance) begin
      rank_valid <= {rank_valid[LANE_DEPTH-1:1], head_valid};
      rank_sof   <= {rank_sof[LANE_DEPTH-1:1], head_valid & head_sof};
      rank_eol   <= {rank_eol[LANE_DEPTH-1:1], head_valid & head_eol};
      rank_tag   <= {rank_tag[TAG_DEPTH-1:1], tag_taken};
      rank_token <= {rank_token[TOKEN_DEPTH-1:1], token_enters};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rank_slot[1]  <= token_slot;
      rank_curve[1] <= token_curve;
      for (int rank = 2; rank <= TOKEN_DEPTH; rank++) begin
        rank_slot[rank]  <= rank_slot[rank-1];
        rank_curve[rank] <= rank_curve[rank-1];
      end
    end
  end

  // OUTPUT RANK
  assign out_valid = rank_valid[LANE_DEPTH];
  assign out_sof   = rank_sof[LANE_DEPTH];
  assign out_eol   = rank_eol[LANE_DEPTH];

  // PARAMETER LOADS
  assign tag_in_flight       = |rank_tag;
  assign load_exponent       = rank_tag[EXPONENT_LOAD_RANK];
  assign load_rescale        = rank_tag[RESCALE_LOAD_RANK];
  assign load_gain_options   = rank_tag[GAIN_OPTIONS_LOAD_RANK];
  assign load_encode_options = rank_tag[ENCODE_OPTIONS_LOAD_RANK];

  // TABLE WRITES
  // Index 0 is the token offered at the input buffer head, for a table that
  // is addressed from rank 0.
  logic [TOKEN_DEPTH:0] token_at;
  logic [1:0]           slot_at  [0:TOKEN_DEPTH];
  logic [1:0]           curve_at [0:TOKEN_DEPTH];

  assign token_at[0] = ~head_valid & token_request;
  assign slot_at[0]  = token_slot;
  assign curve_at[0] = token_curve;

  for (genvar rank = 1; rank <= TOKEN_DEPTH; rank++) begin : g_token_at
    assign token_at[rank] = rank_token[rank];
    assign slot_at[rank]  = rank_slot[rank];
    assign curve_at[rank] = rank_curve[rank];
  end

  assign decode_write = token_at[DECODE_WRITE_RANK] & (curve_at[DECODE_WRITE_RANK] == 2'(CURVE_DECODE));
  assign log2_write   = token_at[LOG2_WRITE_RANK] & (curve_at[LOG2_WRITE_RANK] == 2'(CURVE_LOG2));
  assign exp2_write   = token_at[EXP2_WRITE_RANK] & (curve_at[EXP2_WRITE_RANK] == 2'(CURVE_EXP2));
  assign encode_write = token_at[ENCODE_WRITE_RANK] & (curve_at[ENCODE_WRITE_RANK] == 2'(CURVE_ENCODE));

  assign decode_slot = slot_at[DECODE_WRITE_RANK];
  assign log2_slot   = slot_at[LOG2_WRITE_RANK];
  assign exp2_slot   = slot_at[EXP2_WRITE_RANK];
  assign encode_slot = slot_at[ENCODE_WRITE_RANK];

  // EMPTY
  assign pipeline_empty = input_idle & ~(|rank_valid) & ~(|rank_token);

endmodule
