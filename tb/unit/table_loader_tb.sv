`timescale 1ns/1ps

module table_loader_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SLOTS = 4;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_SLIP = 1.17;            // moves the ring edges against the core edges between cases
  localparam logic [1:0] STORED = 2'b00;
  localparam logic [1:0] DROPPED = 2'b01;

  // CLOCKS
  real    core_low = 0.5;
  real    core_high = 0.5;
  real    ring_slip = 0.0;
  longint core_cycle = 0;
  logic   core_clk = 1'b0;
  logic   ring_clk = 1'b0;

  initial begin
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    #0.13;
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      if (ring_slip > 0.0) begin
        #(ring_slip);
        ring_slip = 0.0;
      end
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // DESIGN
  logic        rst = 1'b1;
  logic        table_request = 1'b0;
  logic [1:0]  table_curve = '0;
  logic [7:0]  table_address = '0;
  logic [33:0] table_word = '0;
  logic        table_ack;
  logic [1:0]  table_result;
  logic        queue_empty;
  logic        token_request;
  logic [1:0]  token_slot;
  logic [1:0]  token_curve;
  logic [7:0]  decode_write_address;
  logic [33:0] decode_write_data;
  logic [5:0]  log2_write_address;
  logic [27:0] log2_write_data;
  logic [5:0]  exp2_write_address;
  logic [27:0] exp2_write_data;
  logic [7:0]  encode_write_address;
  logic [31:0] encode_write_data;

  // The output is stalled, so no token is taken and no slot is released.
  table_loader dut (
    .clk                  (core_clk),
    .rst                  (rst),
    .table_request        (table_request),
    .table_curve          (table_curve),
    .table_address        (table_address),
    .table_word           (table_word),
    .table_ack            (table_ack),
    .table_result         (table_result),
    .tables_locked        (1'b0),
    .queue_empty          (queue_empty),
    .token_request        (token_request),
    .token_slot           (token_slot),
    .token_curve          (token_curve),
    .token_taken          (1'b0),
    .advance              (1'b0),
    .decode_write         (1'b0),
    .decode_slot          (2'd0),
    .log2_write           (1'b0),
    .log2_slot            (2'd0),
    .exp2_write           (1'b0),
    .exp2_slot            (2'd0),
    .encode_write         (1'b0),
    .encode_slot          (2'd0),
    .decode_write_address (decode_write_address),
    .decode_write_data    (decode_write_data),
    .log2_write_address   (log2_write_address),
    .log2_write_data      (log2_write_data),
    .exp2_write_address   (exp2_write_address),
    .exp2_write_data      (exp2_write_data),
    .encode_write_address (encode_write_address),
    .encode_write_data    (encode_write_data)
  );

  // REPORTING
  int    errors = 0;
  int    cases = 0;
  string first_error = "";
  string scene = "";

  function automatic void fail(input string reason);
    string line;
    line = $sformatf("%0d ns: %s: %s", longint'($realtime), scene, reason);
    errors++;
    if (errors == 1) first_error = line;
    if (errors <= 20) $display("UNIT FAIL %s", line);
  endfunction

  // RING SIDE
  // As in the ring node: the acknowledge passes two ring_clk stages, and the
  // result is taken at the edge that first sees it high.
  logic ack_seen;

  synchronizer #(.STAGES(2)) u_ack_sync (
    .clk (ring_clk),
    .d   (table_ack),
    .q   (ack_seen)
  );

  bit         result_watch = 0;
  logic [1:0] result_held;
  longint     ack_edge = -1;        // core edge at which the acknowledge rose
  longint     taken_edge = -1;      // last core edge before the ring took the result

  task automatic send_word(input logic [7:0] address, output logic [1:0] result);
    @(posedge ring_clk);
    table_curve <= 2'd0;
    table_address <= address;
    table_word <= {26'd0, address};
    table_request <= 1'b1;
    do @(posedge ring_clk); while (ack_seen !== 1'b1);
    result = table_result;
    result_watch = 0;
    taken_edge = core_cycle;
    table_request <= 1'b0;
    do @(posedge ring_clk); while (ack_seen !== 1'b0);
  endtask

  // HELD RESULT
  // From the rise of the acknowledge until the ring takes it, the result
  // must not change, whatever the reset does.
  logic ack_before = 1'b0;

  always @(negedge core_clk) begin
    if (table_ack === 1'b1 && ack_before !== 1'b1 && !result_watch) begin
      ack_edge = core_cycle;
      result_held = table_result;
      result_watch = 1;
    end
    ack_before = table_ack;
    if (result_watch && table_result !== result_held) begin
      fail($sformatf("result changed from %b to %b at edge %0d after the acknowledge rose", result_held, table_result,
                     core_cycle - ack_edge));
      result_watch = 0;
    end
  end

  // CASES
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    rst = 1'b1;
    repeat (cycles) @(negedge core_clk);
    rst = 1'b0;
  endtask

  // Four words fill the slots, the fifth is dropped, and the core reset
  // acts k edges after its acknowledge rose.
  task automatic dropped_word(input int k, input int length);
    logic [1:0] result;
    string      when;
    longint     reset_edge;
    longint     rise;
    core_reset(RESET_CYCLES);
    repeat (4) @(negedge core_clk);
    for (int word = 0; word < SLOTS; word++) begin
      send_word(8'(word), result);
      if (result !== STORED) fail($sformatf("word %0d into an empty slot answered %b", word, result));
    end
    if (queue_empty !== 1'b0 || token_request !== 1'b1) fail("four stored words left no token waiting");

    fork
      send_word(8'd4, result);
      begin
        @(posedge table_ack);
        @(negedge core_clk);
        rise = core_cycle;
        if (table_result !== DROPPED) fail($sformatf("fifth word acknowledged with result %b", table_result));
        while (core_cycle < rise + k - 1) @(negedge core_clk);
        rst = 1'b1;
        reset_edge = core_cycle + 1;
        repeat (length) @(negedge core_clk);
        rst = 1'b0;
      end
    join
    when = "after";
    if (taken_edge < reset_edge) when = "before";
    if (result !== DROPPED) begin
      fail($sformatf("the ring took result %b for the dropped fifth word, %s the reset acted", result, when));
      cases++;
      return;
    end
    while (rst === 1'b1) @(negedge core_clk);

    // first word after the reset finds the queue empty
    repeat (2) @(negedge core_clk);
    send_word(8'd5, result);
    if (result !== STORED) fail($sformatf("first word after the reset answered %b", result));
    cases++;
  endtask

  task automatic sweep(input real period);
    string outcomes;
    int    errors_before;
    core_high = real'(longint'(period * 1000.0) / 2) / 1000.0;
    core_low = period - core_high;
    for (int phase = 0; phase < 5; phase++) begin
      outcomes = "";
      for (int k = 1; k <= 20; k++) begin
        errors_before = errors;
        scene = $sformatf("core period %0.3f ns, ring phase %0d, reset %0d edges after the acknowledge", period, phase, k);
        dropped_word(k, RESET_CYCLES + 7 * (k % 3));
        ring_slip = RING_SLIP;
        outcomes = {outcomes, (errors == errors_before) ? "." : "x"};
      end
      $display("core period %0.3f ns, ring phase %0d, reset 1 to 20 edges after the acknowledge: %s", period, phase,
               outcomes);
    end
  endtask

  initial begin
    sweep(1.0);
    sweep(0.833);
    $display("%0d cases", cases);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL time-out");
    $finish;
  end

endmodule
