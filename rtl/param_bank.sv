// Pending parameter bank, filled from the ring's shadow registers by the commit handshake.
module param_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        commit_request,
  input  logic [15:0] shadow_exponent,
  input  logic [23:0] shadow_rescale,
  input  logic [1:0]  shadow_options,
  output logic        commit_ack,
  input  logic        tag_in_flight,
  input  logic        tag_taken,
  output logic        armed,
  output logic [15:0] pending_exponent,
  output logic [23:0] pending_rescale,
  output logic [1:0]  pending_options
);

  // REQUEST
  logic request_sync;
  logic copy;

  synchronizer u_sync_request (
    .clk (clk),
    .d   (commit_request),
    .q   (request_sync)
  );

  // A tagged beat still loading parameters holds the copy back
  assign copy = ~rst & request_sync & ~commit_ack & ~tag_in_flight;

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
    end else if (copy) begin
      commit_ack <= 1'b1;
    end else if (~request_sync) begin
      commit_ack <= 1'b0;
    end
  end

  // PENDING BANK
  always_ff @(posedge clk) begin
    if (copy) begin
      pending_exponent <= shadow_exponent;
      pending_rescale <= shadow_rescale;
      pending_options <= shadow_options;
    end
  end

  // ARMING
  // A copy in the cycle of tag_taken keeps the bank armed, because the
  // start of frame that left in that cycle was tagged for the old set.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end else if (copy) begin
      armed <= 1'b1;
    end else if (tag_taken) begin
      armed <= 1'b0;
    end
  end

endmodule
