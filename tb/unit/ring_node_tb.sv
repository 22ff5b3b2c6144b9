`timescale 1ns/1ps

module ring_node_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int READ_SPACING = 11;            // a read frame and the idle byte that ends it
  localparam real RING_PERIOD = 5.0;
  localparam real RING_SLIP = 1.37;            // moves the ring edges against the core edges between cases

  localparam logic [7:0] REGISTER_STATUS = 8'h06;
  localparam logic [7:0] REGISTER_CLEAR = 8'h07;
  localparam logic [7:0] REGISTER_BIST = 8'h08;

  // CLOCKS
  real    core_low = 0.5;
  real    core_high = 0.5;
  real    ring_slip = 0.0;
  longint ring_index = 0;
  logic   core_clk = 1'b0;
  logic   ring_clk = 1'b0;

  initial begin
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    #0.29;
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
      if (ring_slip > 0.0) begin
        #(ring_slip);
        ring_slip = 0.0;
      end
    end
  end

  // DESIGN
  logic        rst = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        run;
  logic        commit_request;
  logic [15:0] shadow_exponent;
  logic [23:0] shadow_rescale;
  logic [1:0]  shadow_options;
  logic        table_request;
  logic [1:0]  table_curve;
  logic [7:0]  table_address;
  logic [33:0] table_word;
  logic        bist_request;
  logic        bist_ack = 1'b0;
  logic        bist_refused = 1'b0;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic        core_in_reset = 1'b0;

  ring_node dut (
    .clk             (ring_clk),
    .rst             (rst),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .run             (run),
    .commit_request  (commit_request),
    .shadow_exponent (shadow_exponent),
    .shadow_rescale  (shadow_rescale),
    .shadow_options  (shadow_options),
    .commit_ack      (1'b0),
    .table_request   (table_request),
    .table_curve     (table_curve),
    .table_address   (table_address),
    .table_word      (table_word),
    .table_ack       (1'b0),
    .table_result    (2'b00),
    .bist_request    (bist_request),
    .bist_ack        (bist_ack),
    .bist_refused    (bist_refused),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (16'h0000),
    .core_in_reset   (core_in_reset)
  );

  // REPORTING
  int    errors = 0;
  int    cases = 0;
  int    reads = 0;
  string first_error = "";
  string scene = "";

  function automatic void fail(input string reason);
    string line;
    line = $sformatf("%0d ns: %s: %s", longint'($realtime), scene, reason);
    errors++;
    if (errors == 1) first_error = line;
    if (errors <= 20) $display("UNIT FAIL %s", line);
  endfunction

  // RING MASTER
  // Bytes go out at the falling edge. While polling, every free cycle
  // starts another STATUS read, so a read follows every READ_SPACING
  // ring cycles.
  logic [9:0] transmit[$];             // frame strobe, first byte of a frame, byte
  bit         polling = 0;
  longint     last_start = -1;        // ring index of the first byte of the last frame sent
  int         replies = 0;

  function automatic void queue_frame(input logic [7:0] command, input logic [7:0] address, input logic [31:0] value);
    logic [7:0] bytes [10];
    bytes = '{8'h00, command, 8'h05, 8'h00, address, value[7:0], value[15:8], value[23:16], value[31:24], 8'h00};
    foreach (bytes[i]) transmit.push_back({1'b1, i == 0, bytes[i]});
    transmit.push_back({1'b0, 1'b0, 8'h00});
  endfunction

  always @(negedge ring_clk) begin
    logic [9:0] entry;
    ring_index = ring_index + 1;
    if (transmit.size() == 0 && polling) queue_frame(8'h02, REGISTER_STATUS, 32'h0);
    if (transmit.size() > 0) begin
      entry = transmit.pop_front();
      ring_in_frame <= entry[9];
      ring_in_data <= entry[7:0];
      if (entry[8]) last_start = ring_index;
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'h00;
    end
  end

  task automatic access(input logic [7:0] command, input logic [7:0] address, input logic [31:0] value);
    int wanted;
    wanted = replies + 1;
    queue_frame(command, address, value);
    while (replies < wanted) @(negedge ring_clk);
  endtask

  // STATUS CODES
  // Bits 7 to 4 are BIST_PENDING, BIST_REFUSED, BIST_DONE and BIST_BUSY.
  // Once a test has been read running, a read of 0000 needs LOST, and 0011
  // is never listed. A pending start hides BIST_DONE.
  logic [7:0] reply [$];
  logic [7:0] status;
  logic [3:0] code;
  bit         running_seen = 0;
  bit         lost;

  function automatic bit listed(input logic [3:0] value);
    return value != 4'b0011 && !(value[3] && value[1]);
  endfunction

  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      reply.push_back(ring_out_data);
    end else if (reply.size() > 0) begin
      if (reply.size() != 10) fail($sformatf("reply of %0d bytes", reply.size()));
      else if (reply[1] == 8'h02 && reply[4] == REGISTER_STATUS) begin
        status = reply[5];
        code = status[7:4];
        lost = status[2];
        reads++;
        if (!listed(code)) fail($sformatf("STATUS bits 7 to 4 read %b, which the STATUS table does not list", code));
        else if (running_seen && code == 4'b0000 && !lost)
          fail("STATUS bits 7 to 4 read 0000 with LOST clear after the test was read running");
        if (code == 4'b0001) running_seen = 1;
      end
      reply.delete();
      replies++;
    end
  end

  // Polls until bits 7 to 4 read the code, with LOST as given.
  task automatic poll_for(input logic [3:0] wanted, input bit lost_wanted, input string what);
    int seen;
    seen = replies;
    polling = 1;
    while (!(replies > seen && code == wanted && lost == lost_wanted) && replies < seen + 40) @(negedge ring_clk);
    if (replies >= seen + 40)
      fail($sformatf("%s: STATUS did not read %b with LOST %b in 40 reads", what, wanted, lost_wanted));
  endtask

  // CORE SIDE
  // The start is taken as the memory test controller takes it: the request
  // passes two core_clk stages, and acknowledge and busy rise at one edge.
  logic request_core;

  synchronizer #(.STAGES(2)) u_request_sync (
    .clk (core_clk),
    .d   (bist_request),
    .q   (request_core)
  );

  task automatic accept_start();
    while (request_core !== 1'b1) @(posedge core_clk);
    bist_ack <= 1'b1;
    bist_refused <= 1'b0;
    bist_busy <= 1'b1;
    bist_done <= 1'b0;
    @(posedge core_clk);
    while (request_core !== 1'b0) @(posedge core_clk);
    bist_ack <= 1'b0;
  endtask

  // A level change at the first core edge after a ring edge is first seen
  // at the following ring edge.
  task automatic after_ring_edge();
    @(posedge ring_clk);
    @(posedge core_clk);
  endtask

  // Returns a quarter cycle after the falling edge that starts a read frame, plus offset ring cycles.
  task automatic wait_read_offset(input int offset);
    longint start;
    @(negedge ring_clk);
    #(RING_PERIOD / 4.0);
    start = last_start + READ_SPACING;
    while (ring_index < start + offset) begin
      @(negedge ring_clk);
      #(RING_PERIOD / 4.0);
    end
  endtask

  // CASES
  // The test ends with busy falling a ring cycle before done rises, or
  // done rising first, then a core reset clears done. The offsets place
  // each change against the reads.
  task automatic test_end_and_reset(input bit done_first, input int offset, input int reset_lead);
    rst = 1'b1;
    polling = 0;
    bist_ack <= 1'b0;
    bist_busy <= 1'b0;
    bist_done <= 1'b0;
    core_in_reset <= 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    rst = 1'b0;
    repeat (2) @(negedge ring_clk);
    running_seen = 0;

    access(8'h01, REGISTER_CLEAR, 32'h4e);
    fork
      access(8'h01, REGISTER_BIST, 32'h1);
      accept_start();
    join
    poll_for(4'b0001, 1'b0, "test running");

    // end of the test
    wait_read_offset(offset);
    after_ring_edge();
    if (done_first) bist_done <= 1'b1;
    else bist_busy <= 1'b0;
    after_ring_edge();
    if (done_first) bist_busy <= 1'b0;
    else bist_done <= 1'b1;
    poll_for(4'b0010, 1'b0, "test ended");

    // core reset after the test, core_in_reset rising reset_lead edges before done falls
    wait_read_offset((offset + 5) % READ_SPACING);
    after_ring_edge();
    core_in_reset <= 1'b1;
    repeat (reset_lead) @(posedge core_clk);
    bist_done <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_in_reset <= 1'b0;
    poll_for(4'b0000, 1'b1, "core reset after the test");
    polling = 0;
    while (transmit.size() > 0 || ring_in_frame === 1'b1) @(negedge ring_clk);
    repeat (4) @(negedge ring_clk);
    cases++;
  endtask

  task automatic sweep(input real period);
    string order;
    string outcomes;
    int    errors_before;
    core_high = real'(longint'(period * 1000.0) / 2) / 1000.0;
    core_low = period - core_high;
    for (int phase = 0; phase < 3; phase++) begin
      for (int done_first = 0; done_first < 2; done_first++) begin
        order = "busy falls first";
        if (done_first) order = "done rises first";
        outcomes = "";
        for (int offset = 0; offset < READ_SPACING; offset++) begin
          scene = $sformatf("core period %0.3f ns, ring phase %0d, %s, read offset %0d", period, phase, order, offset);
          errors_before = errors;
          test_end_and_reset(done_first, offset, (done_first + offset) % 2);
          ring_slip = RING_SLIP;
          outcomes = {outcomes, (errors == errors_before) ? "." : "x"};
        end
        $display("core period %0.3f ns, ring phase %0d, %s, read offsets 0 to %0d: %s", period, phase, order,
                 READ_SPACING - 1, outcomes);
      end
    end
  endtask

  initial begin
    sweep(1.0);
    sweep(0.833);
    $display("%0d cases, %0d STATUS reads", cases, reads);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  end

  initial begin
    #5ms;
    $display("UNIT FAIL time-out");
    $finish;
  end

endmodule
