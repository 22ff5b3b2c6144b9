`timescale 1ns/1ps

module mbist_controller_tb;

  localparam int RESET_CYCLES = 16;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_SLIP = 1.17;            // moves the ring edges against the core edges between cases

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
  // The lane model holds beats, or words in the table queue, until a core
  // reset discards them.
  logic       rst = 1'b1;
  logic       bist_request = 1'b0;
  logic       bist_ack;
  logic       bist_refused;
  logic       bist_busy;
  logic       bist_done;
  logic       bist_start;
  logic       bist_active;
  logic       bist_clear;
  logic       large_write;
  logic [7:0] large_address;
  logic       large_data;
  logic       large_check;
  logic       large_expect;
  logic       small_write;
  logic [5:0] small_address;
  logic       small_data;
  logic       small_check;
  logic       small_expect;
  logic       lane_holds = 1'b0;
  bit         queue_cause = 0;       // the table queue holds words, not the lane beats
  logic       pipeline_empty;
  logic       queue_empty;

  assign pipeline_empty = queue_cause | ~lane_holds;
  assign queue_empty = ~queue_cause | ~lane_holds;

  always @(posedge core_clk) begin
    if (rst) lane_holds <= 1'b0;
  end

  mbist_controller dut (
    .clk            (core_clk),
    .rst            (rst),
    .bist_request   (bist_request),
    .bist_ack       (bist_ack),
    .bist_refused   (bist_refused),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .run            (1'b0),
    .pipeline_empty (pipeline_empty),
    .queue_empty    (queue_empty),
    .bist_start     (bist_start),
    .bist_active    (bist_active),
    .bist_clear     (bist_clear),
    .large_write    (large_write),
    .large_address  (large_address),
    .large_data     (large_data),
    .large_check    (large_check),
    .large_expect   (large_expect),
    .small_write    (small_write),
    .small_address  (small_address),
    .small_data     (small_data),
    .small_check    (small_check),
    .small_expect   (small_expect)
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
  // refusal is taken at the edge that first sees it high.
  logic ack_seen;

  synchronizer #(.STAGES(2)) u_ack_sync (
    .clk (ring_clk),
    .d   (bist_ack),
    .q   (ack_seen)
  );

  bit     refusal_watch = 0;
  logic   refusal_held;
  longint ack_edge = -1;        // core edge at which the acknowledge rose
  longint taken_edge = -1;      // last core edge before the ring took the refusal
  logic   busy_taken;

  task automatic start_test(output logic refused);
    @(posedge ring_clk);
    bist_request <= 1'b1;
    do @(posedge ring_clk); while (ack_seen !== 1'b1);
    refused = bist_refused;
    busy_taken = bist_busy;
    refusal_watch = 0;
    taken_edge = core_cycle;
    bist_request <= 1'b0;
    do @(posedge ring_clk); while (ack_seen !== 1'b0);
  endtask

  // HELD REFUSAL
  // From the rise of the acknowledge until the ring takes it, the refusal
  // must not change, whatever the reset does.
  logic ack_before = 1'b0;

  always @(negedge core_clk) begin
    if (bist_ack === 1'b1 && ack_before !== 1'b1 && !refusal_watch) begin
      ack_edge = core_cycle;
      refusal_held = bist_refused;
      refusal_watch = 1;
    end
    ack_before = bist_ack;
    if (refusal_watch && bist_refused !== refusal_held) begin
      fail($sformatf("refusal changed from %b to %b at edge %0d after the acknowledge rose", refusal_held, bist_refused,
                     core_cycle - ack_edge));
      refusal_watch = 0;
    end
  end

  // CASES
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    rst = 1'b1;
    repeat (cycles) @(negedge core_clk);
    rst = 1'b0;
  endtask

  // A start is refused because the lane or the queue is not empty, and the
  // core reset acts k edges after its acknowledge rose.
  task automatic refused_start(input int k, input int length);
    logic   refused;
    string  when;
    longint reset_edge;
    longint rise;
    core_reset(RESET_CYCLES);
    repeat (4) @(negedge core_clk);
    lane_holds = 1'b1;

    fork
      start_test(refused);
      begin
        @(posedge bist_ack);
        @(negedge core_clk);
        rise = core_cycle;
        if (bist_refused !== 1'b1) fail("start with the lane or queue busy was not refused");
        while (core_cycle < rise + k - 1) @(negedge core_clk);
        rst = 1'b1;
        reset_edge = core_cycle + 1;
        repeat (length) @(negedge core_clk);
        rst = 1'b0;
      end
    join
    when = "after";
    if (taken_edge < reset_edge) when = "before";
    if (refused !== 1'b1) begin
      fail($sformatf("the ring took %b for the refused start, %s the reset acted", refused, when));
      cases++;
      return;
    end
    while (rst === 1'b1) @(negedge core_clk);

    // first start after the reset finds the lane and queue empty
    repeat (2) @(negedge core_clk);
    start_test(refused);
    if (refused !== 1'b0 || busy_taken !== 1'b1)
      fail($sformatf("first start after the reset: refused %b, busy %b", refused, busy_taken));
    cases++;
  endtask

  task automatic sweep(input real period);
    string outcomes;
    int    errors_before;
    string cause;
    core_high = real'(longint'(period * 1000.0) / 2) / 1000.0;
    core_low = period - core_high;
    for (int phase = 0; phase < 5; phase++) begin
      outcomes = "";
      for (int k = 1; k <= 20; k++) begin
        errors_before = errors;
        queue_cause = (k % 2 == 0);
        cause = "lane";
        if (queue_cause) cause = "queue";
        scene = $sformatf("core period %0.3f ns, ring phase %0d, %s busy, reset %0d edges after the acknowledge", period,
                          phase, cause, k);
        refused_start(k, RESET_CYCLES + 7 * (k % 3));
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
