// Queue of table words from the ring and the write buses of both lanes.
module table_loader (
  input  logic        clk,
  input  logic        rst,
  input  logic        table_request,    // raw ring register
  input  logic [1:0]  table_curve,      // held while table_request is high
  input  logic [7:0]  table_address,
  input  logic [33:0] table_word,
  output logic        table_ack,
  output logic [1:0]  table_result,     // [0] dropped, [1] refused
  input  logic        tables_locked,    // the memory test owns the macros
  output logic        queue_empty,
  output logic        token_request,
  output logic [1:0]  token_slot,
  output logic [1:0]  token_curve,
  input  logic        token_taken,
  input  logic        advance,
  input  logic        decode_write,
  input  logic [1:0]  decode_slot,
  input  logic        log2_write,
  input  logic [1:0]  log2_slot,
  input  logic        exp2_write,
  input  logic [1:0]  exp2_slot,
  input  logic        encode_write,
  input  logic [1:0]  encode_slot,
  output logic [7:0]  decode_write_address,
  output logic [33:0] decode_write_data,
  output logic [5:0]  log2_write_address,
  output logic [27:0] log2_write_data,
  output logic [5:0]  exp2_write_address,
  output logic [27:0] exp2_write_data,
  output logic [7:0]  encode_write_address,
  output logic [31:0] encode_write_data
);

  localparam int SLOTS = 4;

  logic        request;
  logic        arrival;
  logic        refuse;
  logic        drop;
  logic        store;

  logic [SLOTS-1:0] slot_busy;
  // Packed arrays, so that no memory is inferred and every flop keeps its
  // name through synthesis.
  logic [SLOTS-1:0][7:0]  slot_address;
  logic [SLOTS-1:0][33:0] slot_word;
  logic [SLOTS-1:0][1:0]  slot_curve;
  logic [1:0]       free_slot;
  logic [SLOTS-1:0] released;

  logic [SLOTS-1:0][1:0] order;

  // HANDSHAKE
  // A word is acted on once, when the request is seen high with the
  // acknowledge still low, and never during a core reset.
  synchronizer #(.STAGES(2)) u_request_sync (
    .clk (clk),
    .d   (table_request),
    .q   (request)
  );

  assign arrival = ~rst & request & ~table_ack;
  assign refuse  = arrival & tables_locked;
  assign drop    = arrival & ~tables_locked & (&slot_busy);
  assign store   = arrival & ~tables_locked & ~(&slot_busy);

  // The acknowledge has no reset of its own. It falls with the request,
  // also during a core reset, so a reset never cuts an answer that the
  // ring has still to take, and the core never acts on one request twice.
  always_ff @(posedge clk) begin
    if (arrival) begin
      table_ack <= 1'b1;
    end else if (~request) begin
      table_ack <= 1'b0;
    end
  end

  // Held for the ring, so no reset.
  always_ff @(posedge clk) begin
    if (arrival) begin
      table_result <= {refuse, drop};
    end
  end

  // SLOTS
  always_comb begin
    free_slot = 2'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        free_slot = 2'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      slot_address[free_slot] <= table_address;
      slot_word[free_slot]    <= table_word;
      slot_curve[free_slot]   <= table_curve;
    end
  end

  // A slot is released at the advancing edge at which its token writes.
  always_comb begin
    released = '0;
    if (advance && decode_write) begin
      released[decode_slot] = 1'b1;
    end
    if (advance && log2_write) begin
      released[log2_slot] = 1'b1;
    end
    if (advance && exp2_write) begin
      released[exp2_slot] = 1'b1;
    end
    if (advance && encode_write) begin
      released[encode_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (store && free_slot == 2'(slot)) begin
          slot_busy[slot] <= 1'b1;
        end else if (released[slot]) begin
          slot_busy[slot] <= 1'b0;
        end
      end
    end
  end

  assign queue_empty = ~(|slot_busy);

  // TOKEN ORDER
  // Tokens leave in arrival order, so two words for one entry are written in
  // the order they came. Slots are released out of order, because each curve
  // writes at its own rank. The order queue shifts towards entry 0, so the
  // token's slot comes straight from a register. The queue holds slot
  // numbers only: every held value from the ring is taken into the slots
  // on a store alone.
  logic [SLOTS-1:0] order_valid;
  logic [SLOTS-1:0] order_last;     // the youngest valid entry
  logic [SLOTS-1:0] order_next;     // the first empty entry

  always_comb begin
    for (int position = 0; position < SLOTS; position++) begin
      order_last[position] = order_valid[position] & ((position == SLOTS - 1) || !order_valid[(position + 1) % SLOTS]);
      order_next[position] = !order_valid[position] & ((position == 0) || order_valid[(position + SLOTS - 1) % SLOTS]);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < SLOTS; position++) begin
      if (token_taken && store && order_last[position]) begin
        order[position] <= free_slot;
      end else if (token_taken && position < SLOTS - 1) begin
        order[position] <= order[(position + 1) % SLOTS];
      end else if (!token_taken && store && order_next[position]) begin
        order[position] <= free_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_valid <= '0;
    end else if (token_taken && !store) begin
      order_valid <= {1'b0, order_valid[SLOTS-1:1]};
    end else if (store && !token_taken) begin
      order_valid <= {order_valid[SLOTS-2:0], 1'b1};
    end
  end

  assign token_request = order_valid[0];
  assign token_slot    = order[0];
  assign token_curve   = slot_curve[token_slot];

  // WRITE BUSES
  logic [7:0]  log2_address;
  logic [33:0] log2_word;
  logic [7:0]  exp2_address;
  logic [33:0] exp2_word;
  logic [33:0] encode_word;

  assign log2_address = slot_address[log2_slot];
  assign log2_word    = slot_word[log2_slot];
  assign exp2_address = slot_address[exp2_slot];
  assign exp2_word    = slot_word[exp2_slot];
  assign encode_word  = slot_word[encode_slot];

  assign decode_write_address = slot_address[decode_slot];
  assign decode_write_data    = slot_word[decode_slot];
  assign log2_write_address   = log2_address[5:0];
  assign log2_write_data      = log2_word[27:0];
  assign exp2_write_address   = exp2_address[5:0];
  assign exp2_write_data      = exp2_word[27:0];
  assign encode_write_address = slot_address[encode_slot];
  assign encode_write_data    = encode_word[31:0];

endmodule
