`timescale 1ns/1ps

module core_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int PORT_LATENCY = 28;
  localparam real RING_PERIOD = 5.0;

  // CLOCKS
  real    core_period = 1.0;
  real    core_low = 0.5;
  real    core_high = 0.5;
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
    #1.37;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // DESIGN
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [71:0] pix_in_data = '0;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sof = 1'b0;
  logic        pix_in_eol = 1'b0;
  logic        pix_in_ready;
  logic [71:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic        pix_out_ready = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_out;

  romblon dut (
    .pix_in_data    (pix_in_data),
    .pix_in_valid   (pix_in_valid),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .pix_in_ready   (pix_in_ready),
    .pix_out_data   (pix_out_data),
    .pix_out_valid  (pix_out_valid),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .pix_out_ready  (pix_out_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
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

  // PORTS
  // Both streams run gapless. Each check is made at the falling edge for
  // the rising edge that follows, numbered core_cycle + 1. Edge s is the
  // first to sample core_rst_n low, edge r the first to sample it high.
  bit     watching = 0;
  longint first_low = -1;             // edge s
  longint first_high = -1;            // edge r, while core_rst_n is low the edge after the current one
  longint last_input = -1;
  longint last_output = -1;
  longint first_input_after = -1;
  longint first_output_after = -1;
  longint reset_first = -1;           // first and last edges at which the input buffer's reset acted
  longint reset_last = -1;
  int     reset_edges = 0;

  always @(negedge core_clk) begin
    longint edge_index;
    bit     taken;
    bit     sent;
    edge_index = core_cycle + 1;
    pix_in_valid = 1'b1;
    pix_in_data = {$urandom, $urandom, $urandom};
    pix_in_sof = 1'b0;
    pix_in_eol = 1'b0;
    pix_out_ready = 1'b1;
    taken = pix_in_ready === 1'b1;
    sent = pix_out_valid === 1'b1;
    if (watching) begin
      // the reset behind each port, read from inside
      if (dut.u_stream_in.rst === 1'b1) begin
        if (reset_first < 0) reset_first = edge_index;
        reset_last = edge_index;
        reset_edges++;
        if (taken) fail($sformatf("a beat is taken at edge s+%0d, at which the input buffer is reset",
                                  edge_index - first_low));
      end
      if (dut.u_stream_out.rst === 1'b1 && pix_out_valid !== 1'b0)
        fail($sformatf("pix_out_valid is high at edge s+%0d, at which the output buffer is reset", edge_index - first_low));

      // the ports from s + 3 to r + 3
      if (first_low >= 0 && edge_index >= first_low + 3 && (first_high < 0 || edge_index <= first_high + 3)) begin
        if (pix_in_ready !== 1'b0) fail($sformatf("pix_in_ready is high for edge s+%0d", edge_index - first_low));
        if (pix_out_valid !== 1'b0) fail($sformatf("pix_out_valid is high for edge s+%0d", edge_index - first_low));
      end

      if (taken) begin
        last_input = edge_index;
        if (first_high >= 0 && first_input_after < 0) first_input_after = edge_index;
      end
      if (sent) begin
        last_output = edge_index;
        if (first_high >= 0 && first_output_after < 0) first_output_after = edge_index;
      end
    end
  end

  // RING
  // CONTROL is written with RUN set, so pix_in_ready can rise.
  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [7:0] bytes [10];
    bytes = '{8'h00, 8'h01, 8'h05, 8'h00, address, value[7:0], value[15:8], value[23:16], value[31:24], 8'h00};
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    repeat (8) @(negedge ring_clk);
  endtask

  // CASES
  // core_rst_n falls assert_ps after a core edge and rises release_ps after
  // one, so that RESET_CYCLES edges sample it low.
  task automatic reset_at(input int assert_ps, input int release_ps);
    int cycles;
    scene = $sformatf("core period %0.3f ns, core_rst_n falls %0d ps and rises %0d ps after an edge", core_period,
                      assert_ps, release_ps);
    repeat (40 + $urandom_range(20)) @(negedge core_clk);
    if (pix_in_ready !== 1'b1 || pix_out_valid !== 1'b1) fail("the streams are not running before the reset");
    first_low = -1;
    first_high = -1;
    first_input_after = -1;
    first_output_after = -1;
    reset_first = -1;
    reset_last = -1;
    reset_edges = 0;
    watching = 1;

    cycles = RESET_CYCLES + ((release_ps < assert_ps) ? 1 : 0);
    @(posedge core_clk);
    #(real'(assert_ps) / 1000.0);
    core_rst_n = 1'b0;
    first_low = core_cycle + 1;
    while (core_cycle < first_low + cycles - 2) @(negedge core_clk);
    @(posedge core_clk);
    #(real'(release_ps) / 1000.0);
    core_rst_n = 1'b1;
    first_high = core_cycle + 1;

    while (core_cycle < first_high + PORT_LATENCY + 12) @(negedge core_clk);
    watching = 0;
    if (last_input < 0 || first_input_after < 0) begin
      fail("no beat taken after the reset");
    end else begin
      if (reset_edges < first_high - first_low)
        fail($sformatf("the input buffer was reset at %0d edges, fewer than the %0d that sampled core_rst_n low",
                       reset_edges, first_high - first_low));
      if (first_output_after != first_input_after + PORT_LATENCY)
        fail($sformatf("first beat after the reset taken at edge r+%0d and sent at r+%0d, not %0d edges later",
                       first_input_after - first_high, first_output_after - first_high, PORT_LATENCY));
      $display("%s: input buffer reset at edges s+%0d to r+%0d, first beat in at r+%0d and out %0d edges later", scene,
               reset_first - first_low, reset_last - first_high, first_input_after - first_high,
               first_output_after - first_input_after);
    end
    cases++;
  endtask

  // Traffic must run into the reset: the last beats before it pass at s + 2.
  task automatic check_last_beats();
    while (first_low < 0 || core_cycle < first_low + 3) @(negedge core_clk);
    if (last_input != first_low + 2)
      fail($sformatf("last input beat before the reset at edge s+%0d, expected s+2", last_input - first_low));
    if (last_output != first_low + 2)
      fail($sformatf("last output beat before the reset at edge s+%0d, expected s+2", last_output - first_low));
  endtask

  task automatic sweep(input real period);
    int period_ps;
    int assert_times [5];
    int release_times [5];
    core_period = period;
    core_high = real'(longint'(period * 1000.0) / 2) / 1000.0;
    core_low = period - core_high;
    period_ps = int'(period * 1000.0);
    assert_times = '{1, period_ps * 3 / 10, period_ps / 2 + 7, period_ps * 4 / 5, period_ps - 1};
    release_times = '{period_ps / 2 + 7, period_ps - 1, 1, period_ps * 3 / 10, period_ps * 4 / 5};
    for (int phase = 0; phase < 5; phase++) begin
      first_low = -1;
      fork
        reset_at(assert_times[phase], release_times[phase]);
        check_last_beats();
      join
    end
  endtask

  initial begin
    repeat (RESET_CYCLES + 4) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_write(8'h01, 32'h1);
    while (pix_in_ready !== 1'b1) @(negedge core_clk);
    sweep(1.0);
    sweep(0.833);
    $display("%0d cases", cases);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  end

  initial begin
    #1ms;
    $display("UNIT FAIL time-out");
    $finish;
  end

endmodule
