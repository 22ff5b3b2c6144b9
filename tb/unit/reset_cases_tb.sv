`timescale 1ns/1ps

module reset_cases_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int FORWARD_DELAY = 3;
  localparam int BEATS = 512;
  localparam int SETS = 3;
  localparam int FIRST_SET = 0;
  localparam int FRAMES = 1024;
  localparam int RECORDS = 256;
  localparam int RING_LOG = 16384;
  localparam int MBIST_LIMIT = 4000;
  localparam int STALL_DELAY = 10;             // output stall after the held SOF is taken, in core cycles

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;

  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_EXPONENT = 8'h02;
  localparam logic [7:0] REGISTER_RESCALE = 8'h03;
  localparam logic [7:0] REGISTER_OPTIONS = 8'h04;
  localparam logic [7:0] REGISTER_COMMIT = 8'h05;
  localparam logic [7:0] REGISTER_CLEAR = 8'h07;

  // closing status byte
  localparam logic [7:0] CLOSE_ACK = 8'h01;
  localparam logic [7:0] CLOSE_LOST = 8'h08;

  // STATUS register
  localparam logic [31:0] STATUS_COMMIT_PENDING = 32'h01;
  localparam logic [31:0] STATUS_LOST = 32'h04;
  localparam logic [31:0] STATUS_BIST_BUSY = 32'h10;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h20;
  localparam logic [31:0] STATUS_BIST_PENDING = 32'h80;
  localparam logic [31:0] STICKY_FLAGS = 32'h4e;

  // memory test codes, STATUS bits 7 to 4
  localparam logic [3:0] CODE_IDLE = 4'b0000;
  localparam logic [3:0] CODE_DONE = 4'b0010;
  localparam logic [3:0] CODE_REFUSED = 4'b0100;

  // memory test procedure frames
  localparam int STEP_RUN_OFF = 1;
  localparam int STEP_CLEAR = 2;
  localparam int STEP_START = 3;
  localparam int STEP_POLL = 4;
  localparam int STEP_RESULTS = 5;

  localparam int CURVE_DECODE = 0;
  localparam int CURVE_LOG2 = 1;
  localparam int CURVE_EXP2 = 2;
  localparam int CURVE_ENCODE = 3;

  // CLOCKS
  longint core_cycle = 0;
  longint ring_cycle = 0;
  logic   core_clk = 1'b0;
  logic   ring_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0) core_clk = 1'b1;
      #(CORE_PERIOD / 2.0) core_clk = 1'b0;
    end
  end

  // Ring edges come at x.37 and x.87 ns, clear of every core edge.
  initial begin
    #1.37;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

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
  int    checks = 0;
  string first_error = "";
  string scene = "";

  function automatic void fail(input string reason);
    string line;
    line = $sformatf("%0d ns: %s: %s", longint'($realtime), scene, reason);
    errors++;
    if (errors == 1) first_error = line;
    if (errors <= 40) $display("UNIT FAIL %s", line);
  endfunction

  function automatic void check(input bit ok, input string what);
    checks++;
    if (ok) $display("%0d ns: %s: pass: %s", longint'($realtime), scene, what);
    else fail(what);
  endfunction

  function automatic void note(input string text);
    $display("%0d ns: %s: %s", longint'($realtime), scene, text);
  endfunction

  // CASE DATA
  // Three parameter sets that share one input and one set of tables.
  logic [75:0] input_beats [BEATS];
  logic [75:0] expected_beats [SETS][BEATS];
  logic [75:0] beat_scratch [BEATS];
  logic [39:0] table_scratch [256];
  logic [35:0] parameter_scratch [3];
  logic [39:0] table_image [4][256];
  logic [31:0] parameter_sets [SETS][3];
  int          windows [$];
  int          window_cursor = 0;

  function automatic string set_name(input int set);
    case (set)
      0: return "hlg_to_pq";
      1: return "hlg_to_pq_2000";
      default: return "hlg_to_pq_ootf_off";
    endcase
  endfunction

  function automatic int table_size(input int curve);
    return (curve == CURVE_LOG2 || curve == CURVE_EXP2) ? 64 : 256;
  endfunction

  function automatic string table_file(input int curve);
    case (curve)
      CURVE_DECODE: return "decode.hex";
      CURVE_LOG2: return "log2.hex";
      CURVE_EXP2: return "exp2.hex";
      default: return "encode.hex";
    endcase
  endfunction

  task automatic read_beats(input string path);
    foreach (beat_scratch[i]) beat_scratch[i] = {2'b10, 74'd0};
    $readmemh(path, beat_scratch);
    foreach (beat_scratch[i]) begin
      if (beat_scratch[i][75:74] != 2'b00) begin
        fail($sformatf("%s: entry %0d missing", path, i));
        return;
      end
    end
  endtask

  task automatic read_cases();
    string folder;
    for (int set = 0; set < SETS; set++) begin
      folder = {"tests/cases/", set_name(set), "/"};
      read_beats({folder, "input.hex"});
      for (int i = 0; i < BEATS; i++) begin
        if (set == 0) input_beats[i] = beat_scratch[i];
        else if (beat_scratch[i] != input_beats[i]) begin
          fail($sformatf("%s: input differs from %s at beat %0d", set_name(set), set_name(0), i));
          break;
        end
      end
      read_beats({folder, "expected.hex"});
      for (int i = 0; i < BEATS; i++) expected_beats[set][i] = beat_scratch[i];
      foreach (parameter_scratch[i]) parameter_scratch[i] = 36'h8_0000_0000;
      $readmemh({folder, "params.hex"}, parameter_scratch);
      foreach (parameter_scratch[i]) begin
        if (parameter_scratch[i][35:32] != 4'h0) fail($sformatf("%sparams.hex: line %0d missing", folder, i));
        parameter_sets[set][i] = parameter_scratch[i][31:0];
      end
      for (int curve = 0; curve < 4; curve++) begin
        foreach (table_scratch[i]) table_scratch[i] = 40'h80_0000_0000;
        $readmemh({folder, table_file(curve)}, table_scratch, 0, table_size(curve) - 1);
        for (int i = 0; i < table_size(curve); i++) begin
          if (table_scratch[i][39:36] != 4'h0) fail($sformatf("%s%s: entry %0d missing", folder, table_file(curve), i));
          if (set == 0) table_image[curve][i] = table_scratch[i];
          else if (table_scratch[i] != table_image[curve][i])
            fail($sformatf("%s: table %s differs from %s", set_name(set), table_file(curve), set_name(0)));
        end
      end
    end

    // frame starts whose first beat tells all three sets apart
    for (int i = 0; i < BEATS; i++) begin
      if (expected_beats[0][i][71:0] != expected_beats[1][i][71:0] &&
          expected_beats[0][i][71:0] != expected_beats[2][i][71:0] &&
          expected_beats[1][i][71:0] != expected_beats[2][i][71:0])
        windows.push_back(i);
    end
    if (windows.size() == 0) fail("no input beat tells the three parameter sets apart");
  endtask

  // PIXEL STREAMS
  // A beat is packed as frame, index into the case files, SOF and EOL,
  // because Icarus has no queues of structures.
  typedef logic [27:0] beat_t;

  function automatic int beat_frame(input beat_t beat);
    return int'(beat[27:12]);
  endfunction

  function automatic int beat_index(input beat_t beat);
    return int'(beat[11:2]);
  endfunction

  beat_t      drive_queue[$];
  beat_t      sent_queue[$];
  int         frame_expected [FRAMES];
  int         frame_length [FRAMES];
  int         frame_in [FRAMES];
  int         frame_out [FRAMES];
  logic [2:0] frame_sets [FRAMES];         // sets that every output beat of the frame matches
  bit         frame_cut [FRAMES];
  longint     frame_last_input [FRAMES];   // core edge of the last input transfer
  int         next_frame = 0;
  bit         out_ready = 1'b1;
  int         stall_frame = -1;
  int         stall_countdown = -1;
  bit         stalled = 0;

  // A frame of consecutive input beats, SOF on the first unless it continues the last frame.
  function automatic int queue_frame(input int length, input int set, input bit sof);
    beat_t beat;
    int frame;
    int first;
    frame = next_frame % FRAMES;
    next_frame++;
    first = windows[window_cursor % windows.size()];
    window_cursor += 7;
    frame_expected[frame] = set;
    frame_length[frame] = length;
    frame_in[frame] = 0;
    frame_out[frame] = 0;
    frame_sets[frame] = 3'b111;
    frame_cut[frame] = 0;
    frame_last_input[frame] = -1;
    for (int i = 0; i < length; i++) begin
      beat = {16'(frame), 10'((first + i) % BEATS), sof && (i == 0), i == length - 1};
      drive_queue.push_back(beat);
    end
    return frame;
  endfunction

  function automatic void take_output();
    beat_t beat;
    if (sent_queue.size() == 0) begin
      fail($sformatf("output beat %h with no input beat outstanding", pix_out_data));
      return;
    end
    beat = sent_queue.pop_front();
    if ({pix_out_sof, pix_out_eol} !== beat[1:0])
      fail($sformatf("beat %0d of frame %0d: flags sof %b eol %b, sent sof %b eol %b", beat_index(beat),
                     beat_frame(beat), pix_out_sof, pix_out_eol, beat[1], beat[0]));
    for (int set = 0; set < SETS; set++)
      if (pix_out_data !== expected_beats[set][beat_index(beat)][71:0]) frame_sets[beat_frame(beat)][set] = 1'b0;
    frame_out[beat_frame(beat)]++;
  endfunction

  // Beats that a core reset discards leave their frames cut.
  function automatic void discard_in_flight();
    foreach (drive_queue[i]) frame_cut[beat_frame(drive_queue[i])] = 1;
    foreach (sent_queue[i]) frame_cut[beat_frame(sent_queue[i])] = 1;
    if (sent_queue.size() > 0) note($sformatf("core reset discards %0d beats in flight", sent_queue.size()));
    drive_queue.delete();
    sent_queue.delete();
  endfunction

  function automatic string sets_text(input logic [2:0] sets);
    string text;
    text = "";
    for (int set = 0; set < SETS; set++) begin
      if (!sets[set]) continue;
      if (text != "") text = {text, " and "};
      text = {text, set_name(set)};
    end
    if (text == "") text = "none of the sets";
    return text;
  endfunction

  function automatic void check_frame(input int frame, input string what);
    int set;
    set = frame_expected[frame];
    if (frame_cut[frame]) begin
      check(frame_sets[frame][set] === 1'b1,
            $sformatf("%s (frame %0d, cut by the reset after %0d of %0d beats out): every beat out matches %s, matches %s",
                      what, frame, frame_out[frame], frame_length[frame], set_name(set), sets_text(frame_sets[frame])));
      return;
    end
    if (frame_out[frame] != frame_length[frame]) begin
      fail($sformatf("%s (frame %0d): %0d of %0d beats left the block", what, frame, frame_out[frame],
                     frame_length[frame]));
      return;
    end
    check(frame_sets[frame] == 3'(1 << set),
          $sformatf("%s (frame %0d, %0d beats): uses %s alone, matches %s", what, frame, frame_length[frame],
                    set_name(set), sets_text(frame_sets[frame])));
  endfunction

  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while ((drive_queue.size() > 0 || sent_queue.size() > 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (drive_queue.size() > 0 || sent_queue.size() > 0)
      fail($sformatf("%s: %0d beats not taken at the input and %0d not out after %0d core cycles", what,
                     drive_queue.size(), sent_queue.size(), limit));
  endtask

  // Both ports are decided at the falling edge for the rising edge that follows.
  initial begin : pixel_process
    beat_t head;
    forever begin
      @(negedge core_clk);

      // input
      if (drive_queue.size() > 0) begin
        head = drive_queue[0];
        pix_in_valid = 1'b1;
        pix_in_data = input_beats[beat_index(head)][71:0];
        pix_in_sof = head[1];
        pix_in_eol = head[0];
        if (pix_in_ready === 1'b1) begin
          void'(drive_queue.pop_front());
          sent_queue.push_back(head);
          frame_in[beat_frame(head)]++;
          frame_last_input[beat_frame(head)] = core_cycle + 1;
          if (head[1] && beat_frame(head) == stall_frame) begin
            stall_countdown = STALL_DELAY;
            stall_frame = -1;
          end
        end
      end else begin
        pix_in_valid = 1'b0;
        pix_in_data = {$urandom, $urandom, $urandom};
        pix_in_sof = $urandom;
        pix_in_eol = $urandom;
      end

      // output stall
      if (stall_countdown == 0) begin
        out_ready = 1'b0;
        stalled = 1;
        stall_countdown = -1;
      end else if (stall_countdown > 0) begin
        stall_countdown--;
      end

      // output
      pix_out_ready = out_ready;
      if (pix_out_valid === 1'b1 && out_ready) take_output();
    end
  end

  // RING MASTER
  // Bytes go out at the falling edge of ring_clk and are logged by the index of
  // that edge, so a forwarded byte shows FORWARD_DELAY entries later.
  logic [25:0] ring_queue[$];            // frame number, first byte, strobe, byte
  logic [8:0]  ring_out_log [RING_LOG];
  longint      frame_start [RECORDS];
  int          frames_sent = 0;
  logic [7:0]  frame_bytes[$];
  logic [7:0]  reply_bytes[$];

  initial begin : ring_process
    logic [25:0] entry;
    longint index;
    forever begin
      @(negedge ring_clk);
      index = ring_cycle;
      ring_out_log[index % RING_LOG] = {ring_out_frame === 1'b1, ring_out_data};
      if (ring_queue.size() > 0) begin
        entry = ring_queue.pop_front();
        ring_in_frame = entry[8];
        ring_in_data = entry[8] ? entry[7:0] : 8'($urandom);
        if (entry[9]) frame_start[entry[25:10] % RECORDS] = index;
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'($urandom);
      end
    end
  end

  function automatic void build_register(input logic [7:0] command, input logic [7:0] address,
                                         input logic [31:0] value);
    frame_bytes.delete();
    frame_bytes.push_back(8'h00);
    frame_bytes.push_back(command);
    frame_bytes.push_back(8'd5);
    frame_bytes.push_back(8'd0);
    frame_bytes.push_back(address);
    for (int i = 0; i < 4; i++) frame_bytes.push_back(value[8 * i +: 8]);
    frame_bytes.push_back(8'h00);
  endfunction

  // Frames of the memory test procedure, byte for byte.
  function automatic void build_step(input int step);
    case (step)
      STEP_RUN_OFF: build_register(COMMAND_WRITE, 8'h01, 32'h0000_0000);
      STEP_CLEAR: build_register(COMMAND_WRITE, 8'h07, 32'h0000_004e);
      STEP_START: build_register(COMMAND_WRITE, 8'h08, 32'h0000_0001);
      STEP_POLL: build_register(COMMAND_READ, 8'h06, 32'h0000_0000);
      default: build_register(COMMAND_READ, 8'h09, 32'h0000_0000);
    endcase
  endfunction

  function automatic int ring_send();
    int id;
    id = frames_sent;
    frames_sent++;
    frame_start[id % RECORDS] = -1;
    foreach (frame_bytes[i]) ring_queue.push_back({16'(id), i == 0, 1'b1, frame_bytes[i]});
    ring_queue.push_back({16'(id), 1'b0, 1'b0, 8'h00});
    return id;
  endfunction

  // The forwarded frame, FORWARD_DELAY ring cycles behind its input.
  task automatic ring_reply(input int id, input int length);
    longint start;
    logic [8:0] sample;
    while (frame_start[id % RECORDS] < 0) @(negedge ring_clk);
    start = frame_start[id % RECORDS];
    while (ring_cycle <= start + FORWARD_DELAY + length) @(negedge ring_clk);
    @(negedge ring_clk);
    reply_bytes.delete();
    for (int i = 0; i < length; i++) begin
      sample = ring_out_log[(start + FORWARD_DELAY + i) % RING_LOG];
      if (!sample[8]) begin
        fail($sformatf("ring frame %0d: ring_out ended after %0d of %0d bytes", id, i, length));
        while (reply_bytes.size() < length) reply_bytes.push_back(8'h00);
        return;
      end
      reply_bytes.push_back(sample[7:0]);
    end
  endtask

  task automatic ring_access(output logic [7:0] status, output logic [31:0] value);
    int id;
    id = ring_send();
    ring_reply(id, 10);
    status = reply_bytes[9];
    value = {reply_bytes[8], reply_bytes[7], reply_bytes[6], reply_bytes[5]};
  endtask

  // ACK alone, or ACK and LOST where the sticky flag may be set.
  function automatic void check_close(input string what, input logic [7:0] status, input bit lost_allowed);
    logic [7:0] allowed;
    allowed = CLOSE_ACK | (lost_allowed ? CLOSE_LOST : 8'h00);
    if ((status & CLOSE_ACK) == 0 || (status & ~allowed) != 0)
      fail($sformatf("%s: closing status %h, expected %h%s", what, status, CLOSE_ACK,
                     lost_allowed ? " with or without LOST" : ""));
  endfunction

  task automatic register_write(input logic [7:0] address, input logic [31:0] value, input string what,
                                input bit lost_allowed = 1);
    logic [7:0] status;
    logic [31:0] echo;
    build_register(COMMAND_WRITE, address, value);
    ring_access(status, echo);
    check_close(what, status, lost_allowed);
  endtask

  // Every STATUS read must give one of the documented memory test codes.
  function automatic void check_code(input logic [31:0] status, input string what);
    logic [3:0] code;
    code = status[7:4];
    if (code[1] && (code[3] || (!code[2] && code[0])))
      fail($sformatf("%s: STATUS %h, memory test code %b is not in the table of codes", what, status, code));
  endfunction

  logic [31:0] status_seen = '0;        // OR of every STATUS read since it was last cleared

  task automatic read_status(output logic [31:0] status, input string what);
    logic [7:0] close;
    build_step(STEP_POLL);
    ring_access(close, status);
    check_close(what, close, 1);
    check_code(status, what);
    status_seen |= status;
  endtask

  task automatic write_set(input int set, input string what);
    register_write(REGISTER_EXPONENT, parameter_sets[set][0], {what, ": EXPONENT"});
    register_write(REGISTER_RESCALE, parameter_sets[set][1], {what, ": RESCALE"});
    register_write(REGISTER_OPTIONS, parameter_sets[set][2], {what, ": OPTIONS"});
  endtask

  // Polls STATUS until the masked bits read value, and returns the last read.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit_ring,
                             input string what, output logic [31:0] status);
    longint deadline;
    deadline = ring_cycle + limit_ring;
    forever begin
      read_status(status, what);
      if ((status & mask) == value) break;
      if (ring_cycle > deadline) begin
        fail($sformatf("%s: STATUS %h after %0d ring cycles, waiting for %h under mask %h", what, status,
                       limit_ring, value, mask));
        break;
      end
    end
  endtask

  // RESETS
  // core_rst_n falls now and rises once the given number of core edges have sampled it low.
  task automatic core_reset_pulse(input int cycles);
    core_rst_n = 1'b0;
    drive_queue.delete();
    repeat (cycles) @(posedge core_clk);
    #(0.3 * CORE_PERIOD);
    core_rst_n = 1'b1;
    discard_in_flight();
  endtask

  // BRING-UP
  // The tables go straight into the macro models. A load by bursts takes
  // 26 us of simulated time, about 80 s on Icarus, and no case here needs it.
  task automatic load_tables();
    for (int entry = 0; entry < 256; entry++) begin
      dut.u_lane0.u_decode_r.u_ram.u_macro.u_model.memory[entry] = table_image[CURVE_DECODE][entry][33:0];
      dut.u_lane0.u_decode_g.u_ram.u_macro.u_model.memory[entry] = table_image[CURVE_DECODE][entry][33:0];
      dut.u_lane0.u_decode_b.u_ram.u_macro.u_model.memory[entry] = table_image[CURVE_DECODE][entry][33:0];
      dut.u_lane1.u_decode_r.u_ram.u_macro.u_model.memory[entry] = table_image[CURVE_DECODE][entry][33:0];
      dut.u_lane1.u_decode_g.u_ram.u_macro.u_model.memory[entry] = table_image[CURVE_DECODE][entry][33:0];
      dut.u_lane1.u_decode_b.u_ram.u_macro.u_model.memory[entry] = table_image[CURVE_DECODE][entry][33:0];
      dut.u_lane0.u_encode_r.u_ram.u_macro.u_model.memory[entry] = table_image[CURVE_ENCODE][entry][31:0];
      dut.u_lane0.u_encode_g.u_ram.u_macro.u_model.memory[entry] = table_image[CURVE_ENCODE][entry][31:0];
      dut.u_lane0.u_encode_b.u_ram.u_macro.u_model.memory[entry] = table_image[CURVE_ENCODE][entry][31:0];
      dut.u_lane1.u_encode_r.u_ram.u_macro.u_model.memory[entry] = table_image[CURVE_ENCODE][entry][31:0];
      dut.u_lane1.u_encode_g.u_ram.u_macro.u_model.memory[entry] = table_image[CURVE_ENCODE][entry][31:0];
      dut.u_lane1.u_encode_b.u_ram.u_macro.u_model.memory[entry] = table_image[CURVE_ENCODE][entry][31:0];
    end
    for (int entry = 0; entry < 64; entry++) begin
      dut.u_lane0.u_gain.u_log2_ram.u_macro.u_model.memory[entry] = table_image[CURVE_LOG2][entry][27:0];
      dut.u_lane1.u_gain.u_log2_ram.u_macro.u_model.memory[entry] = table_image[CURVE_LOG2][entry][27:0];
      dut.u_lane0.u_gain.u_exp2_ram.u_macro.u_model.memory[entry] = table_image[CURVE_EXP2][entry][27:0];
      dut.u_lane1.u_gain.u_exp2_ram.u_macro.u_model.memory[entry] = table_image[CURVE_EXP2][entry][27:0];
    end
  endtask

  task automatic bring_up();
    logic [31:0] status;
    int first;
    scene = "bring-up";
    fork
      begin
        repeat (CORE_RESET_CYCLES + 4) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES + 2) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (8) @(negedge ring_clk);
    register_write(REGISTER_CLEAR, STICKY_FLAGS, "clear the sticky flags");
    read_status(status, "STATUS after CLEAR");
    check(status == 32'h0, $sformatf("STATUS after the first CLEAR reads 0, reads %h", status));

    load_tables();

    write_set(FIRST_SET, "first set");
    register_write(REGISTER_COMMIT, 32'h1, "first commit");
    wait_status(STATUS_COMMIT_PENDING, 32'h0, 100, "first commit", status);
    register_write(REGISTER_CONTROL, 32'h1, "RUN on");
    first = queue_frame(64, FIRST_SET, 1);
    wait_drained(400, "first frame");
    check_frame(first, "first frame");
  endtask

  // C-1 MEMORY TEST START DURING A CORE RESET
  // The start frame's closing byte is captured lead core cycles after
  // core_rst_n falls, with RUN at 1 and beats flowing into the reset.
  task automatic start_in_core_reset(input int lead, input int length);
    logic [7:0] close;
    logic [31:0] status;
    int cut_frame;
    int after_first;
    int after_second;
    longint released;
    int id;
    scene = $sformatf("C-1, start captured %0d core cycles after core_rst_n falls, reset of %0d cycles", lead, length);

    status_seen = '0;
    cut_frame = queue_frame(400, FIRST_SET, 1);
    while (frame_in[cut_frame] < 60) @(negedge core_clk);

    // The start's status byte is driven at the tenth falling ring edge
    // from here and captured half a ring period later.
    @(posedge ring_clk);
    build_step(STEP_START);
    fork
      begin
        id = ring_send();
        ring_reply(id, 10);
      end
      begin
        #(10.0 * RING_PERIOD - real'(lead) * CORE_PERIOD);
        core_reset_pulse(length);
        released = core_cycle;
        after_first = queue_frame(64, FIRST_SET, 1);
        after_second = queue_frame(64, FIRST_SET, 1);
      end
    join
    close = reply_bytes[9];
    check((close & ~CLOSE_LOST) == CLOSE_ACK,
          $sformatf("start frame closes with ACK, LOST allowed, no other bit, closes %h", close));

    // the answer crosses back once the core is out of reset
    wait_status(STATUS_BIST_PENDING, 32'h0, 200, "start during a core reset", status);
    check(status[7:4] == CODE_REFUSED && (status & (STATUS_LOST | STATUS_COMMIT_PENDING)) == STATUS_LOST,
          $sformatf("STATUS after the reset reads code 0100 (refused) with LOST and no COMMIT_PENDING, reads %h",
                    status));

    // a test started at r+3 would hold the input for 2,560 cycles and zero every table
    wait_drained(400, "frames queued as the reset ends");
    if (frame_in[after_first] + frame_in[after_second] < 128)
      check(1'b0, $sformatf("only %0d of the 128 beats queued at the end of the reset were taken",
                            frame_in[after_first] + frame_in[after_second]));
    else
      check(frame_last_input[after_second] <= released + 1 + 200,
            $sformatf("128 beats queued at the end of the reset are taken within 200 core cycles, last at edge r+%0d",
                      frame_last_input[after_second] - released - 1));
    check_frame(cut_frame, "frame cut by the reset");
    check_frame(after_first, "first frame after the reset");
    check_frame(after_second, "second frame after the reset");

    read_status(status, "STATUS after the frames");
    check(status[7:4] == CODE_REFUSED && (status_seen & (STATUS_BIST_BUSY | STATUS_BIST_DONE)) == 0,
          $sformatf("no read showed BIST_BUSY or BIST_DONE, and STATUS still reads code 0100, reads %h", status));
    register_write(REGISTER_CLEAR, STICKY_FLAGS, "clear LOST and BIST_REFUSED");
    read_status(status, "STATUS after CLEAR");
    if ((status & STICKY_FLAGS) != 0) fail($sformatf("STATUS %h after CLEAR", status));
  endtask

  task automatic test_start_in_core_reset();
    int leads [8] = '{0, 3, 6, 9, 12, 13, 14, 15};
    foreach (leads[i]) start_in_core_reset(leads[i], CORE_RESET_CYCLES);
    start_in_core_reset(30, 48);
  endtask

  // C-3 RING RESET AT A COMMIT WAITING FOR ITS TAGGED BEAT
  // The pending bank is read only to report which way the race went.
  function automatic bit bank_holds(input int set);
    return dut.u_params.pending_exponent === parameter_sets[set][0][15:0] &&
           dut.u_params.pending_rescale === parameter_sets[set][1][23:0] &&
           dut.u_params.pending_options === parameter_sets[set][2][1:0];
  endfunction

  int commits_made = 0;
  int commits_dropped = 0;

  task automatic ring_reset_at_waiting_commit(input int offset, input bit new_set, inout int current);
    logic [31:0] status;
    logic [7:0] close;
    int tagged_set;
    int waiting_set;
    int final_set;
    int filler;
    int held;
    int after_first;
    int after_second;
    int id;
    bit made;
    tagged_set = (current + 1) % SETS;
    waiting_set = (current + 2) % SETS;
    final_set = new_set ? current : waiting_set;
    scene = $sformatf("C-3, ring reset %0d core cycles after the stall ends, COMMIT again", offset);
    if (new_set) scene = $sformatf("C-3, ring reset %0d core cycles after the stall ends, new shadows then COMMIT", offset);

    // commit of the set for the held frame, copied while the stream is idle
    write_set(tagged_set, "set of the held frame");
    register_write(REGISTER_COMMIT, 32'h1, "commit of the held frame's set");
    wait_status(STATUS_COMMIT_PENDING, 32'h0, 100, "commit of the held frame's set", status);

    // filler beats ahead of the held SOF, so that the lane stops with the tagged beat inside
    filler = queue_frame(40, current, 0);
    held = queue_frame(160, tagged_set, 1);
    stall_frame = held;
    while (!stalled) @(negedge core_clk);
    repeat (20) @(negedge core_clk);

    write_set(waiting_set, "set of the waiting commit");
    register_write(REGISTER_COMMIT, 32'h1, "waiting commit");
    read_status(status, "STATUS with the commit waiting");
    check((status & STATUS_COMMIT_PENDING) != 0,
          $sformatf("commit during the stall waits for the tagged beat: COMMIT_PENDING reads 1, STATUS %h", status));

    // stall released at a fixed point, ring reset offset core cycles from it
    @(negedge core_clk);
    if (ring_queue.size() != 0) fail("ring frames still queued before the ring reset");
    fork
      begin
        #(40.1 * CORE_PERIOD);
        out_ready = 1'b1;
        stalled = 0;
      end
      begin
        #((real'(offset) + 40.1) * CORE_PERIOD);
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);

        // the first read starts at the edge that first samples ring_rst_n high
        build_step(STEP_POLL);
        id = ring_send();
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_reply(id, 10);
      end
    join
    close = reply_bytes[9];
    status = {reply_bytes[8], reply_bytes[7], reply_bytes[6], reply_bytes[5]};
    check_code(status, "first read after the ring reset");
    check((close & ~CLOSE_LOST) == CLOSE_ACK,
          $sformatf("first read after the ring reset is answered with ACK, closes %h", close));
    check(status == STATUS_LOST,
          $sformatf("first read after the ring reset: COMMIT_PENDING 0 and LOST alone, STATUS %h", status));
    made = bank_holds(waiting_set);
    if (made) begin
      commits_made++;
      note("waiting commit was made before the reset took effect");
    end else begin
      commits_dropped++;
      note("waiting commit was not made before the reset took effect");
    end
    if (!made && !bank_holds(tagged_set)) fail("pending bank holds neither the held frame's set nor the waiting one");

    // the master's recovery, at once
    if (new_set) write_set(final_set, "shadows after the ring reset");
    register_write(REGISTER_COMMIT, 32'h1, "COMMIT after the ring reset");
    wait_status(STATUS_COMMIT_PENDING, 32'h0, 200, "COMMIT after the ring reset", status);
    register_write(REGISTER_CONTROL, 32'h1, "RUN on after the ring reset");
    after_first = queue_frame(64, final_set, 1);
    after_second = queue_frame(64, final_set, 1);
    wait_drained(1200, "frames after the ring reset");
    check_frame(filler, "filler beats ahead of the held frame");
    check_frame(held, "held frame, tagged before the waiting commit");
    check_frame(after_first, $sformatf("first frame after the COMMIT written again (%s)", set_name(final_set)));
    check_frame(after_second, "second frame after the COMMIT written again");
    register_write(REGISTER_CLEAR, STATUS_LOST, "clear LOST");
    current = final_set;
  endtask

  task automatic test_ring_reset_at_commit();
    int offsets [12] = '{-21, -9, -3, -1, 0, 1, 2, 3, 4, 6, 15, 36};
    int current;
    int count;
    current = FIRST_SET;
    count = 0;
    foreach (offsets[i]) begin
      ring_reset_at_waiting_commit(offsets[i], count % 2, current);
      count++;
    end
    scene = "C-3";
    note($sformatf("waiting commit made in %0d and not made in %0d of %0d ring resets", commits_made,
                   commits_dropped, count));
  endtask

  // C-2 CORE RESET BETWEEN THE END OF A TEST AND ITS RESULTS
  // A stuck bit in two macros makes the real results differ from the zeros
  // that a core reset leaves.
  localparam logic [15:0] PLANTED_FAILS = 16'h0840;   // lane 0 encode G, lane 1 log2

  task automatic plant_faults();
    dut.u_lane0.u_encode_g.u_ram.u_macro.u_model.stuck_mask = 32'h0000_0100;
    dut.u_lane1.u_gain.u_log2_ram.u_macro.u_model.stuck_mask = 28'h000_0020;
  endtask

  task automatic procedure_step(input int step, output logic [7:0] close, output logic [31:0] value);
    build_step(step);
    ring_access(close, value);
  endtask

  // Steps 1 to 4 of the procedure, with the lane already empty.
  task automatic run_until_done(input string what);
    logic [7:0] close;
    logic [31:0] value;
    longint deadline;
    procedure_step(STEP_RUN_OFF, close, value);
    check_close({what, ": RUN off"}, close, 1);
    procedure_step(STEP_CLEAR, close, value);
    check_close({what, ": clear"}, close, 1);
    procedure_step(STEP_START, close, value);
    check_close({what, ": start"}, close, 0);
    deadline = ring_cycle + int'(2.0 * MBIST_LIMIT * CORE_PERIOD / RING_PERIOD);
    forever begin
      procedure_step(STEP_POLL, close, value);
      check_code(value, {what, ": poll"});
      if (value[7:4] == CODE_DONE) break;
      if (value[6] || ring_cycle > deadline) begin
        fail($sformatf("%s: STATUS %h, no end of test", what, value));
        break;
      end
    end
  endtask

  task automatic results_without_reset(input string what);
    logic [7:0] close;
    logic [31:0] value;
    run_until_done(what);
    procedure_step(STEP_RESULTS, close, value);
    check(close == CLOSE_ACK && value == {16'h0, PLANTED_FAILS},
          $sformatf("%s: results frame closes %h with BIST_FAIL %h, expected 01 with %h", what, close, value,
                    PLANTED_FAILS));
  endtask

  // core_rst_n falls offset core cycles after the ring edge that captures
  // the results frame's first byte.
  task automatic reset_before_results(input int offset);
    logic [7:0] close;
    logic [31:0] value;
    logic [31:0] status;
    int id;
    scene = $sformatf("C-2, core reset falls %0d core cycles from the results frame's first byte", offset);
    run_until_done("test before the reset");

    @(posedge ring_clk);
    fork
      begin
        repeat (16) @(posedge ring_clk);
        build_step(STEP_RESULTS);
        id = ring_send();
        ring_reply(id, 10);
      end
      begin
        #(17.0 * RING_PERIOD + real'(offset) * CORE_PERIOD);
        core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
    close = reply_bytes[9];
    value = {reply_bytes[8], reply_bytes[7], reply_bytes[6], reply_bytes[5]};
    check(close == (CLOSE_ACK | CLOSE_LOST),
          $sformatf("results frame closes 09 (LOST), so the results are not taken: closes %h, BIST_FAIL %h", close,
                    value));
    if ((close & CLOSE_LOST) == 0 && value != {16'h0, PLANTED_FAILS})
      fail($sformatf("results frame closes without LOST and BIST_FAIL %h misses the planted fails %h", value,
                     PLANTED_FAILS));

    read_status(status, "STATUS after the results");
    check(status[7:4] == CODE_IDLE && (status & STATUS_LOST) != 0,
          $sformatf("STATUS after the reset reads code 0000 with LOST, reads %h", status));
    procedure_step(STEP_RESULTS, close, value);
    check(value == 32'h0, $sformatf("BIST_FAIL reads 0 while BIST_DONE is 0, reads %h", value));
  endtask

  task automatic test_reset_before_results();
    logic [7:0] close;
    logic [31:0] value;
    int offsets [6] = '{-40, -12, 0, 9, 14, 19};
    scene = "C-2, procedure with no reset";

    // the lane empties before the first start
    procedure_step(STEP_RUN_OFF, close, value);
    check_close("RUN off", close, 1);
    wait_drained(200, "beats before the memory tests");

    plant_faults();
    results_without_reset("test with no reset");
    foreach (offsets[i]) reset_before_results(offsets[i]);
    scene = "C-2, procedure run again after the last reset";
    results_without_reset("test run again");
  endtask

  // RUN
  initial begin
    read_cases();
    bring_up();
    test_start_in_core_reset();
    test_ring_reset_at_commit();
    test_reset_before_results();
    scene = "end";
    if (errors == 0) $display("UNIT PASS reset_cases_tb: C-1, C-2 and C-3, %0d checks", checks);
    else $display("UNIT FAIL reset_cases_tb: %0d errors in %0d checks, first: %s", errors, checks, first_error);
    $finish;
  end

  initial begin
    #1ms;
    $display("UNIT FAIL reset_cases_tb: time-out");
    $finish;
  end

endmodule
