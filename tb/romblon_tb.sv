`timescale 1ns/1ps

module romblon_tb;

  // LIMITS AND FORMATS
  localparam int BEATS = 512;
  localparam int PORT_LATENCY = 28;
  localparam int LATENCY_LIMIT = 34;
  localparam int FORWARD_DELAY = 3;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int MBIST_LIMIT = 4000;
  localparam int MBIST_OPERATIONS = 2560;
  localparam int RING_LOG = 65536;
  localparam int RECORDS = 4096;
  localparam int MINI_FRAME = 32;
  localparam int OUTPUT_BEATS = 4;                 // output port register and three buffer entries
  localparam int COMMIT_SETTLE_RING = 4;           // request after the commit frame, with margin
  localparam int COMMIT_SETTLE_CORE = 80;          // synchronizer and tag wait, stalls included

  // run time-out, 400 us at 1.0 ns
  localparam int WATCHDOG_RING = 40000;
  localparam int WATCHDOG_CORE = 200000;

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] COMMAND_BURST = 8'h03;

  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_EXPONENT = 8'h02;
  localparam logic [7:0] REGISTER_RESCALE = 8'h03;
  localparam logic [7:0] REGISTER_OPTIONS = 8'h04;
  localparam logic [7:0] REGISTER_COMMIT = 8'h05;
  localparam logic [7:0] REGISTER_STATUS = 8'h06;
  localparam logic [7:0] REGISTER_CLEAR = 8'h07;
  localparam logic [7:0] REGISTER_BIST = 8'h08;
  localparam logic [7:0] REGISTER_BIST_FAIL = 8'h09;

  // bits that the shadow registers hold, the rest read as 0
  localparam logic [31:0] EXPONENT_BITS = 32'h0000_ffff;
  localparam logic [31:0] RESCALE_BITS = 32'h00ff_ffff;
  localparam logic [31:0] OPTIONS_BITS = 32'h0000_0003;

  // closing status byte
  localparam logic [7:0] CLOSE_ACK = 8'h01;
  localparam logic [7:0] CLOSE_REFUSED = 8'h02;
  localparam logic [7:0] CLOSE_OVERRUN = 8'h04;
  localparam logic [7:0] CLOSE_LOST = 8'h08;
  localparam logic [7:0] CLOSE_TABLE_REFUSED = 8'h10;
  localparam logic [7:0] CLOSE_ERROR = 8'h20;
  localparam logic [7:0] CLOSE_LENGTH = 8'h40;

  // STATUS register
  localparam logic [31:0] STATUS_COMMIT_PENDING = 32'h01;
  localparam logic [31:0] STATUS_OVERRUN = 32'h02;
  localparam logic [31:0] STATUS_LOST = 32'h04;
  localparam logic [31:0] STATUS_TABLE_REFUSED = 32'h08;
  localparam logic [31:0] STATUS_BIST_BUSY = 32'h10;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h20;
  localparam logic [31:0] STATUS_BIST_REFUSED = 32'h40;
  localparam logic [31:0] STATUS_BIST_PENDING = 32'h80;
  localparam logic [31:0] STICKY_FLAGS = 32'h4e;

  // BIST access frames, byte for byte as the table in the interface note
  // (section Memory test over the ring) gives them, so a change goes into both.
  localparam int ACCESS_RUN_OFF = 0;
  localparam int ACCESS_CLEAR = 1;
  localparam int ACCESS_START = 2;
  localparam int ACCESS_POLL = 3;
  localparam int ACCESS_RESULTS = 4;
  localparam int ACCESS_RUN_ON = 5;
  localparam logic [79:0] ACCESS_FRAMES [6] = '{
    80'h00_01_05_00_01_00_00_00_00_00,
    80'h00_01_05_00_07_4e_00_00_00_00,
    80'h00_01_05_00_08_01_00_00_00_00,
    80'h00_02_05_00_06_00_00_00_00_00,
    80'h00_02_05_00_09_00_00_00_00_00,
    80'h00_01_05_00_01_01_00_00_00_00
  };

  localparam int CURVE_DECODE = 0;
  localparam int CURVE_LOG2 = 1;
  localparam int CURVE_EXP2 = 2;
  localparam int CURVE_ENCODE = 3;

  localparam int WORDS_IMAGE = 0;
  localparam int WORDS_CORRUPT = 1;
  localparam int WORDS_NOISY = 2;

  // RUN CONTROL
  string  test_name = "workload";
  string  case_override = "";
  string  stuck_macro = "";
  int     stuck_bit = -1;
  int     seed = 1;
  int     error_count = 0;
  string  first_error = "";
  int unsigned random_state = 32'h2545_f491;

  // CLOCKS AND PORTS
  real    core_period = 1.0;
  real    ring_period = 5.0;
  real    ring_phase = 0.0;
  real    core_low = 0.5;
  real    core_high = 0.5;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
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
  logic [7:0]  ring_in_data = 8'h00;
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

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // CASE DATA
  logic [75:0] input_beats [BEATS];
  logic [75:0] expected_primary [BEATS];
  logic [75:0] expected_alternate [BEATS];
  logic [75:0] beat_scratch [BEATS];
  logic [39:0] table_scratch [256];
  logic [35:0] parameter_scratch [3];
  logic [39:0] table_image [4][256];
  logic [39:0] table_loaded [4][256];
  bit          table_loaded_valid [4];
  logic [31:0] parameter_sets [2][3];
  string       primary_case = "";
  string       alternate_case = "";

  // PIXEL STREAMS
  typedef struct packed {
    logic [15:0] frame;
    logic [9:0]  index;
    logic        swap;      // the two pixels exchange lanes
    logic        sof;
    logic        eol;
  } beat_t;

  typedef struct packed {
    beat_t  beat;
    longint edge_index;
    longint time_ps;
  } transfer_t;

  typedef enum int {VALID_ALWAYS, VALID_RANDOM, VALID_PERIODIC} valid_mode_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_TOGGLE, READY_STALLS, READY_FRAME_STALL} ready_mode_t;
  typedef enum int {CHECK_PRIMARY, CHECK_FRAMES, CHECK_RECORD} check_mode_t;

  beat_t       drive_queue[$];
  transfer_t   sent_queue[$];
  valid_mode_t valid_mode = VALID_ALWAYS;
  int          valid_percent = 100;
  int          valid_period = 40;         // one idle input cycle in this many
  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 50;
  int          stall_permille = 4;
  int          stall_shortest = 20;
  int          stall_longest = 300;
  int          stall_left = 0;
  bit          toggle_state = 0;
  bit          frame_stall_done = 0;
  int          input_sof_stall = 0;       // ready low for this many cycles from an SOF taken at the input
  int          hold_on_frame = -1;        // ready held low from the input transfer of this frame's SOF
  bit          driver_paused = 0;
  bit          pixel_enabled = 0;
  bit          input_closed = 0;          // pix_in_ready must be low
  check_mode_t check_mode = CHECK_PRIMARY;
  bit          latency_check = 0;
  int          next_frame = 0;
  longint      frame_sof_ps [RECORDS];
  longint      frame_sof_edge [RECORDS];   // edge that transfers the SOF at the input
  bit          mismatch_seen [BEATS];

  // statistics
  longint stat_inputs = 0;
  longint stat_outputs = 0;
  longint stat_first_input_ps = -1;
  longint stat_first_output_edge = -1;
  longint stat_last_output_edge = -1;
  longint stat_last_output_ps = -1;
  int     stat_latency_min = 0;
  int     stat_latency_max = 0;

  // core reset bookkeeping
  longint core_reset_assert = 0;
  longint core_reset_release = -100;
  longint input_edge = -1;                // last edge that took a beat at the input
  longint output_edge = -1;               // last edge that took a beat at the output
  longint first_input_edge = -1;          // first edge that took a beat after the core reset ended

  // frame checks against two parameter sets
  int     commit_set[$];
  longint commit_written[$];
  bit     commit_uncertain[$];
  int     commit_floor = -1;
  int     last_commit_used = -1;
  int     last_frame_set = -1;
  int     shadow_set = -1;
  int     open_frame = -1;
  bit     open_primary = 0;
  bit     open_alternate = 0;
  int     open_beats = 0;
  int     open_first_primary_miss = -1;
  int     open_first_alternate_miss = -1;
  int     frames_checked = 0;

  // RING
  typedef struct packed {
    logic [15:0] id;
    logic        first;
    logic        frame;
    logic [7:0]  data;
  } ring_byte_t;

  ring_byte_t ring_tx_queue[$];
  logic [8:0] ring_in_log [RING_LOG];
  logic [8:0] ring_out_log [RING_LOG];
  longint     ring_edge_ps [RING_LOG];
  longint     ring_logged = 0;          // last negedge index in the logs
  longint     frame_start [RECORDS];
  int         frame_length [RECORDS];
  int         frame_count = 0;
  bit         ring_enabled = 0;
  longint     ring_reset_assert = 0;
  longint     ring_reset_release = -100;
  logic [7:0] frame_bytes[$];
  logic [7:0] reply_bytes[$];
  logic [7:0] reply_status;
  logic [31:0] reply_value;
  longint     reply_start;
  logic [39:0] burst_words[$];
  bit         burst_padding_random = 0;
  bit         lost_expected = 1;
  bit         lost_known = 0;

  longint     open_ps = -1;            // pix_in_ready seen to rise after a memory test

  // COMMITS
  int window_cursor = 0;
  string sweep_sets = "";   // per offset: n when frame X took the new set, o when the old one

  // PROCEDURES
  // Class methods are compiled once; Verilator would inline module tasks into every caller.
  class romblon_bench;

    // REPORTING
    function automatic void fail(input string reason);
      string line;
      line = $sformatf("%0d ns: %s", longint'($realtime), reason);
      error_count++;
      if (error_count == 1) first_error = line;
      $display("BENCH FAIL %s", line);
      $error("%s", line);
    endfunction

    function automatic void note(input string text);
      $display("%0d ns: %s", longint'($realtime), text);
    endfunction

    function automatic longint now_ps();
      return longint'($realtime * 1000.0);
    endfunction

    function automatic int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function automatic int random_below(input int limit);
      if (limit <= 1) return 0;
      return int'(random_word() % limit);
    endfunction

    function automatic logic [71:0] lanes(input logic [75:0] beat, input logic swap);
    return swap ? {beat[35:0], beat[71:36]} : beat[71:0];
  endfunction

  function automatic logic [71:0] random_data();
      return {random_word(), random_word(), random_word()};
    endfunction

    // CLOCK RATIO
    // Lengths that the ring sets are kept in ring cycles and converted by the two periods.
    function automatic int in_core_cycles(input real ring_cycles);
      return int'(ring_cycles * ring_period / core_period);
    endfunction

    function automatic int in_ring_cycles(input real core_cycles);
      return int'(core_cycles * core_period / ring_period);
    endfunction

    function automatic longint ring_span_ps(input int cycles);
      return longint'(real'(cycles) * ring_period * 1000.0);
    endfunction

    function automatic longint core_span_ps(input int cycles);
      return longint'(real'(cycles) * core_period * 1000.0);
    endfunction

    // core cycles between burst words at the fastest slot rate
    function automatic int word_slot();
      return in_core_cycles(8.0);
    endfunction

    // frame longer than a commit's register frames, 448 beats at 1.0 ns
    function automatic int commit_frame_beats();
      return in_core_cycles(89.6);
    endfunction

    // Input period with one idle cycle, drifting against the word slot by the smallest step of 3 or more that
    // shares no factor with it, so that the idle cycle meets the words at every offset. Revision 1's tokens
    // enter only at idle cycles, so the period is shorter than the slot where a longer one would leave more
    // than 2.5 of the 32 words of a burst waiting.
    function automatic int idle_period();
      int step;
      int a;
      int b;
      int t;
      step = 3;
      forever begin
        a = step;
        b = word_slot();
        while (b != 0) begin
          t = a % b;
          a = b;
          b = t;
        end
        if (a == 1) break;
        step += 1;
      end
      if (32.0 * real'(step) / real'(word_slot() + step) > 2.5) return word_slot() - step;
      return word_slot() + step;
    endfunction

    function automatic longint commit_settle_ps();
      return ring_span_ps(COMMIT_SETTLE_RING) + core_span_ps(COMMIT_SETTLE_CORE);
    endfunction

    // CASE FILES
    function automatic int table_size(input int curve);
      return (curve == CURVE_LOG2 || curve == CURVE_EXP2) ? 64 : 256;
    endfunction

    function automatic int table_width(input int curve);
      case (curve)
        CURVE_DECODE: return 34;
        CURVE_ENCODE: return 32;
        default: return 28;
      endcase
    endfunction

    function automatic logic [39:0] table_mask(input int curve);
      return (40'h1 << table_width(curve)) - 40'h1;
    endfunction

    function automatic bit file_exists(input string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("cannot open %s", path));
        return 0;
      end
      $fclose(handle);
      return 1;
    endfunction

    task automatic read_beat_file(input string path);
      foreach (beat_scratch[i]) beat_scratch[i] = {2'b10, 74'd0};
      if (!file_exists(path)) return;
      $readmemh(path, beat_scratch);
      foreach (beat_scratch[i]) begin
        if (beat_scratch[i][75:74] != 2'b00) begin
          fail($sformatf("%s: entry %0d missing or wider than 74 bits", path, i));
          return;
        end
      end
    endtask

    task automatic read_table_file(input string path, input int curve);
      foreach (table_scratch[i]) table_scratch[i] = 40'h80_0000_0000;
      if (!file_exists(path)) return;
      $readmemh(path, table_scratch);
      for (int i = 0; i < 256; i++) begin
        if (i < table_size(curve) && (table_scratch[i] & ~table_mask(curve)) != 0) begin
          fail($sformatf("%s: entry %0d missing or wider than %0d bits", path, i, table_width(curve)));
          return;
        end
        if (i >= table_size(curve) && table_scratch[i] != 40'h80_0000_0000) begin
          fail($sformatf("%s: more than %0d entries", path, table_size(curve)));
          return;
        end
        table_image[curve][i] = (i < table_size(curve)) ? table_scratch[i] : 40'h0;
      end
    endtask

    task automatic read_parameter_file(input string path, input int set);
      foreach (parameter_scratch[i]) parameter_scratch[i] = 36'h8_0000_0000;
      if (!file_exists(path)) return;
      $readmemh(path, parameter_scratch);
      foreach (parameter_scratch[i]) begin
        if (parameter_scratch[i][35:32] != 4'h0) begin
          fail($sformatf("%s: line %0d missing", path, i));
          return;
        end
        parameter_sets[set][i] = parameter_scratch[i][31:0];
      end
    endtask

    task automatic read_case(input string name);
      string folder;
      folder = {"tests/cases/", name, "/"};
      read_table_file({folder, "decode.hex"}, CURVE_DECODE);
      read_table_file({folder, "log2.hex"}, CURVE_LOG2);
      read_table_file({folder, "exp2.hex"}, CURVE_EXP2);
      read_table_file({folder, "encode.hex"}, CURVE_ENCODE);
      read_beat_file({folder, "input.hex"});
      input_beats = beat_scratch;
      read_beat_file({folder, "expected.hex"});
      expected_primary = beat_scratch;
      read_parameter_file({folder, "params.hex"}, 0);
      primary_case = name;
      note($sformatf("case %s: EXPONENT %h RESCALE %h OPTIONS %h", name,
                     parameter_sets[0][0], parameter_sets[0][1], parameter_sets[0][2]));
    endtask

    // The alternate set shares input and tables with the primary case.
    task automatic read_alternate(input string name);
      string folder;
      logic [39:0] saved [4][256];
      saved = table_image;
      folder = {"tests/cases/", name, "/"};
      read_beat_file({folder, "input.hex"});
      foreach (beat_scratch[i]) begin
        if (beat_scratch[i] != input_beats[i]) begin
          fail($sformatf("%s: input differs from %s at beat %0d", name, primary_case, i));
          break;
        end
      end
      read_beat_file({folder, "expected.hex"});
      expected_alternate = beat_scratch;
      read_table_file({folder, "decode.hex"}, CURVE_DECODE);
      read_table_file({folder, "log2.hex"}, CURVE_LOG2);
      read_table_file({folder, "exp2.hex"}, CURVE_EXP2);
      read_table_file({folder, "encode.hex"}, CURVE_ENCODE);
      if (table_image != saved) fail($sformatf("%s: tables differ from %s", name, primary_case));
      table_image = saved;
      read_parameter_file({folder, "params.hex"}, 1);
      alternate_case = name;
      note($sformatf("alternate %s: EXPONENT %h RESCALE %h OPTIONS %h", name,
                     parameter_sets[1][0], parameter_sets[1][1], parameter_sets[1][2]));
    endtask

    function automatic bit beat_uses_decode_entry(input int index, input int entry);
      for (int channel = 0; channel < 6; channel++) begin
        if (int'(input_beats[index][12 * channel + 4 +: 8]) == entry) return 1;
      end
      return 0;
    endfunction

    // SCOREBOARD
    function automatic void statistics_reset();
      stat_inputs = 0;
      stat_outputs = 0;
      stat_first_input_ps = -1;
      stat_first_output_edge = -1;
      stat_last_output_edge = -1;
      stat_last_output_ps = -1;
      stat_latency_min = 1 << 30;
      stat_latency_max = -1;
    endfunction

    // Edges s + 3 to r + 3, where s and r are the first edges that sample core_rst_n low and high again, take no
    // beat at either port. The cycle is the one before the edge.
    function automatic bit in_core_reset(input longint cycle);
      return cycle >= core_reset_assert + 3 && (core_rst_n === 1'b0 || cycle <= core_reset_release + 3);
    endfunction

    function automatic string reset_edge(input longint edge_index);
      if (core_rst_n === 1'b0 || edge_index <= core_reset_assert + 1)
        return $sformatf("s+%0d", edge_index - core_reset_assert - 1);
      return $sformatf("r+%0d", edge_index - core_reset_release - 1);
    endfunction

    function automatic bit near_core_reset(input longint cycle);
      return cycle >= core_reset_assert && (core_rst_n === 1'b0 || cycle <= core_reset_release + 4);
    endfunction

    function automatic void check_frame_set(input int frame, input int set);
      longint sof;
      int low;
      int high;
      int chosen;
      sof = frame_sof_ps[frame % RECORDS];
      low = -1;
      high = -1;
      chosen = -1;
      for (int i = 0; i < commit_set.size(); i++) begin
        if (commit_written[i] < sof) high = i;
        if (!commit_uncertain[i] && commit_written[i] + commit_settle_ps() < sof) low = i;
      end
      if (commit_floor > low) low = commit_floor;
      if (last_commit_used > low) low = last_commit_used;
      if (low < 0) low = 0;
      for (int i = low; i <= high; i++) begin
        if (commit_set[i] == set) begin
          chosen = i;
          break;
        end
      end
      if (chosen < 0)
        fail($sformatf("frame %0d (SOF in at %0d ps) used set %0d, but only commits %0d to %0d were possible",
                       frame, sof, set, low, high));
      else
        last_commit_used = chosen;
      last_frame_set = set;
    endfunction

    function automatic void close_frame();
      if (open_frame < 0) return;
      if (open_primary && open_alternate)
        fail($sformatf("frame %0d matches both parameter sets, so it tells nothing", open_frame));
      else if (!open_primary && !open_alternate)
        fail($sformatf("frame %0d of %0d beats matches neither parameter set (first misses: beat %0d of %s, beat %0d of %s)",
                       open_frame, open_beats, open_first_primary_miss, primary_case,
                       open_first_alternate_miss, alternate_case));
      else
        check_frame_set(open_frame, open_primary ? 0 : 1);
      frames_checked++;
      open_frame = -1;
    endfunction

    function automatic void scoreboard_flush();
      if (sent_queue.size() > 0) note($sformatf("core reset discards %0d beats in flight", sent_queue.size()));
      sent_queue.delete();
      open_frame = -1;
    endfunction

    function automatic void take_output();
      transfer_t sent;
      longint edge_index;
      int latency;
      logic [71:0] primary;
      logic [71:0] alternate;
      logic [1:0] flags;
      edge_index = core_cycle + 1;
      if (sent_queue.size() == 0) begin
        fail($sformatf("output beat %h (sof %b eol %b) with no input beat outstanding",
                       pix_out_data, pix_out_sof, pix_out_eol));
        return;
      end
      sent = sent_queue.pop_front();
      primary = lanes(expected_primary[sent.beat.index], sent.beat.swap);
      alternate = lanes(expected_alternate[sent.beat.index], sent.beat.swap);
      // beats driven with their own flags take them from expected.hex
      flags = {sent.beat.sof, sent.beat.eol};
      if (flags == input_beats[sent.beat.index][73:72]) flags = expected_primary[sent.beat.index][73:72];
      if ({pix_out_sof, pix_out_eol} !== flags)
        fail($sformatf("beat %0d of frame %0d: flags sof %b eol %b, expected sof %b eol %b",
                       sent.beat.index, sent.beat.frame, pix_out_sof, pix_out_eol, flags[1], flags[0]));
      case (check_mode)
        CHECK_PRIMARY: begin
          if (pix_out_data !== primary)
            fail($sformatf("beat %0d of %s: data %h, expected %h", sent.beat.index, primary_case, pix_out_data, primary));
        end
        CHECK_FRAMES: begin
          if (int'(sent.beat.frame) != open_frame) begin
            close_frame();
            open_frame = sent.beat.frame;
            open_primary = 1;
            open_alternate = 1;
            open_beats = 0;
            open_first_primary_miss = -1;
            open_first_alternate_miss = -1;
          end
          if (pix_out_data !== primary) begin
            if (open_primary) open_first_primary_miss = sent.beat.index;
            open_primary = 0;
          end
          if (pix_out_data !== alternate) begin
            if (open_alternate) open_first_alternate_miss = sent.beat.index;
            open_alternate = 0;
          end
          open_beats++;
        end
        default: begin
          if (pix_out_data !== primary) mismatch_seen[sent.beat.index] = 1;
        end
      endcase
      latency = int'(edge_index - sent.edge_index);
      if (latency < stat_latency_min) stat_latency_min = latency;
      if (latency > stat_latency_max) stat_latency_max = latency;
      if (latency_check && latency != PORT_LATENCY)
        fail($sformatf("beat %0d: latency %0d cycles with pix_out_ready high, expected %0d (limit %0d)",
                       sent.beat.index, latency, PORT_LATENCY, LATENCY_LIMIT));
      if (stat_first_output_edge < 0) stat_first_output_edge = edge_index;
      stat_last_output_edge = edge_index;
      stat_last_output_ps = now_ps() + longint'(core_period * 500.0);
      stat_outputs++;
      if (sent.beat.sof) frame_stall_done = 0;
    endfunction

    function automatic void record_input(input beat_t beat);
      transfer_t sent;
      sent.beat = beat;
      sent.edge_index = core_cycle + 1;
      sent.time_ps = now_ps() + longint'(core_period * 500.0);
      sent_queue.push_back(sent);
      if (beat.sof) begin
        frame_sof_ps[beat.frame % RECORDS] = sent.time_ps;
        frame_sof_edge[beat.frame % RECORDS] = sent.edge_index;
      end
      if (stat_first_input_ps < 0) stat_first_input_ps = sent.time_ps;
      stat_inputs++;
      if (beat.sof && int'(beat.frame) == hold_on_frame) begin
        ready_mode = READY_LOW;
        hold_on_frame = -1;
      end
      if (beat.sof && input_sof_stall > 0) stall_left = input_sof_stall;
    endfunction

    function automatic bit decide_ready();
      if (stall_left > 0) begin
        stall_left--;
        return 0;
      end
      case (ready_mode)
        READY_HIGH: return 1;
        READY_LOW: return 0;
        READY_RANDOM: return random_below(100) < ready_percent;
        READY_TOGGLE: begin
          toggle_state = !toggle_state;
          return toggle_state;
        end
        READY_STALLS: begin
          if (random_below(1000) < stall_permille) begin
            stall_left = stall_shortest + random_below(stall_longest - stall_shortest + 1) - 1;
            return 0;
          end
          return 1;
        end
        default: begin
          if (pix_out_valid === 1'b1 && pix_out_sof === 1'b1 && !frame_stall_done) begin
            frame_stall_done = 1;
            stall_left = random_below(40);
            return 0;
          end
          return 1;
        end
      endcase
    endfunction

    // STREAM CONTROL
    task automatic core_wait(input int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    // Beats of input.hex with their own flags; a new frame at each SOF.
    task automatic queue_case_stream(input bit swap = 0);
      @(posedge core_clk);
      append_case_stream(swap);
    endtask

    function automatic void append_case_stream(input bit swap);
      beat_t beat;
      for (int i = 0; i < BEATS; i++) begin
        if (input_beats[i][73] || i == 0) next_frame++;
        beat.frame = 16'(next_frame);
        beat.index = 10'(i);
        beat.swap = swap;
        beat.sof = input_beats[i][73];
        beat.eol = input_beats[i][72];
        drive_queue.push_back(beat);
      end
    endfunction

    // A frame of consecutive input beats, SOF on the first and EOL on the last.
    task automatic queue_frame(input int first, input int length, output int frame);
      beat_t beat;
      next_frame++;
      frame = next_frame;
      for (int i = 0; i < length; i++) begin
        beat.frame = 16'(frame);
        beat.index = 10'((first + i) % BEATS);
        beat.swap = frame[0];
        beat.sof = (i == 0);
        beat.eol = (i == length - 1);
        drive_queue.push_back(beat);
      end
    endtask

    // Beats of input.hex, with their own flags, that read none of count decode entries from first on.
    task automatic queue_beats_avoiding(input int first, input int count);
      beat_t beat;
      bit reads_entry;
      for (int i = 0; i < BEATS; i++) begin
        if (input_beats[i][73] || i == 0) next_frame++;
        reads_entry = 0;
        for (int k = 0; k < count; k++) reads_entry |= beat_uses_decode_entry(i, (first + k) % 256);
        if (reads_entry) continue;
        beat.frame = 16'(next_frame);
        beat.index = 10'(i);
        beat.swap = 0;
        beat.sof = input_beats[i][73];
        beat.eol = input_beats[i][72];
        drive_queue.push_back(beat);
      end
    endtask

    task automatic wait_drained(input int limit, input string what);
      int waited;
      waited = 0;
      while ((drive_queue.size() > 0 || sent_queue.size() > 0) && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (drive_queue.size() > 0 || sent_queue.size() > 0)
        fail($sformatf("%s: %0d beats not taken at the input and %0d never left after %0d cycles", what,
                       drive_queue.size(), sent_queue.size(), limit));
      core_wait(2);
      if (check_mode == CHECK_FRAMES) close_frame();
    endtask

    task automatic wait_inputs(input longint count);
      longint target;
      target = stat_inputs + count;
      while (stat_inputs < target) @(posedge core_clk);
    endtask

    function automatic void set_pattern(input valid_mode_t valid, input int valid_chance, input ready_mode_t ready,
                                        input int ready_chance);
      valid_mode = valid;
      valid_percent = valid_chance;
      ready_mode = ready;
      ready_percent = ready_chance;
      stall_left = 0;
    endfunction

    // RING MASTER
    function automatic logic [8:0] in_log(input longint index);
      return ring_in_log[index % RING_LOG];
    endfunction

    function automatic logic [8:0] out_log(input longint index);
      return ring_out_log[index % RING_LOG];
    endfunction

    function automatic bit in_ring_reset(input longint index);
      return index >= ring_reset_assert + 3 && (ring_rst_n === 1'b0 || index <= ring_reset_release + 2);
    endfunction

    // time of the ring posedge that captures the byte driven at negedge index
    function automatic longint ring_capture_ps(input longint index);
      longint latest;
      latest = ring_logged;
      if (index <= latest) return ring_edge_ps[index % RING_LOG] + longint'(ring_period * 500.0);
      return ring_edge_ps[latest % RING_LOG] + (index - latest) * longint'(ring_period * 1000.0)
             + longint'(ring_period * 500.0);
    endfunction

    function automatic void build_register(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                                           input logic [31:0] value);
      frame_bytes.delete();
      frame_bytes.push_back(hop);
      frame_bytes.push_back(command);
      frame_bytes.push_back(8'd5);
      frame_bytes.push_back(8'd0);
      frame_bytes.push_back(address);
      for (int i = 0; i < 4; i++) frame_bytes.push_back(value[8 * i +: 8]);
      frame_bytes.push_back(8'h00);
    endfunction

    function automatic void build_burst(input logic [7:0] hop, input int curve, input int first);
      int length;
      length = 2 + 8 * burst_words.size();
      frame_bytes.delete();
      frame_bytes.push_back(hop);
      frame_bytes.push_back(COMMAND_BURST);
      frame_bytes.push_back(length[7:0]);
      frame_bytes.push_back(length[15:8]);
      frame_bytes.push_back(8'(curve));
      frame_bytes.push_back(8'(first));
      foreach (burst_words[k]) begin
        for (int i = 0; i < 5; i++) frame_bytes.push_back(burst_words[k][8 * i +: 8]);
        for (int i = 0; i < 3; i++) frame_bytes.push_back(burst_padding_random ? 8'(random_word()) : 8'h00);
      end
      frame_bytes.push_back(8'h00);
    endfunction

    function automatic void prepare_words(input int curve, input int first, input int count, input int kind);
      logic [39:0] word;
      int entry;
      burst_words.delete();
      for (int k = 0; k < count; k++) begin
        entry = (first + k) % table_size(curve);
        word = table_image[curve][entry];
        if (kind == WORDS_CORRUPT) word = ~word & table_mask(curve);
        if (kind == WORDS_NOISY) word = word | ({random_word(), random_word()} & ~table_mask(curve));
        burst_words.push_back(word);
      end
    endfunction

    task automatic ring_send(output int id);
      id = frame_count;
      frame_count++;
      frame_start[id % RECORDS] = -1;
      frame_length[id % RECORDS] = frame_bytes.size();
      foreach (frame_bytes[i]) ring_tx_queue.push_back({16'(id), i == 0, 1'b1, frame_bytes[i]});
      ring_tx_queue.push_back({16'd0, 1'b0, 1'b0, 8'h00});
    endtask

    // index of the next negedge at which the ring process drives a byte
    function automatic longint next_ring_index();
      return (ring_clk === 1'b1) ? ring_cycle : ring_cycle + 1;
    endfunction

    // first byte driven at negedge index start
    task automatic ring_send_at(input longint start, output int id);
      #(ring_period / 4.0);
      while (next_ring_index() < start) begin
        @(negedge ring_clk);
        #(ring_period / 4.0);
      end
      if (next_ring_index() != start || ring_tx_queue.size() > 0)
        fail($sformatf("ring frame planned for ring cycle %0d could not start on time", start));
      ring_send(id);
    endtask

    task automatic ring_wait_start(input int id, output longint start);
      while (frame_start[id % RECORDS] < 0) @(negedge ring_clk);
      start = frame_start[id % RECORDS];
    endtask

    task automatic ring_wait_index(input longint index);
      while (ring_cycle <= index) @(negedge ring_clk);
      @(negedge ring_clk);
    endtask

    // Forwarded frame of the given length, exactly FORWARD_DELAY cycles behind its input.
    task automatic ring_reply(input int id, input int length);
      longint start;
      logic [8:0] sample;
      ring_wait_start(id, start);
      reply_start = start;
      ring_wait_index(start + FORWARD_DELAY + length);
      reply_bytes.delete();
      if (!in_log(start - 1)[8] && out_log(start + FORWARD_DELAY - 1)[8])
        fail($sformatf("ring frame %0d: ring_out started before the forwarding delay", id));
      for (int i = 0; i < length; i++) begin
        sample = out_log(start + FORWARD_DELAY + i);
        if (!sample[8]) begin
          fail($sformatf("ring frame %0d: ring_out ended after %0d of %0d bytes (a byte must leave %0d ring cycles after it arrived)",
                         id, i, length, FORWARD_DELAY));
          while (reply_bytes.size() < length) reply_bytes.push_back(8'h00);
          return;
        end
        reply_bytes.push_back(sample[7:0]);
      end
      if (out_log(start + FORWARD_DELAY + length)[8])
        fail($sformatf("ring frame %0d: ring_out longer than %0d bytes", id, length));
    endtask

    // Forwarded bytes 1 to length-2 equal the input except the replaced ones; HOP is decremented.
    function automatic void check_echo(input int id, input int length, input int replaced_first, input int replaced_last);
      longint start;
      logic [7:0] sent;
      start = frame_start[id % RECORDS];
      sent = in_log(start)[7:0];
      if (reply_bytes[0] !== sent - 8'd1)
        fail($sformatf("ring frame %0d: HOP %h forwarded as %h", id, sent, reply_bytes[0]));
      for (int i = 1; i < length - 1; i++) begin
        if (i >= replaced_first && i <= replaced_last) continue;
        sent = in_log(start + i)[7:0];
        if (reply_bytes[i] !== sent) begin
          fail($sformatf("ring frame %0d: byte %0d %h forwarded as %h", id, i, sent, reply_bytes[i]));
          break;
        end
      end
    endfunction

    function automatic void check_close(input string what, input logic [7:0] seen, input logic [7:0] expected,
                                        input logic [7:0] ignore);
      logic [7:0] mask;
      mask = ~ignore;
      if (!lost_known) mask &= ~CLOSE_LOST;
      if (lost_expected) expected |= CLOSE_LOST;
      if ((seen & mask) !== (expected & mask))
        fail($sformatf("%s: closing status %h, expected %h (bits %h not compared)", what, seen, expected & mask, ~mask));
    endfunction

    function automatic string register_name(input logic [7:0] address);
      case (address)
        REGISTER_ID: return "ID";
        REGISTER_CONTROL: return "CONTROL";
        REGISTER_EXPONENT: return "EXPONENT";
        REGISTER_RESCALE: return "RESCALE";
        REGISTER_OPTIONS: return "OPTIONS";
        REGISTER_COMMIT: return "COMMIT";
        REGISTER_STATUS: return "STATUS";
        REGISTER_CLEAR: return "CLEAR";
        REGISTER_BIST: return "BIST";
        REGISTER_BIST_FAIL: return "BIST_FAIL";
        default: return $sformatf("register %h", address);
      endcase
    endfunction

    task automatic register_access(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                                   input logic [31:0] value);
      int id;
      bit addressed_read;
      build_register(hop, command, address, value);
      ring_send(id);
      ring_reply(id, 10);
      addressed_read = (hop == 8'h00) && (command == COMMAND_READ);
      check_echo(id, 10, addressed_read ? 5 : 99, addressed_read ? 8 : 99);
      reply_status = reply_bytes[9];
      reply_value = {reply_bytes[8], reply_bytes[7], reply_bytes[6], reply_bytes[5]};
    endtask

    task automatic register_write(input logic [7:0] address, input logic [31:0] value,
                                  input logic [7:0] expected = CLOSE_ACK, input logic [7:0] ignore = 8'h00);
      register_access(8'h00, COMMAND_WRITE, address, value);
      check_close($sformatf("write %h to %s", value, register_name(address)), reply_status, expected, ignore);
    endtask

    task automatic register_read(input logic [7:0] address, output logic [31:0] value);
      register_access(8'h00, COMMAND_READ, address, 32'h0);
      check_close($sformatf("read of %s", register_name(address)), reply_status, CLOSE_ACK, 8'h00);
      value = reply_value;
    endtask

    task automatic register_expect(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                                   input string what);
      logic [31:0] seen;
      register_read(address, seen);
      if ((seen & mask) !== (value & mask))
        fail($sformatf("%s: %s reads %h, expected %h under mask %h", what, register_name(address), seen, value, mask));
    endtask

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input longint limit_ps,
                               input string what);
      logic [31:0] status;
      longint deadline;
      deadline = now_ps() + limit_ps;
      forever begin
        register_read(REGISTER_STATUS, status);
        if ((status & mask) == value) break;
        if (now_ps() > deadline) begin
          fail($sformatf("%s: STATUS %h after %0d ns, waiting for %h under mask %h", what, status, limit_ps / 1000, value,
                         mask));
          break;
        end
      end
    endtask

    task automatic clear_flags(input logic [31:0] flags);
      register_write(REGISTER_CLEAR, flags);
      if (flags & STATUS_LOST) lost_expected = 0;
    endtask

    task automatic set_run(input bit value);
      if (value) input_closed = 0;
      register_write(REGISTER_CONTROL, {31'd0, value});
      if (!value) begin
        core_wait(10);
        input_closed = 1;
      end
    endtask

    // PARAMETERS AND TABLES
    task automatic write_parameters(input int set, input logic [7:0] expected = CLOSE_ACK);
      register_write(REGISTER_EXPONENT, parameter_sets[set][0], expected);
      register_write(REGISTER_RESCALE, parameter_sets[set][1], expected);
      register_write(REGISTER_OPTIONS, parameter_sets[set][2], expected);
      if (expected == CLOSE_ACK) shadow_set = set;
    endtask

    function automatic void record_commit(input int set, input longint start, input bit uncertain);
      commit_set.push_back(set);
      commit_written.push_back(ring_capture_ps(start + 9));
      commit_uncertain.push_back(uncertain);
    endfunction

    task automatic commit_parameters();
      register_write(REGISTER_COMMIT, 32'h1);
      record_commit(shadow_set, reply_start, 0);
    endtask

    task automatic wait_commit_idle(input string what = "commit");
      wait_status(STATUS_COMMIT_PENDING, 32'h0, ring_span_ps(600), what);
    endtask

    task automatic use_parameters(input int set);
      wait_commit_idle();
      write_parameters(set);
      commit_parameters();
    endtask

    function automatic bit table_current(input int curve);
      if (!table_loaded_valid[curve]) return 0;
      for (int i = 0; i < table_size(curve); i++) if (table_loaded[curve][i] != table_image[curve][i]) return 0;
      return 1;
    endfunction

    function automatic void mark_loaded(input int curve);
      for (int i = 0; i < 256; i++) table_loaded[curve][i] = table_image[curve][i];
      table_loaded_valid[curve] = 1;
    endfunction

    // Curves that differ from what is loaded, back to back, one idle ring cycle apart.
    task automatic load_tables(input int kind = WORDS_IMAGE, input bit force_all = 0);
      int ids[4];
      int curves[4];
      int firsts[4];
      int count;
      count = 0;
      for (int curve = 0; curve < 4; curve++) begin
        if (!force_all && table_current(curve)) continue;
        firsts[count] = (kind == WORDS_NOISY) ? random_below(table_size(curve)) : 0;
        prepare_words(curve, firsts[count], table_size(curve), kind);
        build_burst(8'h00, curve, firsts[count]);
        ring_send(ids[count]);
        curves[count] = curve;
        count++;
      end
      for (int k = 0; k < count; k++) begin
        ring_reply(ids[k], frame_length[ids[k] % RECORDS]);
        check_echo(ids[k], frame_length[ids[k] % RECORDS], 99, 99);
        check_close($sformatf("burst of curve %0d from entry %0d", curves[k], firsts[k]),
                    reply_bytes[frame_length[ids[k] % RECORDS] - 1], CLOSE_ACK, 8'h00);
        mark_loaded(curves[k]);
      end
      if (count > 0) note($sformatf("loaded %0d curves of %s", count, primary_case));
    endtask

    task automatic burst(input int curve, input int first, input logic [7:0] expected, input logic [7:0] ignore);
      int id;
      build_burst(8'h00, curve, first);
      ring_send(id);
      ring_reply(id, frame_bytes.size());
      check_echo(id, frame_bytes.size(), 99, 99);
      check_close($sformatf("burst of %0d words to curve %0d from entry %0d", burst_words.size(), curve, first),
                  reply_bytes[frame_bytes.size() - 1], expected, ignore);
    endtask

    // RESET CONTROL
    task automatic core_reset(input int cycles);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      core_reset_assert = core_cycle;
      lost_known = 0;
      repeat (cycles) @(negedge core_clk);
      core_rst_n = 1'b1;
      core_reset_release = core_cycle;
      repeat (4) @(negedge core_clk);
    endtask

    // LOST is set again by the ring's own copy of the core reset, so wait it out.
    task automatic core_reset_settle();
      repeat (5) @(negedge ring_clk);
      lost_expected = 1;
      lost_known = 1;
    endtask

    function automatic void ring_reset_begin();
      ring_rst_n = 1'b0;
      ring_reset_assert = ring_cycle;
      lost_known = 0;
      input_closed = 0;
    endfunction

    function automatic void ring_reset_end();
      ring_rst_n = 1'b1;
      ring_reset_release = ring_cycle;
      lost_expected = 1;
      lost_known = 1;
    endfunction

    task automatic ring_reset(input int cycles);
      @(negedge ring_clk);
      ring_reset_begin();
      repeat (cycles) @(negedge ring_clk);
      ring_reset_end();
    endtask

    task automatic ring_reset_at(input longint index, input int cycles);
      #(ring_period / 4.0);
      if (next_ring_index() > index) fail($sformatf("ring reset planned for ring cycle %0d came late", index));
      do @(negedge ring_clk); while (ring_cycle < index);
      ring_reset_begin();
      repeat (cycles) @(negedge ring_clk);
      ring_reset_end();
    endtask

    // After a ring reset RUN is 0, the request levels are idle and only LOST is set.
    task automatic ring_reset_recover(input string what, input bit control = 1);
      repeat (RING_RESET_CYCLES) @(negedge ring_clk);
      if (control) begin
        input_closed = 1;
        register_expect(REGISTER_CONTROL, 32'h0, 32'h1, what);
      end
      register_expect(REGISTER_STATUS, STATUS_LOST, STATUS_COMMIT_PENDING | STICKY_FLAGS | STATUS_BIST_PENDING, what);
    endtask

    task automatic initial_resets();
      int core_length;
      int ring_length;
      core_length = CORE_RESET_CYCLES + random_below(8);
      ring_length = RING_RESET_CYCLES + random_below(3);
      core_reset_assert = 0;
      ring_reset_assert = 0;
      fork
        begin
          repeat (core_length) @(negedge core_clk);
          core_rst_n = 1'b1;
          core_reset_release = core_cycle;
        end
        begin
          repeat (ring_length) @(negedge ring_clk);
          ring_rst_n = 1'b1;
          ring_reset_release = ring_cycle;
        end
        begin
          repeat (3) @(negedge core_clk);
          pixel_enabled = 1;
        end
        begin
          repeat (3) @(negedge ring_clk);
          ring_enabled = 1;
        end
      join
      repeat (6) @(negedge ring_clk);
      lost_expected = 1;
      lost_known = 1;
    endtask

    task automatic bring_up();
      logic [31:0] value;
      initial_resets();
      register_read(REGISTER_ID, value);
      if (value[31:8] !== 24'h5248_01 || value[7:0] < 14 || value[7:0] > 18)
        fail($sformatf("ID reads %h, expected 524801MM with MM from 14 to 18", value));
      register_expect(REGISTER_STATUS, STATUS_LOST, ~STATUS_BIST_DONE, "STATUS after reset");
      register_expect(REGISTER_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL after reset");
      clear_flags(STICKY_FLAGS);
      register_expect(REGISTER_STATUS, 32'h0, ~STATUS_BIST_DONE, "STATUS after CLEAR");
      input_closed = 1;
    endtask

    // Tables, parameters, commit and RUN for a case.
    task automatic start_case(input string name, input bit run);
      read_case(name);
      load_tables();
      use_parameters(0);
      wait_commit_idle();
      if (run) set_run(1);
    endtask

    // WORKLOAD
    task automatic test_workload();
      string cases[$];
      longint throughput;
      longint lowest_throughput;
      int latency;
      cases.push_back("hlg_to_pq");
      cases.push_back("pq_to_hlg");
      lowest_throughput = -1;
      latency = -1;
      bring_up();
      for (int k = 0; k < cases.size(); k++) begin
        start_case(cases[k], k == 0);
        check_mode = CHECK_PRIMARY;
        latency_check = 1;
        set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);
        statistics_reset();
        queue_case_stream();
        wait_drained(4000, cases[k]);
        latency_check = 0;
        if (stat_outputs != BEATS) begin
          fail($sformatf("%s: %0d beats out of %0d", cases[k], stat_outputs, BEATS));
          continue;
        end
        throughput = 2000 * stat_outputs / (stat_last_output_edge - stat_first_output_edge + 1);
        note($sformatf("%s: %0d beats in %0d cycles, latency %0d to %0d cycles", cases[k], stat_outputs,
                       stat_last_output_edge - stat_first_output_edge + 1, stat_latency_min, stat_latency_max));
        if (stat_last_output_edge - stat_first_output_edge + 1 != stat_outputs)
          fail($sformatf("%s: the output has bubbles that the input did not have", cases[k]));
        if (stat_latency_min != stat_latency_max || stat_latency_max > LATENCY_LIMIT)
          fail($sformatf("%s: latency %0d to %0d cycles, must be constant and at most %0d", cases[k],
                         stat_latency_min, stat_latency_max, LATENCY_LIMIT));
        if (lowest_throughput < 0 || throughput < lowest_throughput) lowest_throughput = throughput;
        if (stat_latency_max > latency) latency = stat_latency_max;
        if (k == 0) begin
          $display("FIGURE stream_start_ns %0d", stat_first_input_ps / 1000);
          $display("FIGURE stream_end_ns %0d", (stat_last_output_ps + 999) / 1000);
        end
      end
      $display("FIGURE pixels_per_kcycle %0d", lowest_throughput);
      $display("FIGURE latency_cycles %0d", latency);
    endtask

    // BACKPRESSURE
    task automatic backpressure_pass(input string what, input bit swap = 0);
      statistics_reset();
      queue_case_stream(swap);
      wait_drained(20000, what);
      if (stat_outputs != BEATS) fail($sformatf("%s: %0d beats out of %0d", what, stat_outputs, BEATS));
      note($sformatf("%s: %0d beats, latency %0d to %0d cycles", what, stat_outputs, stat_latency_min, stat_latency_max));
    endtask

    task automatic test_backpressure();
      bring_up();
      start_case("pq_to_hlg", 1);
      check_mode = CHECK_PRIMARY;

      set_pattern(VALID_RANDOM, 70, READY_RANDOM, 50);
      backpressure_pass("random valid and ready");

      set_pattern(VALID_ALWAYS, 100, READY_TOGGLE, 0);
      backpressure_pass("ready toggling every cycle, lanes swapped", 1);

      set_pattern(VALID_RANDOM, 90, READY_STALLS, 0);
      stall_permille = 6;
      stall_shortest = 30;
      stall_longest = 300;
      backpressure_pass("long stalls");

      set_pattern(VALID_ALWAYS, 100, READY_FRAME_STALL, 0);
      input_sof_stall = 7;
      backpressure_pass("stalls starting with an SOF at the output and at the input, lanes swapped", 1);
      input_sof_stall = 0;

      // RUN dropped and raised in mid-stream
      set_pattern(VALID_ALWAYS, 100, READY_RANDOM, 80);
      statistics_reset();
      queue_case_stream();
      wait_inputs(200);
      set_run(0);
      core_wait(60);
      set_run(1);
      wait_drained(20000, "RUN dropped in mid-stream");
      if (stat_outputs != BEATS) fail($sformatf("RUN dropped in mid-stream: %0d beats out of %0d", stat_outputs, BEATS));

      set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);
      latency_check = 1;
      backpressure_pass("steady stream after stalls");
      latency_check = 0;
    endtask

    // COMMITS
    // A frame start whose beats mostly differ between the two sets.
    function automatic int next_window(input int length);
      int differing;
      for (int tries = 0; tries < BEATS; tries++) begin
        window_cursor = (window_cursor + 7) % BEATS;
        if (expected_primary[window_cursor][71:0] == expected_alternate[window_cursor][71:0]) continue;
        differing = 0;
        for (int i = 0; i < length; i++)
          if (expected_primary[(window_cursor + i) % BEATS][71:0] != expected_alternate[(window_cursor + i) % BEATS][71:0])
            differing++;
        if (2 * differing >= length) return window_cursor;
      end
      fail("no window of beats tells the two parameter sets apart");
      return 0;
    endfunction

    task automatic stream_frames(input int count, input int length, input string what);
      int frame;
      @(posedge core_clk);
      for (int i = 0; i < count; i++) queue_frame(next_window(length), length, frame);
      wait_drained(20000, what);
    endtask

    // Commit frame ends at ring capture edge w; the SOF of frame X is taken at w + offset core cycles.
    task automatic commit_around_sof(input int offset);
      int set;
      int id;
      int frame;
      longint start;
      longint written;
      longint pixel_start;
      set = 1 - shadow_set;
      wait_commit_idle();
      write_parameters(set);
      build_register(8'h00, COMMAND_WRITE, REGISTER_COMMIT, 32'h1);
      start = ring_cycle + 30;
      written = ring_capture_ps(start + 9);
      pixel_start = written + longint'(offset - MINI_FRAME - 1) * longint'(core_period * 1000.0);
      fork
        begin
          ring_send_at(start, id);
          ring_reply(id, 10);
          check_echo(id, 10, 99, 99);
          check_close("commit around an SOF", reply_bytes[9], CLOSE_ACK, 8'h00);
          record_commit(set, start, 0);
        end
        begin
          #((real'(pixel_start - now_ps())) / 1000.0);
          @(posedge core_clk);
          queue_frame(next_window(MINI_FRAME), MINI_FRAME, frame);
          queue_frame(next_window(MINI_FRAME), MINI_FRAME, frame);
        end
      join
      wait_drained(2000, $sformatf("commit at offset %0d", offset));
      sweep_sets = {sweep_sets, (last_frame_set == set) ? "n" : "o"};
    endtask

    task automatic test_commits();
      int frame;
      int held_frame;
      int sweep_first;
      int sweep_last;
      logic [31:0] status;
      bring_up();
      read_case("hlg_to_pq");
      read_alternate("hlg_to_pq_2000");
      load_tables();
      check_mode = CHECK_FRAMES;
      set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);

      // two commits with RUN low; the first frame takes the second
      use_parameters(0);
      wait_commit_idle("first commit with RUN low");
      use_parameters(1);
      wait_commit_idle("second commit with RUN low");
      commit_floor = commit_set.size() - 1;
      set_run(1);
      stream_frames(1, 64, "first frame after two commits");
      commit_floor = -1;

      // commit swept across the pipeline around an SOF, from 8 ring cycles or the pipeline and 12 cycles before
      // the commit's last byte, whichever is longer, to 4 ring cycles after it
      sweep_first = -in_core_cycles(8.0);
      if (sweep_first > -(PORT_LATENCY + 12)) sweep_first = -(PORT_LATENCY + 12);
      sweep_last = in_core_cycles(4.0);
      for (int offset = sweep_first; offset <= sweep_last; offset++) commit_around_sof(offset);
      note($sformatf("commit sweep from offset %0d to %0d: %s", sweep_first, sweep_last, sweep_sets));
      if (sweep_sets.substr(0, 0) != "o" || sweep_sets.substr(sweep_sets.len() - 1, sweep_sets.len() - 1) != "n")
        fail("the commit sweep did not cross the SOF");

      // commit held while a tagged SOF waits in a stall. The first frame outlasts the commit's five register
      // frames (about 77 ring cycles), so the commit is copied before the held SOF enters.
      wait_commit_idle();
      @(posedge core_clk);
      queue_frame(next_window(64), commit_frame_beats(), frame);
      queue_frame(next_window(64), 64, held_frame);
      queue_frame(next_window(64), 64, frame);
      hold_on_frame = held_frame;
      while (frame_sof_ps[(held_frame - 1) % RECORDS] < 0) @(posedge core_clk);
      use_parameters(1 - shadow_set);
      while (ready_mode != READY_LOW) @(posedge core_clk);
      core_wait(20);
      wait_commit_idle("commit before the held frame");
      write_parameters(1 - shadow_set);
      commit_parameters();
      register_read(REGISTER_STATUS, status);
      if (!(status & STATUS_COMMIT_PENDING)) fail("commit during a stall with a tagged SOF inside did not wait");
      register_write(REGISTER_EXPONENT, 32'h1234, CLOSE_ACK | CLOSE_REFUSED);
      register_write(REGISTER_COMMIT, 32'h1, CLOSE_ACK | CLOSE_REFUSED);
      register_expect(REGISTER_EXPONENT, parameter_sets[shadow_set][0] & EXPONENT_BITS, 32'hffff_ffff,
                      "shadow write during a pending commit");
      register_read(REGISTER_STATUS, status);
      if (!(status & STATUS_COMMIT_PENDING)) fail("held commit completed while the tagged SOF was still stalled");
      ready_mode = READY_HIGH;
      wait_drained(4000, "frames around the held commit");
      wait_commit_idle("held commit after the stall");

      // every frame of the case with the last set
      @(posedge core_clk);
      queue_case_stream();
      wait_drained(4000, "final stream");
      note($sformatf("%0d frames checked against %0d commits", frames_checked, commit_set.size()));
    endtask

    // TABLES
    task automatic test_tables();
      int first;
      int entry;
      bit rewriting;
      bit used;
      bit missed;
      bring_up();
      read_case("hlg_to_pq");

      // every curve from an odd first entry, with noise in padding and above the word
      burst_padding_random = 1;
      load_tables(WORDS_NOISY, 1);
      burst_padding_random = 0;
      use_parameters(0);
      wait_commit_idle();
      set_run(1);
      check_mode = CHECK_PRIMARY;
      set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);
      latency_check = 1;
      statistics_reset();
      queue_case_stream();
      wait_drained(4000, "tables loaded with wrapping bursts");
      latency_check = 0;

      // a log2 burst of 65 words writes entry 0 twice; the later word stays
      prepare_words(CURVE_LOG2, 0, 65, WORDS_IMAGE);
      burst_words[0] = ~burst_words[0] & table_mask(CURVE_LOG2);
      burst(CURVE_LOG2, 0, CLOSE_ACK, 8'h00);

      // a long stall in mid-burst fills the table queue
      set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);
      statistics_reset();
      queue_case_stream();
      wait_inputs(100);
      ready_mode = READY_LOW;
      core_wait(40);
      first = random_below(200);
      prepare_words(CURVE_DECODE, first, 8, WORDS_IMAGE);
      burst(CURVE_DECODE, first, CLOSE_ACK | CLOSE_OVERRUN, 8'h00);
      register_expect(REGISTER_STATUS, STATUS_OVERRUN, STATUS_OVERRUN, "OVERRUN after a stalled burst");
      clear_flags(STATUS_OVERRUN);
      register_expect(REGISTER_STATUS, 32'h0, STATUS_OVERRUN, "OVERRUN after CLEAR");
      ready_mode = READY_HIGH;
      wait_drained(4000, "stream across a stalled burst");

      // burst during gapless video: tokens wait, the last two words are dropped
      first = 60 + random_below(120);
      check_mode = CHECK_PRIMARY;
      latency_check = 1;
      statistics_reset();
      queue_case_stream();
      wait_inputs(1);
      prepare_words(CURVE_DECODE, first, 6, WORDS_CORRUPT);
      burst(CURVE_DECODE, first, CLOSE_ACK | CLOSE_OVERRUN, 8'h00);
      wait_drained(4000, "gapless video during a burst");
      latency_check = 0;
      if (stat_last_output_edge - stat_first_output_edge + 1 != stat_outputs)
        fail("a table token took a slot while beats were waiting");
      clear_flags(STATUS_OVERRUN);
      table_loaded_valid[CURVE_DECODE] = 0;

      // the first four words were written after the video, the last two never
      check_mode = CHECK_RECORD;
      foreach (mismatch_seen[i]) mismatch_seen[i] = 0;
      queue_case_stream();
      wait_drained(4000, "stream after the corrupt burst");
      for (int k = 0; k < 6; k++) begin
        used = 0;
        missed = 0;
        for (int i = 0; i < BEATS; i++) begin
          if (!beat_uses_decode_entry(i, first + k)) continue;
          used = 1;
          if (mismatch_seen[i]) missed = 1;
        end
        if (!used) fail($sformatf("decode entry %0d is used by no beat of %s", first + k, primary_case));
        if (k < 4 && !missed) fail($sformatf("queued decode word %0d was never written after the video", first + k));
      end
      for (int i = 0; i < BEATS; i++) begin
        used = 0;
        for (int k = 0; k < 4; k++) used |= beat_uses_decode_entry(i, first + k);
        if (!used && mismatch_seen[i]) begin
          fail($sformatf("beat %0d changed although it uses no written entry (dropped words %0d and %0d were written?)",
                         i, first + 4, first + 5));
          break;
        end
      end

      // restore while the stream has gaps, with one log2 entry written twice on the way
      prepare_words(CURVE_DECODE, (first + 6) % 256, 26, WORDS_CORRUPT);
      burst(CURVE_DECODE, (first + 6) % 256, CLOSE_ACK, 8'h00);
      set_pattern(VALID_RANDOM, 60, READY_RANDOM, 70);
      rewriting = 1;
      fork
        begin
          prepare_words(CURVE_DECODE, first, 32, WORDS_IMAGE);
          burst(CURVE_DECODE, first, CLOSE_ACK, 8'h00);
          entry = random_below(64);
          prepare_words(CURVE_LOG2, entry, 65, WORDS_IMAGE);
          burst_words[0] = ~burst_words[0] & table_mask(CURVE_LOG2);
          burst(CURVE_LOG2, entry, CLOSE_ACK, 8'h00);
          rewriting = 0;
        end
        while (rewriting) begin
          if (drive_queue.size() < 64) queue_case_stream();
          core_wait(50);
        end
      join
      wait_drained(8000, "stream while tables were rewritten");
      mark_loaded(CURVE_DECODE);

      // every log2 entry written twice, corrupt and then right, while tokens wait for gaps and stalls
      rewriting = 1;
      fork
        begin
          prepare_words(CURVE_LOG2, 0, 128, WORDS_IMAGE);
          for (int k = 0; k < 64; k++) burst_words[k] = ~burst_words[k] & table_mask(CURVE_LOG2);
          burst(CURVE_LOG2, 0, CLOSE_ACK, 8'h00);
          rewriting = 0;
        end
        while (rewriting) begin
          if (drive_queue.size() < 64) queue_case_stream();
          core_wait(50);
        end
      join
      wait_drained(8000, "stream while log2 was written twice");

      // idle input cycle against arriving words, then one more cycle a word
      prepare_words(CURVE_LOG2, 0, 64, WORDS_CORRUPT);
      burst(CURVE_LOG2, 0, CLOSE_ACK, 8'h00);
      set_pattern(VALID_PERIODIC, 0, READY_HIGH, 100);
      for (int half = 0; half < 2; half++) begin
        valid_period = (half == 0) ? idle_period() : word_slot() + 1;
        rewriting = 1;
        fork
          begin
            prepare_words(CURVE_LOG2, 32 * half, 32, WORDS_IMAGE);
            burst(CURVE_LOG2, 32 * half, CLOSE_ACK, 8'h00);
            rewriting = 0;
          end
          while (rewriting) begin
            if (drive_queue.size() < 64) queue_case_stream();
            core_wait(50);
          end
        join
        wait_drained(8000, "stream while log2 tokens met arriving words");
      end
      set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);
      check_mode = CHECK_PRIMARY;
      latency_check = 1;
      queue_case_stream();
      queue_case_stream(1);
      wait_drained(4000, "stream after the tables were restored");
      latency_check = 0;

      // Four words queued behind gapless video and written once it stops. The first placement is where the
      // segment scale falls below 8, so the second word differs from the later ones in its scale field.
      for (int round = 0; round < 2; round++) begin
        first = -1;
        if (round == 0) begin
          for (int k = 0; k + 3 < 256 && first < 0; k++)
            if (table_image[CURVE_DECODE][k + 1][33:29] >= 8 && table_image[CURVE_DECODE][k + 3][33:29] < 8) first = k;
          if (first < 0) begin
            fail("no decode segment scale falls below 8");
            first = 0;
          end
        end else begin
          first = 40 + random_below(180);
        end
        for (int k = 0; k < 4; k++) begin
          used = 0;
          for (int i = 0; i < BEATS; i++) used |= beat_uses_decode_entry(i, first + k);
          if (!used) fail($sformatf("decode entry %0d is used by no beat of %s", first + k, primary_case));
        end
        prepare_words(CURVE_DECODE, first, 4, WORDS_CORRUPT);
        burst(CURVE_DECODE, first, CLOSE_ACK, 8'h00);

        // video that reads none of the four entries, with the image words queued behind it
        check_mode = CHECK_PRIMARY;
        latency_check = 1;
        statistics_reset();
        @(posedge core_clk);
        queue_beats_avoiding(first, 4);
        wait_inputs(1);
        rewriting = 1;
        fork
          begin
            prepare_words(CURVE_DECODE, first, 4, WORDS_IMAGE);
            burst(CURVE_DECODE, first, CLOSE_ACK, 8'h00);
            if (drive_queue.size() == 0) fail("the video ran dry before the queued burst had closed");
            rewriting = 0;
          end
          while (rewriting) begin
            if (drive_queue.size() < 64) queue_beats_avoiding(first, 4);
            core_wait(50);
          end
        join
        wait_drained(4000, "gapless video while four words were queued");
        latency_check = 0;
        if (stat_last_output_edge - stat_first_output_edge + 1 != stat_outputs)
          fail("the video behind the queued burst had a gap, so the words may not have waited");
        register_expect(REGISTER_STATUS, 32'h0, STATUS_OVERRUN, "OVERRUN after four queued words");
        note($sformatf("decode words %0d to %0d queued behind %0d beats of gapless video", first, first + 3,
                       stat_outputs));

        // every beat, those that read the four entries included, against expected.hex
        statistics_reset();
        queue_case_stream();
        wait_drained(4000, "stream after the queued words were written");
        if (stat_outputs != BEATS)
          fail($sformatf("stream after the queued words: %0d beats out of %0d", stat_outputs, BEATS));
      end
    endtask

    // RESETS
    task automatic restart_stream_after_core_reset();
      @(posedge core_clk);
      while (core_cycle < core_reset_assert + 4) @(posedge core_clk);
      drive_queue.delete();
      queue_case_stream();
    endtask

    // An access right after a ring reset is dropped whole or executed whole; from release + 4 it must execute.
    task automatic run_after_ring_reset(input int delay);
      int id;
      longint start;
      int seen;
      start = ring_reset_release + delay;
      if (start < next_ring_index() + 1) start = next_ring_index() + 1;
      delay = int'(start - ring_reset_release);
      if (pix_in_ready !== 1'b0) fail("pix_in_ready still high after a ring reset cleared RUN");
      build_register(8'h00, COMMAND_WRITE, REGISTER_CONTROL, 32'h1);
      ring_send_at(start, id);
      ring_wait_start(id, start);
      ring_wait_index(start + FORWARD_DELAY + 10);
      seen = 0;
      for (int i = 0; i < 11; i++) if (out_log(start + FORWARD_DELAY + i)[8]) seen++;
      input_closed = 0;
      if (seen == 0) begin
        if (delay >= 4) fail($sformatf("CONTROL write %0d ring cycles after the ring reset was dropped", delay));
        note($sformatf("CONTROL write %0d ring cycles after the ring reset was dropped whole", delay));
        register_expect(REGISTER_CONTROL, 32'h0, 32'h1, "dropped write after a ring reset");
        set_run(1);
      end else begin
        ring_reply(id, 10);
        check_echo(id, 10, 99, 99);
        check_close("CONTROL write right after a ring reset", reply_bytes[9], CLOSE_ACK, 8'h00);
        note($sformatf("CONTROL write %0d ring cycles after the ring reset was executed", delay));
        register_expect(REGISTER_CONTROL, 32'h1, 32'h1, "write right after a ring reset");
      end
    endtask

    task automatic check_ring_silent(input longint from, input longint to, input string what);
      ring_wait_index(to);
      for (longint m = from; m <= to; m++)
        if (out_log(m)[8]) begin
          show_ring(from - 16, to);
          fail($sformatf("%s: ring_out carried a byte at ring cycle %0d", what, m));
          break;
        end
    endtask

    // ring_in and ring_out per ring cycle, as evidence for a failure
    function automatic void show_ring(input longint from, input longint to);
      for (longint m = from; m <= to; m++)
        $display("  ring cycle %0d (%0d ps): ring_in %s%h  ring_out %s%h", m, ring_edge_ps[m % RING_LOG],
                 in_log(m)[8] ? "frame " : "idle  ", in_log(m)[7:0], out_log(m)[8] ? "frame " : "idle  ", out_log(m)[7:0]);
    endfunction

    task automatic check_shadows(input string what);
      register_expect(REGISTER_EXPONENT, parameter_sets[shadow_set][0] & EXPONENT_BITS, 32'hffff_ffff, what);
      register_expect(REGISTER_RESCALE, parameter_sets[shadow_set][1] & RESCALE_BITS, 32'hffff_ffff, what);
      register_expect(REGISTER_OPTIONS, parameter_sets[shadow_set][2] & OPTIONS_BITS, 32'hffff_ffff, what);
    endtask

    // Ring reset released at byte offset of a frame: nothing of it leaves, nothing is written.
    task automatic ring_reset_in_frame(input int offset, input bit burst_frame);
      int id;
      int length;
      longint start;
      if (burst_frame) begin
        length = random_below(256);
        prepare_words(CURVE_ENCODE, length, 4, WORDS_CORRUPT);
        build_burst(8'h00, CURVE_ENCODE, length);
      end else begin
        build_register(8'h00, COMMAND_WRITE, REGISTER_EXPONENT, 32'h5a5a);
      end
      length = frame_bytes.size();
      start = ring_cycle + 12;
      fork
        ring_send_at(start, id);
        ring_reset_at(start + offset - RING_RESET_CYCLES, RING_RESET_CYCLES);
      join
      ring_wait_index(start + length + FORWARD_DELAY + 2);
      check_ring_silent(ring_reset_assert + 3, start + length + FORWARD_DELAY + 2,
                        $sformatf("ring reset released at byte %0d", offset));
      ring_reset_recover($sformatf("ring reset released at byte %0d", offset));
      check_shadows($sformatf("ring reset released at byte %0d", offset));
    endtask

    // Unknown addresses next to the known ones write nothing and read as errors.
    task automatic unknown_addresses();
      logic [7:0] address;
      logic [31:0] value;
      // OPTIONS nonzero, so that a read alias of it shows
      register_write(REGISTER_OPTIONS, 32'h3);
      for (int base = 0; base < 16; base++) begin
        for (int bit_index = 4; bit_index < 9; bit_index++) begin
          // bit 8 stands for the plain address, which is unknown from 0x0a on
          if (bit_index == 8 && base < 10) continue;
          address = (bit_index == 8) ? 8'(base) : 8'(base | (1 << bit_index));
          case (base)
            1: value = 32'h0;
            2: value = ~parameter_sets[shadow_set][0];
            3: value = ~parameter_sets[shadow_set][1];
            4: value = 32'h0;
            7: value = 32'h0;
            default: value = 32'h1;
          endcase
          register_write(address, value, CLOSE_ACK | CLOSE_ERROR);
          register_access(8'h00, COMMAND_READ, address, 32'h0);
          check_close($sformatf("read of unknown address %h", address), reply_status, CLOSE_ACK | CLOSE_ERROR, 8'h00);
          if (reply_value !== 32'h0) fail($sformatf("unknown address %h reads %h, expected 0", address, reply_value));
        end
      end
      register_expect(REGISTER_CONTROL, 32'h1, 32'hffff_ffff, "writes to unknown addresses");
      register_expect(REGISTER_OPTIONS, 32'h3, 32'hffff_ffff, "writes to unknown addresses");
      register_write(REGISTER_OPTIONS, parameter_sets[shadow_set][2]);
      register_expect(REGISTER_STATUS, 32'h0, STATUS_COMMIT_PENDING | STATUS_BIST_REFUSED | STATUS_BIST_BUSY,
                      "writes to unknown addresses");
    endtask

    // Frames that are too short, too long, malformed or addressed elsewhere.
    task automatic ring_frame_rules();
      int id;
      logic [31:0] value;

      for (int hop = 1; hop <= 3; hop++) begin
        build_register(8'(hop), COMMAND_WRITE, REGISTER_EXPONENT, 32'h7777);
        ring_send(id);
        ring_reply(id, 10);
        check_echo(id, 10, 99, 99);
        if (reply_bytes[9] !== 8'h00) fail($sformatf("status byte of a frame for hop %0d changed to %h", hop, reply_bytes[9]));
      end
      build_register(8'hff, COMMAND_READ, REGISTER_ID, 32'h0);
      ring_send(id);
      ring_reply(id, 10);
      check_echo(id, 10, 99, 99);
      check_shadows("writes addressed to other nodes");

      // errors
      build_register(8'h00, 8'h07, REGISTER_EXPONENT, 32'h7777);
      ring_send(id);
      ring_reply(id, 10);
      check_echo(id, 10, 99, 99);
      check_close("unknown command", reply_bytes[9], CLOSE_ERROR, 8'h00);
      register_write(8'h1f, 32'h7777, CLOSE_ACK | CLOSE_ERROR);
      build_register(8'h00, COMMAND_WRITE, REGISTER_EXPONENT, 32'h7777);
      frame_bytes[2] = 8'd4;
      void'(frame_bytes.pop_back());
      void'(frame_bytes.pop_back());
      frame_bytes.push_back(8'h00);
      ring_send(id);
      ring_reply(id, 9);
      check_echo(id, 9, 99, 99);
      check_close("register write of length 4", reply_bytes[8], CLOSE_ERROR, 8'h00);
      burst_words.delete();
      build_burst(8'h00, CURVE_DECODE, 0);
      ring_send(id);
      ring_reply(id, 7);
      check_echo(id, 7, 99, 99);
      check_close("burst without words", reply_bytes[6], CLOSE_ERROR, 8'h00);
      prepare_words(CURVE_DECODE, 40, 1, WORDS_IMAGE);
      build_burst(8'h00, CURVE_DECODE, 40);
      frame_bytes[2] = 8'd13;
      void'(frame_bytes.pop_back());
      for (int i = 0; i < 4; i++) frame_bytes.push_back(8'h00);
      ring_send(id);
      ring_reply(id, 18);
      check_echo(id, 18, 99, 99);
      check_close("burst of length 13", reply_bytes[17], CLOSE_ERROR, 8'h00);
      unknown_addresses();
      check_shadows("malformed frames");

      // too short: forwarded as far as it goes
      for (int cut = 6; cut <= 9; cut += 3) begin
        build_register(8'h00, COMMAND_WRITE, REGISTER_EXPONENT, 32'h7777);
        while (frame_bytes.size() > cut) void'(frame_bytes.pop_back());
        ring_send(id);
        ring_reply(id, cut);
        check_echo(id, cut + 1, 99, 99);
      end
      check_shadows("frames that are too short");

      // too long: LEN + 5 bytes forwarded, the tail is no frame
      for (int hop = 0; hop <= 1; hop++) begin
        build_register(8'(hop), COMMAND_WRITE, REGISTER_EXPONENT, 32'h7777);
        frame_bytes.push_back(8'h00);
        frame_bytes.push_back(COMMAND_WRITE);
        frame_bytes.push_back(8'd5);
        frame_bytes.push_back(8'd0);
        frame_bytes.push_back(REGISTER_EXPONENT);
        frame_bytes.push_back(8'h66);
        ring_send(id);
        ring_reply(id, 10);
        check_echo(id, 10, 99, 99);
        if (hop == 0) check_close("frame that is too long", reply_bytes[9], CLOSE_ACK | CLOSE_LENGTH, 8'h00);
        else if (reply_bytes[9] !== CLOSE_LENGTH)
          fail($sformatf("frame for another node that is too long: status %h, expected %h", reply_bytes[9], CLOSE_LENGTH));
        check_ring_silent(frame_start[id % RECORDS] + FORWARD_DELAY + 10, frame_start[id % RECORDS] + FORWARD_DELAY + 17,
                          "tail of a frame that is too long");
      end
      check_shadows("frames that are too long");

      // writes of read-only registers and reads of write-only ones
      register_read(REGISTER_COMMIT, value);
      if (value !== 32'h0) fail($sformatf("COMMIT reads %h", value));
      register_read(REGISTER_CLEAR, value);
      if (value !== 32'h0) fail($sformatf("CLEAR reads %h", value));
      register_read(REGISTER_BIST, value);
      if (value !== 32'h0) fail($sformatf("BIST reads %h", value));
    endtask

    // Core reset with the output stalled, a full pipeline and an encode token inside.
    task automatic core_reset_in_stall();
      int entry;
      set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);
      @(posedge core_clk);
      drive_queue.delete();
      statistics_reset();
      queue_case_stream();
      wait_inputs(100);
      ready_mode = READY_LOW;
      core_wait(60);
      driver_paused = 1;
      entry = random_below(256);
      prepare_words(CURVE_ENCODE, entry, 1, WORDS_CORRUPT);
      burst(CURVE_ENCODE, entry, CLOSE_ACK, 8'h00);
      repeat (4) @(negedge ring_clk);
      repeat (5) begin
        @(posedge core_clk);
        ready_mode = READY_HIGH;
        @(posedge core_clk);
        ready_mode = READY_LOW;
        core_wait(8);
      end
      if (!pix_out_valid) fail("the pipeline was not full when the core reset came");
      core_reset(CORE_RESET_CYCLES);
      @(posedge core_clk);
      drive_queue.delete();
      driver_paused = 0;
      ready_mode = READY_HIGH;
      core_wait(200);
      core_reset_settle();
      register_expect(REGISTER_STATUS, STATUS_LOST, STATUS_LOST, "LOST after a core reset in a stall");
      clear_flags(STATUS_LOST);
      @(posedge core_clk);
      queue_case_stream();
      wait_drained(4000, "stream after a core reset in a stall");
    endtask

    // Core reset while the tagged SOF of a new set is deep in the lane. The offset counts edges from the one
    // that takes the SOF in to the first that samples core_rst_n low. The internal reset rises with the SOF
    // at rank offset + 1, so offsets 10 to 24 place it across the exponent, rescale and encode loads.
    task automatic core_reset_with_tag(input int offset);
      int set;
      int frame;
      int new_frame;
      longint entered;
      set = 1 - shadow_set;
      wait_commit_idle();
      write_parameters(set);

      // commit during a frame of the old set, so the next SOF is tagged and follows it without a gap
      @(posedge core_clk);
      queue_frame(next_window(MINI_FRAME), commit_frame_beats(), frame);
      while (frame_sof_edge[frame % RECORDS] < 0) @(posedge core_clk);
      commit_parameters();
      wait_commit_idle($sformatf("commit before a core reset at tag offset %0d", offset));
      if (drive_queue.size() == 0) fail($sformatf("tag offset %0d: the commit landed after the old frame", offset));
      queue_frame(next_window(MINI_FRAME), MINI_FRAME, new_frame);
      queue_frame(next_window(MINI_FRAME), MINI_FRAME, frame);
      while (frame_sof_edge[new_frame % RECORDS] < 0) @(negedge core_clk);
      entered = frame_sof_edge[new_frame % RECORDS];

      // core_reset drives core_rst_n low at the next negedge
      while (core_cycle < entered + offset - 2) @(negedge core_clk);
      driver_paused = 1;
      core_reset(CORE_RESET_CYCLES);
      if (core_reset_assert + 1 != entered + offset)
        fail($sformatf("tag offset %0d: core_rst_n first sampled low %0d edges after the tagged SOF", offset,
                       core_reset_assert + 1 - entered));
      drive_queue.delete();
      driver_paused = 0;
      core_reset_settle();

      // the first SOF after the reset loads the whole new set
      commit_floor = commit_set.size() - 1;
      stream_frames(2, MINI_FRAME, $sformatf("frames after a core reset at tag offset %0d", offset));
    endtask

    // Core reset in gapless traffic, with core_rst_n falling and rising the given times after a core edge. Exactly
    // CORE_RESET_CYCLES edges sample it low. Beats still pass at edge s + 2, and the first beat after the reset keeps
    // the port latency.
    task automatic core_reset_at_ports(input int assert_ps, input int release_ps);
      string what;
      int cycles;
      longint sampled;
      longint released;
      what = $sformatf("core reset %0d ps after an edge, released %0d ps after one", assert_ps, release_ps);
      set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);
      @(posedge core_clk);
      drive_queue.delete();
      append_case_stream(0);
      wait_inputs(64 + random_below(64));
      latency_check = 1;

      cycles = CORE_RESET_CYCLES + ((release_ps < assert_ps) ? 1 : 0);
      @(negedge core_clk);
      @(posedge core_clk);
      #(real'(assert_ps) / 1000.0);
      core_rst_n = 1'b0;
      core_reset_assert = core_cycle;
      lost_known = 0;
      first_input_edge = -1;
      sampled = core_cycle + 1;

      // traffic up to the reset, then a new stream from an SOF while pix_in_ready is low
      while (core_cycle < sampled + 3) @(negedge core_clk);
      if (input_edge != sampled + 2)
        fail($sformatf("%s: last input beat %0d edges after s, expected 2", what, input_edge - sampled));
      if (output_edge != sampled + 2)
        fail($sformatf("%s: last output beat %0d edges after s, expected 2", what, output_edge - sampled));
      @(posedge core_clk);
      drive_queue.delete();
      append_case_stream(0);

      while (core_cycle < sampled + cycles - 2) @(negedge core_clk);
      @(posedge core_clk);
      #(real'(release_ps) / 1000.0);
      core_rst_n = 1'b1;
      core_reset_release = core_cycle;
      released = core_cycle + 1;

      while (core_cycle < released + 16) @(negedge core_clk);
      if (first_input_edge < 0)
        fail($sformatf("%s: no beat taken in the 16 cycles after the reset", what));
      else
        note($sformatf("%s: first beat after it taken at edge r+%0d", what, first_input_edge - released));
      core_reset_settle();
      latency_check = 0;
    endtask

    task automatic test_resets();
      int period_ps;
      int kind;
      int length;
      int id;
      int checked;
      bring_up();
      read_case("hlg_to_pq");
      read_alternate("hlg_to_pq_2000");
      load_tables();
      use_parameters(0);
      wait_commit_idle();
      write_parameters(1);
      set_run(1);
      check_mode = CHECK_FRAMES;

      // core reset alone in mid-traffic, then a commit in the first ring cycle after it
      set_pattern(VALID_RANDOM, 80, READY_RANDOM, 70);
      queue_case_stream();
      wait_inputs(100 + random_below(200));
      fork
        core_reset(CORE_RESET_CYCLES);
        begin
          wait (core_rst_n === 1'b0);
          wait (core_rst_n === 1'b1);
          build_register(8'h00, COMMAND_WRITE, REGISTER_COMMIT, 32'h1);
          ring_send(id);
          ring_reply(id, 10);
          check_echo(id, 10, 99, 99);
          check_close("commit right after a core reset", reply_bytes[9], CLOSE_ACK, CLOSE_LOST);
          record_commit(1, reply_start, 0);
        end
        begin
          wait (core_rst_n === 1'b0);
          restart_stream_after_core_reset();
          set_pattern(VALID_ALWAYS, 100, READY_RANDOM, 70);
        end
      join
      core_reset_settle();
      wait_drained(6000, "stream after a core reset");
      register_expect(REGISTER_STATUS, STATUS_LOST, STATUS_LOST | STATUS_COMMIT_PENDING, "after a core reset");
      clear_flags(STATUS_LOST);

      // core reset at the pixel ports, with core_rst_n moved across the core period
      period_ps = int'(core_period * 1000.0);
      core_reset_at_ports(1, period_ps / 2 + 7);
      core_reset_at_ports(period_ps * 3 / 10, period_ps - 1);
      core_reset_at_ports(period_ps / 2 + 7, 1);
      core_reset_at_ports(period_ps * 4 / 5, period_ps * 3 / 10);
      core_reset_at_ports(period_ps - 1, period_ps * 4 / 5);
      wait_drained(6000, "stream after the core resets at the ports");
      register_expect(REGISTER_STATUS, STATUS_LOST, STATUS_LOST | STATUS_COMMIT_PENDING,
                      "after the core resets at the ports");
      clear_flags(STATUS_LOST);

      // ring reset alone in mid-traffic: RUN falls, the pipeline drains
      set_pattern(VALID_RANDOM, 80, READY_RANDOM, 70);
      queue_case_stream();
      wait_inputs(150 + random_below(200));
      ring_reset(RING_RESET_CYCLES);
      run_after_ring_reset(4);
      ring_reset_recover("ring reset in mid-traffic", 0);
      check_shadows("ring reset in mid-traffic");
      wait_drained(6000, "stream across a ring reset");
      clear_flags(STATUS_LOST);

      // both resets together in mid-traffic
      queue_case_stream();
      wait_inputs(150 + random_below(200));
      fork
        core_reset(CORE_RESET_CYCLES);
        ring_reset(RING_RESET_CYCLES);
      join
      drive_queue.delete();
      queue_case_stream();
      run_after_ring_reset(1 + random_below(4));
      core_reset_settle();
      ring_reset_recover("both resets in mid-traffic", 0);
      wait_drained(6000, "stream after both resets");
      clear_flags(STATUS_LOST);

      // resets from random states, at random lengths
      for (int round = 0; round < 4; round++) begin
        kind = random_below(3);
        set_pattern(VALID_RANDOM, 50 + random_below(50), READY_RANDOM, 30 + random_below(70));
        queue_case_stream(round % 2);
        wait_inputs(20 + random_below(400));
        length = random_below(2);
        case (kind)
          0: core_reset(CORE_RESET_CYCLES + length * random_below(CORE_RESET_CYCLES));
          1: ring_reset(RING_RESET_CYCLES + length * random_below(RING_RESET_CYCLES));
          default: fork
            core_reset(CORE_RESET_CYCLES + length * random_below(CORE_RESET_CYCLES));
            ring_reset(RING_RESET_CYCLES + length * random_below(RING_RESET_CYCLES));
          join
        endcase
        if (kind != 1) begin
          drive_queue.delete();
          queue_frame(next_window(64), 64, id);
        end
        if (kind != 0) run_after_ring_reset(4 + random_below(3));
        if (kind != 1) core_reset_settle();
        if (kind != 0) ring_reset_recover($sformatf("random reset %0d", round), 0);
        wait_drained(8000, $sformatf("random reset %0d of kind %0d", round, kind));
        clear_flags(STATUS_LOST);
      end

      // core reset with a tagged beat in flight
      set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);
      checked = frames_checked;
      for (int offset = 10; offset <= 24; offset++) core_reset_with_tag(offset);
      commit_floor = -1;
      note($sformatf("core reset with a tagged SOF in flight at offsets 10 to 24: %0d frames after the resets checked",
                     frames_checked - checked));
      clear_flags(STATUS_LOST);

      core_reset_in_stall();

      // words during a long core reset: the first crossing cannot finish, so later words are dropped
      id = random_below(200);
      fork
        core_reset(in_core_cycles(60.0));
        begin
          wait (core_rst_n === 1'b0);
          prepare_words(CURVE_DECODE, id, 3, WORDS_CORRUPT);
          burst_words[0] = table_image[CURVE_DECODE][id];
          burst(CURVE_DECODE, id, CLOSE_ACK | CLOSE_OVERRUN, 8'h00);
        end
      join
      core_reset_settle();
      register_expect(REGISTER_STATUS, STATUS_LOST | STATUS_OVERRUN, STATUS_LOST | STATUS_OVERRUN, "burst during a core reset");
      clear_flags(STATUS_LOST | STATUS_OVERRUN);

      // ring frames cut by a reset, and malformed frames
      ring_frame_rules();
      ring_reset_in_frame(2, 0);
      ring_reset_in_frame(5, 0);
      ring_reset_in_frame(9, 0);
      ring_reset_in_frame(3, 1);
      ring_reset_in_frame(8, 1);
      ring_reset_in_frame(11, 1);
      set_run(1);

      // every entry still as loaded
      clear_flags(STATUS_LOST);
      set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);
      latency_check = 1;
      queue_case_stream();
      wait_drained(4000, "final stream after the resets");
      latency_check = 0;
    endtask

    // HANDSHAKES
    // Core reset swept across a commit; the core repeats its copy, so the new set must win.
    task automatic commit_core_reset(input int offset);
      int set;
      int id;
      longint start;
      longint written;
      set = 1 - shadow_set;
      wait_commit_idle();
      write_parameters(set);
      build_register(8'h00, COMMAND_WRITE, REGISTER_COMMIT, 32'h1);
      start = ring_cycle + 4;
      written = ring_capture_ps(start + 9);
      fork
        begin
          ring_send_at(start, id);
          ring_reply(id, 10);
          check_echo(id, 10, 99, 99);
          check_close("commit across a core reset", reply_bytes[9], CLOSE_ACK, CLOSE_LOST);
          record_commit(set, start, 0);
        end
        begin
          #((real'(written - now_ps())) / 1000.0 + offset * core_period);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      core_reset_settle();
      wait_commit_idle($sformatf("commit with a core reset at %0d cycles", offset));
      commit_floor = commit_set.size() - 1;
      stream_frames(1, MINI_FRAME, $sformatf("frame after a commit with a core reset at %0d cycles", offset));
    endtask

    // Ring reset swept across a commit; then an immediate commit of the same shadows must win.
    task automatic commit_ring_reset(input int offset);
      int set;
      int id;
      longint start;
      set = 1 - shadow_set;
      wait_commit_idle();
      write_parameters(set);
      build_register(8'h00, COMMAND_WRITE, REGISTER_COMMIT, 32'h1);
      start = ring_cycle + 4;
      fork
        ring_send_at(start, id);
        ring_reset_at(start + 9 + offset, RING_RESET_CYCLES);
      join
      record_commit(set, start, 1);
      repeat (RING_RESET_CYCLES) @(negedge ring_clk);
      register_write(REGISTER_COMMIT, 32'h1);
      record_commit(set, reply_start, 0);
      wait_commit_idle($sformatf("commit after a ring reset at %0d ring cycles", offset));
      commit_floor = commit_set.size() - 1;
      set_run(1);
      stream_frames(1, MINI_FRAME, $sformatf("frame after a commit with a ring reset at %0d ring cycles", offset));
    endtask

    // Resets swept across a table word; the repeated burst must cross cleanly and win.
    task automatic table_reset(input int offset, input bit ring);
      int id;
      int curve;
      int entry;
      longint start;
      longint arrived;
      curve = random_below(4);
      entry = random_below(table_size(curve));
      prepare_words(curve, entry, 1, WORDS_CORRUPT);
      build_burst(8'h00, curve, entry);
      start = ring_cycle + 4;
      arrived = ring_capture_ps(start + 10);
      if (ring) begin
        fork
          ring_send_at(start, id);
          ring_reset_at(start + 10 + offset, RING_RESET_CYCLES);
        join
        ring_wait_index(start + 16);
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
      end else begin
        fork
          begin
            ring_send_at(start, id);
            ring_reply(id, 15);
            check_echo(id, 15, 99, 99);
            check_close("burst across a core reset", reply_bytes[14], CLOSE_ACK, CLOSE_LOST | CLOSE_OVERRUN);
          end
          begin
            #((real'(arrived - now_ps())) / 1000.0 + offset * core_period);
            core_reset(CORE_RESET_CYCLES);
          end
        join
        core_reset_settle();
      end
      prepare_words(curve, entry, 1, WORDS_IMAGE);
      burst(curve, entry, CLOSE_ACK, 8'h00);
    endtask

    task automatic test_handshakes();
      bring_up();
      read_case("hlg_to_pq");
      read_alternate("hlg_to_pq_2000");
      load_tables();
      use_parameters(0);
      wait_commit_idle();
      set_run(1);
      check_mode = CHECK_FRAMES;
      set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);
      stream_frames(1, MINI_FRAME, "first frame");

      for (int offset = in_core_cycles(-1.0); offset <= in_core_cycles(8.0); offset++) commit_core_reset(offset);
      clear_flags(STATUS_LOST);
      for (int offset = -2; offset <= 9; offset++) commit_ring_reset(offset);
      clear_flags(STATUS_LOST);
      for (int offset = in_core_cycles(-1.0); offset <= in_core_cycles(8.0); offset++) table_reset(offset, 0);
      for (int offset = -2; offset <= 9; offset++) table_reset(offset, 1);
      commit_floor = -1;
      set_run(1);
      clear_flags(STATUS_LOST);

      // every entry as loaded, every frame with the last set
      @(posedge core_clk);
      queue_case_stream();
      wait_drained(4000, "final stream after the handshake sweeps");
      note($sformatf("%0d frames checked against %0d commits", frames_checked, commit_set.size()));
    endtask

    // MBIST
    function automatic logic [15:0] macro_mask(input string pattern);
      string names[8];
      string path;
      logic [15:0] mask;
      names[0] = "u_decode_r.u_ram.u_macro";
      names[1] = "u_decode_g.u_ram.u_macro";
      names[2] = "u_decode_b.u_ram.u_macro";
      names[3] = "u_gain.u_log2_ram.u_macro";
      names[4] = "u_gain.u_exp2_ram.u_macro";
      names[5] = "u_encode_r.u_ram.u_macro";
      names[6] = "u_encode_g.u_ram.u_macro";
      names[7] = "u_encode_b.u_ram.u_macro";
      mask = '0;
      if (pattern == "") return mask;
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < 8; k++) begin
          path = $sformatf("romblon_tb.dut.u_lane%0d.%s", lane, names[k]);
          for (int i = 0; i + pattern.len() <= path.len(); i++)
            if (path.substr(i, i + pattern.len() - 1) == pattern) mask[8 * lane + k] = 1;
        end
      end
      return mask;
    endfunction

    // Macros named by the fault plusargs of the macro model: entries separated
    // by commas, each starting with the macro's name up to the first colon.
    function automatic logic [15:0] fault_mask();
      string kinds[6];
      string list;
      string name;
      logic [15:0] mask;
      logic [15:0] named;
      int start;
      kinds[0] = "no_rise";
      kinds[1] = "no_fall";
      kinds[2] = "no_word";
      kinds[3] = "alias_word";
      kinds[4] = "invert_coupling";
      kinds[5] = "set_coupling";
      mask = '0;
      if (stuck_macro != "" && stuck_bit >= 0) begin
        named = macro_mask(stuck_macro);
        if (named == 0) fail($sformatf("+stuck_macro=%s names no macro", stuck_macro));
        mask |= named;
      end
      foreach (kinds[k]) begin
        if (!$value$plusargs({kinds[k], "=%s"}, list)) continue;
        start = 0;
        for (int i = 0; i <= list.len(); i++) begin
          if (i < list.len() && list[i] != ",") continue;
          name = "";
          for (int j = start; j < i && list[j] != ":"; j++) name = {name, string'(list[j])};
          named = macro_mask(name);
          if (named == 0) fail($sformatf("+%s: '%s' names no macro", kinds[k], name));
          mask |= named;
          start = i + 1;
        end
      end
      return mask;
    endfunction

    // One frame of the access table; returns the closing status and the read value.
    task automatic access(input int frame, output logic [7:0] status, output logic [31:0] value);
      int id;
      bit read;
      frame_bytes.delete();
      for (int i = 0; i < 10; i++) frame_bytes.push_back(ACCESS_FRAMES[frame][79 - 8 * i -: 8]);
      read = frame_bytes[1] == COMMAND_READ;
      ring_send(id);
      ring_reply(id, 10);
      check_echo(id, 10, read ? 5 : 99, read ? 8 : 99);
      status = reply_bytes[9];
      value = {reply_bytes[8], reply_bytes[7], reply_bytes[6], reply_bytes[5]};
    endtask

    task automatic access_write(input int frame, input string what, input logic [7:0] expected = CLOSE_ACK);
      logic [7:0] status;
      logic [31:0] value;
      if (frame == ACCESS_RUN_ON) input_closed = 0;
      access(frame, status, value);
      check_close(what, status, expected, 8'h00);
      if (frame == ACCESS_RUN_OFF) begin
        core_wait(10);
        input_closed = 1;
      end
      if (frame == ACCESS_CLEAR) lost_expected = 0;
    endtask

    task automatic access_status(output logic [31:0] status);
      logic [7:0] close;
      access(ACCESS_POLL, close, status);
      check_close("STATUS poll", close, CLOSE_ACK, 8'h00);
    endtask

    // The sequence of the interface note, from RUN off to the results. The ring
    // cycles run from the status byte of the start frame to the register
    // address byte of the poll, at which the node samples STATUS.
    task automatic documented_test(input logic [15:0] expected, input string what);
      logic [7:0] close;
      logic [31:0] status;
      logic [31:0] fails;
      longint start_index;
      longint sample_index;
      longint busy_index;
      longint done_index;
      longint before_index;
      longint first_index;
      int polls;
      access_write(ACCESS_RUN_OFF, {what, ": RUN off"});
      access_write(ACCESS_CLEAR, {what, ": clear"});
      access(ACCESS_START, close, fails);
      check_close({what, ": start"}, close, CLOSE_ACK, 8'h00);
      first_index = reply_start;
      start_index = reply_start + 9;
      busy_index = -1;
      done_index = -1;
      before_index = -1;
      polls = 0;
      while (done_index < 0) begin
        access_status(status);
        polls++;
        sample_index = reply_start + 4;
        if ((status & STATUS_BIST_BUSY) && busy_index < 0) busy_index = sample_index - start_index;
        if (status & STATUS_BIST_DONE) begin
          done_index = sample_index - start_index;
          if (status & (STATUS_BIST_BUSY | STATUS_BIST_PENDING | STATUS_BIST_REFUSED))
            fail($sformatf("%s: STATUS %h has BIST_DONE with BUSY, PENDING or REFUSED", what, status));
        end else begin
          before_index = sample_index - start_index;
        end
        if (status & STATUS_BIST_REFUSED) begin
          fail($sformatf("%s: start refused, STATUS %h", what, status));
          return;
        end
        if (sample_index - start_index > in_ring_cycles(2 * MBIST_LIMIT)) begin
          fail($sformatf("%s: no BIST_DONE %0d ring cycles after the start, STATUS %h", what,
                         in_ring_cycles(2 * MBIST_LIMIT), status));
          return;
        end
      end
      if (busy_index < 0) fail($sformatf("%s: BIST_BUSY never seen", what));
      note($sformatf("%s: BIST_BUSY first read %0d ring cycles after the start, BIST_DONE first read %0d (not yet at %0d), %0d polls",
                     what, busy_index, done_index, before_index, polls));
      if (ring_span_ps(done_index) > core_span_ps(MBIST_LIMIT))
        fail($sformatf("%s: BIST_DONE read %0d ring cycles (%0d core cycles) after the start, limit %0d core cycles",
                       what, done_index, in_core_cycles(done_index), MBIST_LIMIT));
      access(ACCESS_RESULTS, close, fails);
      check_close({what, ": results"}, close, CLOSE_ACK, 8'h00);
      note($sformatf("%s: %0d ring cycles from the first byte of the start frame to the last byte of the results coming back",
                     what, reply_start + FORWARD_DELAY + 9 - first_index));
      for (int k = 0; k < 16; k++) begin
        if (fails[k] !== expected[k])
          fail($sformatf("%s: BIST_FAIL bit %0d (lane %0d macro %0d) reads %b, expected %b", what, k, k / 8, k % 8,
                         fails[k], expected[k]));
      end
      if (fails[31:16] !== 16'h0) fail($sformatf("%s: BIST_FAIL reads %h, bits 31 to 16 must be 0", what, fails));
      note($sformatf("%s: BIST_FAIL %h, expected %h", what, fails, expected));
    endtask

    task automatic test_mbist();
      logic [31:0] status;
      logic [31:0] fails;
      logic [15:0] expected;
      longint started;
      longint observed;
      longint cycles;
      int id;
      bit busy_seen;
      logic open_at_start;
      expected = fault_mask();
      bring_up();

      // memory test with pix_out_ready held low
      ready_mode = READY_LOW;
      register_write(REGISTER_BIST, 32'h1);
      started = ring_capture_ps(reply_start + 9);
      register_write(REGISTER_CONTROL, 32'h1);
      input_closed = 0;
      busy_seen = 0;
      observed = -1;
      while (observed < 0) begin
        build_register(8'h00, COMMAND_READ, REGISTER_STATUS, 32'h0);
        open_at_start = pix_in_ready;
        ring_send(id);
        ring_reply(id, 10);
        check_echo(id, 10, 5, 8);
        status = {reply_bytes[8], reply_bytes[7], reply_bytes[6], reply_bytes[5]};
        if ((status & STATUS_BIST_BUSY) && busy_seen && open_at_start === 1'b1)
          fail("pix_in_ready high during the memory test although RUN was written to 1");
        if (status & STATUS_BIST_BUSY) begin
          if (!busy_seen) begin
            prepare_words(CURVE_DECODE, 0, 2, WORDS_IMAGE);
            burst(CURVE_DECODE, 0, CLOSE_ACK | CLOSE_TABLE_REFUSED, 8'h00);
            register_expect(REGISTER_BIST_FAIL, 32'h0, 32'hffff_ffff, "BIST_FAIL while the test runs");
          end
          busy_seen = 1;
        end
        if (status & STATUS_BIST_DONE) observed = ring_capture_ps(frame_start[id % RECORDS] + 5 + FORWARD_DELAY);
        if (now_ps() - started > 2 * longint'(MBIST_LIMIT) * longint'(core_period * 1000.0)) begin
          fail($sformatf("memory test not done after %0d core cycles, STATUS %h", 2 * MBIST_LIMIT, status));
          break;
        end
      end
      if (!busy_seen) fail("BIST_BUSY was never seen during the memory test");
      cycles = (observed - started + longint'(core_period * 1000.0) - 1) / longint'(core_period * 1000.0);
      $display("FIGURE mbist_cycles %0d", cycles);
      if (cycles > MBIST_LIMIT) fail($sformatf("memory test took %0d core cycles, limit %0d", cycles, MBIST_LIMIT));
      if (cycles < MBIST_OPERATIONS) fail($sformatf("memory test took only %0d core cycles for %0d operations", cycles, MBIST_OPERATIONS));
      register_expect(REGISTER_STATUS, STATUS_BIST_DONE | STATUS_TABLE_REFUSED,
                      STATUS_BIST_DONE | STATUS_BIST_BUSY | STATUS_BIST_REFUSED | STATUS_BIST_PENDING | STATUS_TABLE_REFUSED,
                      "STATUS after the memory test");
      register_read(REGISTER_BIST_FAIL, fails);
      note($sformatf("BIST_FAIL %h, expected %h", fails, expected));
      if (fails !== {16'h0, expected}) fail($sformatf("BIST_FAIL reads %h, expected %h", fails, expected));

      // RUN written during the test takes effect at its end
      core_wait(100);
      if (pix_in_ready !== 1'b1) fail("RUN written during the memory test did not open the input after it");
      set_run(0);

      // a core reset ends a running test, and the next start runs clean
      register_write(REGISTER_BIST, 32'h1);
      wait_status(STATUS_BIST_BUSY, STATUS_BIST_BUSY, ring_span_ps(400), "second memory test");
      core_wait(800);
      core_reset(CORE_RESET_CYCLES);
      core_reset_settle();
      register_expect(REGISTER_STATUS, 32'h0, STATUS_BIST_BUSY | STATUS_BIST_PENDING, "memory test cut by a core reset");
      register_write(REGISTER_BIST, 32'h1);
      wait_status(STATUS_BIST_DONE, STATUS_BIST_DONE, core_span_ps(3 * MBIST_LIMIT / 2), "memory test after a core reset");
      register_read(REGISTER_BIST_FAIL, fails);
      if (fails !== {16'h0, expected})
        fail($sformatf("BIST_FAIL reads %h after a test that followed a core reset, expected %h", fails, expected));

      clear_flags(STICKY_FLAGS);
      ready_mode = READY_HIGH;
      if (expected != 0) return;

      // tables again, then a start during traffic is refused
      start_case("hlg_to_pq", 1);
      check_mode = CHECK_PRIMARY;
      set_pattern(VALID_ALWAYS, 100, READY_RANDOM, 80);
      queue_case_stream();
      wait_inputs(100);
      register_write(REGISTER_BIST, 32'h1);
      wait_status(STATUS_BIST_PENDING, 32'h0, ring_span_ps(400), "start during traffic");
      register_expect(REGISTER_STATUS, STATUS_BIST_REFUSED | STATUS_BIST_DONE,
                      STATUS_BIST_REFUSED | STATUS_BIST_DONE | STATUS_BIST_BUSY, "start during traffic");
      register_expect(REGISTER_BIST_FAIL, 32'h0, 32'hffff_ffff, "BIST_FAIL after a refused start");
      clear_flags(STATUS_BIST_REFUSED);
      wait_drained(6000, "stream across a refused start");

      // RUN low but beats held in the pipeline: refused too
      queue_case_stream();
      wait_inputs(60);
      ready_mode = READY_LOW;
      set_run(0);
      core_wait(20);
      register_write(REGISTER_BIST, 32'h1);
      wait_status(STATUS_BIST_PENDING, 32'h0, ring_span_ps(400), "start with beats in the pipeline");
      register_expect(REGISTER_STATUS, STATUS_BIST_REFUSED, STATUS_BIST_REFUSED | STATUS_BIST_BUSY,
                      "start with beats in the pipeline");
      clear_flags(STATUS_BIST_REFUSED);
      ready_mode = READY_RANDOM;
      set_run(1);
      wait_drained(6000, "stream after a refused start with RUN low");

      // start with beats waiting in the output buffer
      set_pattern(VALID_ALWAYS, 100, READY_LOW, 0);
      @(posedge core_clk);
      queue_frame(random_below(BEATS), OUTPUT_BEATS, id);
      while (drive_queue.size() > 0) @(posedge core_clk);
      core_wait(PORT_LATENCY + 8);
      if (pix_out_valid !== 1'b1) fail("no beat waiting at the output before the memory test");
      set_run(0);
      register_write(REGISTER_BIST, 32'h1);
      wait_status(STATUS_BIST_PENDING, 32'h0, ring_span_ps(400), "start with beats in the output buffer");
      register_expect(REGISTER_STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY | STATUS_BIST_REFUSED,
                      "start with beats in the output buffer");
      wait_status(STATUS_BIST_DONE, STATUS_BIST_DONE, core_span_ps(3 * MBIST_LIMIT / 2),
                  "memory test with beats in the output buffer");
      register_expect(REGISTER_BIST_FAIL, 32'h0, 32'hffff_ffff, "memory test with beats in the output buffer");
      if (sent_queue.size() != OUTPUT_BEATS)
        fail($sformatf("%0d of %0d held beats left during the memory test with pix_out_ready low",
                       OUTPUT_BEATS - sent_queue.size(), OUTPUT_BEATS));
      ready_mode = READY_HIGH;
      wait_drained(200, "beats held in the output buffer across the memory test");
      note($sformatf("memory test with %0d beats held at the output: accepted, beats left after it", OUTPUT_BEATS));
      foreach (table_loaded_valid[i]) table_loaded_valid[i] = 0;
    endtask

    task automatic access_wait(input logic [31:0] mask, input logic [31:0] value, input string what,
                               output logic [31:0] status);
      longint deadline;
      deadline = ring_cycle + in_ring_cycles(2 * MBIST_LIMIT);
      forever begin
        access_status(status);
        if ((status & mask) == value) break;
        if (ring_cycle > deadline) begin
          fail($sformatf("%s: STATUS %h, waiting for %h under mask %h", what, status, value, mask));
          break;
        end
      end
    endtask

    // A start that the core refuses: BIST_REFUSED only, then cleared.
    task automatic refused_start(input string what);
      logic [31:0] status;
      access_write(ACCESS_START, {what, ": start"});
      access_wait(STATUS_BIST_PENDING, 32'h0, what, status);
      if ((status & (STATUS_BIST_REFUSED | STATUS_BIST_BUSY | STATUS_BIST_DONE)) != STATUS_BIST_REFUSED)
        fail($sformatf("%s: STATUS %h, expected BIST_REFUSED without BUSY or DONE", what, status));
      else
        note($sformatf("%s: refused, STATUS %h", what, status));
      access_write(ACCESS_CLEAR, {what, ": clear"});
    endtask

    // Up to OUTPUT_BEATS beats waiting at the output, the lane empty, pix_out_ready low.
    task automatic hold_output_beats();
      int frame;
      access_write(ACCESS_RUN_ON, "RUN on");
      set_pattern(VALID_ALWAYS, 100, READY_LOW, 0);
      @(posedge core_clk);
      queue_frame(random_below(BEATS), OUTPUT_BEATS, frame);
      while (drive_queue.size() > 0) @(posedge core_clk);
      access_write(ACCESS_RUN_OFF, "RUN off");
      core_wait(PORT_LATENCY + 8);
      if (pix_out_valid !== 1'b1) fail("no beat waiting at the output before the memory test");
    endtask

    // FAULTS
    // Table data is not loaded, so output beats are counted and not compared.
    task automatic test_faults();
      logic [15:0] expected;
      expected = fault_mask();
      if (expected == 0) fail("no fault plusarg names a macro");
      bring_up();
      read_case("hlg_to_pq");
      check_mode = CHECK_RECORD;
      hold_output_beats();
      documented_test(expected, "planted faults, pix_out_ready low");
      if (sent_queue.size() != OUTPUT_BEATS)
        fail($sformatf("%0d of %0d held beats left during the memory test with pix_out_ready low",
                       OUTPUT_BEATS - sent_queue.size(), OUTPUT_BEATS));
      ready_mode = READY_HIGH;
      wait_drained(200, "beats held at the output across the memory test");
    endtask

    // BIST ACCESS
    task automatic test_access();
      logic [31:0] status;
      logic [7:0] close;
      logic open;
      int frame;
      longint start_ps;
      bring_up();
      read_case("hlg_to_pq");
      check_mode = CHECK_RECORD;

      // refused during pixel traffic with RUN high
      access_write(ACCESS_RUN_ON, "RUN on");
      set_pattern(VALID_RANDOM, 80, READY_RANDOM, 60);
      queue_frame(random_below(BEATS), 600, frame);
      wait_inputs(100);
      refused_start("start during traffic");

      // refused with RUN low and beats held in the lane
      ready_mode = READY_LOW;
      access_write(ACCESS_RUN_OFF, "RUN off");
      drive_queue.delete();
      if (sent_queue.size() <= OUTPUT_BEATS)
        fail($sformatf("only %0d beats in flight, so the lane may be empty", sent_queue.size()));
      refused_start("start with beats in the lane");

      // retry once the lane has drained; pix_out_ready low before and during the test
      ready_mode = READY_RANDOM;
      while (sent_queue.size() > OUTPUT_BEATS) @(posedge core_clk);
      ready_mode = READY_LOW;
      core_wait(PORT_LATENCY + 8);
      note($sformatf("%0d beats held at the output", sent_queue.size()));
      documented_test(16'h0, "after random traffic, pix_out_ready low");

      // burst and RUN during a test: words refused, RUN taken after the test
      access_write(ACCESS_START, "start with a burst and RUN during the test");
      start_ps = ring_capture_ps(reply_start + 9);
      open_ps = -1;
      fork
        begin
          do @(negedge core_clk); while (pix_in_ready !== 1'b1);
          open_ps = now_ps() - longint'(core_period * 500.0);
        end
      join_none
      access_wait(STATUS_BIST_BUSY, STATUS_BIST_BUSY, "test with a burst and RUN", status);
      prepare_words(CURVE_ENCODE, 0, 2, WORDS_IMAGE);
      burst(CURVE_ENCODE, 0, CLOSE_ACK | CLOSE_TABLE_REFUSED, 8'h00);
      note($sformatf("burst during the test: closing status %h", reply_bytes[frame_bytes.size() - 1]));
      access_write(ACCESS_RUN_ON, "RUN on during the test");
      forever begin
        open = pix_in_ready;
        access_status(status);
        if ((status & STATUS_BIST_BUSY) && open === 1'b1) fail("pix_in_ready high during the test after RUN on");
        if (status & STATUS_BIST_DONE) break;
        if (!(status & STATUS_BIST_BUSY) || (status & STATUS_BIST_REFUSED)) begin
          fail($sformatf("test with a burst and RUN: STATUS %h", status));
          break;
        end
      end
      if ((status & STICKY_FLAGS) != STATUS_TABLE_REFUSED)
        fail($sformatf("test with a burst: STATUS %h, expected TABLE_REFUSED alone of the sticky flags", status));
      access(ACCESS_RESULTS, close, status);
      if (status !== 32'h0) fail($sformatf("test with a burst and RUN: BIST_FAIL reads %h", status));
      core_wait(100);
      if (pix_in_ready !== 1'b1 || open_ps < 0) fail("RUN written during the test did not open the input after it");
      note($sformatf("RUN written during the test: pix_in_ready rises %0d core cycles after the start frame's status byte",
                     (open_ps - start_ps + longint'(core_period * 1000.0) / 2) / longint'(core_period * 1000.0)));
      access_write(ACCESS_RUN_OFF, "RUN off after the test");
      access_write(ACCESS_CLEAR, "clear TABLE_REFUSED");

      // a ring reset does not stop a running test
      access_write(ACCESS_START, "start before a ring reset");
      access_wait(STATUS_BIST_BUSY, STATUS_BIST_BUSY, "test before a ring reset", status);
      ring_reset(RING_RESET_CYCLES);
      ring_reset_recover("ring reset during the test");
      access_wait(STATUS_BIST_DONE, STATUS_BIST_DONE, "test across a ring reset", status);
      access(ACCESS_RESULTS, close, status);
      if (status !== 32'h0) fail($sformatf("test across a ring reset: BIST_FAIL reads %h", status));
      note($sformatf("ring reset during the test: the test ran on, BIST_FAIL %h", status));
      access_write(ACCESS_CLEAR, "clear LOST after the ring reset");
      if (sent_queue.size() == 0) fail("no beat left at the output for the end of the run");
      ready_mode = READY_HIGH;
      wait_drained(200, "beats held at the output across three tests");

      // a core reset ends a running test; the start is made again
      access_write(ACCESS_START, "start before a core reset");
      access_wait(STATUS_BIST_BUSY, STATUS_BIST_BUSY, "test before a core reset", status);
      core_reset(CORE_RESET_CYCLES);
      core_reset_settle();
      access_status(status);
      if ((status & (STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_PENDING | STATUS_LOST)) != STATUS_LOST)
        fail($sformatf("test cut by a core reset: STATUS %h, expected LOST without BUSY, DONE or PENDING", status));
      note($sformatf("core reset during the test: STATUS %h", status));
      access_write(ACCESS_CLEAR, "clear LOST after the core reset");
      documented_test(16'h0, "retry after a core reset");
    endtask

    // EXTREMES
    task automatic test_extremes();
      string cases[$];
      if (case_override != "") begin
        cases.push_back(case_override);
      end else begin
        cases.push_back("extremes_hlg_to_pq");
        cases.push_back("hlg_to_pq_ootf_off");
        cases.push_back("extremes_pq_to_hlg");
        cases.push_back("pq_to_hlg_narrow");
      end
      bring_up();
      for (int k = 0; k < cases.size(); k++) begin
        start_case(cases[k], k == 0);
        check_mode = CHECK_PRIMARY;
        latency_check = 1;
        set_pattern(VALID_ALWAYS, 100, READY_HIGH, 100);
        statistics_reset();
        queue_case_stream();
        queue_case_stream(1);
        wait_drained(4000, cases[k]);
        latency_check = 0;
        note($sformatf("%s: %0d beats, lanes straight and swapped", cases[k], stat_outputs));
      end
    endtask

    // RUN
    task automatic watchdog();
      longint limit_ps;
      limit_ps = ring_span_ps(WATCHDOG_RING) + core_span_ps(WATCHDOG_CORE);
      #(real'(limit_ps) / 1000.0);
      fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_ps / 1000000));
      finish_run();
    endtask

    task automatic finish_run();
      $display("FIGURE cycles %0d", core_cycle);
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %s", first_error);
      $finish;
    endtask

  endclass

  romblon_bench bench;

  // Input and output share one process, so that a stall can start in the cycle of an input SOF.
  initial begin : pixel_process
    beat_t       head;
    bit          offer;
    bit          ready;
    bit          held;
    logic [73:0] held_beat;
    held = 0;
    held_beat = '0;
    forever begin
      @(negedge core_clk);
      if (!pixel_enabled) begin
        pix_in_valid = 1'b0;
        pix_out_ready = 1'b0;
        held = 0;
        continue;
      end

      // reset and RUN
      if (bench.in_core_reset(core_cycle)) begin
        if (pix_in_ready !== 1'b0)
          bench.fail($sformatf("pix_in_ready high for edge %s of a core reset", bench.reset_edge(core_cycle + 1)));
        if (pix_out_valid !== 1'b0)
          bench.fail($sformatf("pix_out_valid high for edge %s of a core reset", bench.reset_edge(core_cycle + 1)));
      end
      if (core_cycle == core_reset_assert + 3) bench.scoreboard_flush();
      if (input_closed && pix_in_ready !== 1'b0) bench.fail("pix_in_ready high while RUN is 0 or the memory test owns the macros");

      // input
      offer = 0;
      if (drive_queue.size() > 0 && !driver_paused)
        case (valid_mode)
          VALID_ALWAYS: offer = 1;
          VALID_RANDOM: offer = bench.random_below(100) < valid_percent;
          default: offer = (core_cycle % valid_period) != 0;
        endcase
      if (offer) begin
        head = drive_queue[0];
        pix_in_valid = 1'b1;
        pix_in_data = bench.lanes(input_beats[head.index], head.swap);
        pix_in_sof = head.sof;
        pix_in_eol = head.eol;
      end else begin
        pix_in_valid = 1'b0;
        pix_in_data = bench.random_data();
        pix_in_sof = bench.random_word() & 1;
        pix_in_eol = bench.random_word() & 1;
      end
      if (offer && pix_in_ready === 1'b1) begin
        void'(drive_queue.pop_front());
        bench.record_input(head);
        input_edge = core_cycle + 1;
        if (first_input_edge < 0 && core_rst_n === 1'b1 && core_cycle > core_reset_release)
          first_input_edge = input_edge;
      end

      // output
      if (held && !bench.near_core_reset(core_cycle)) begin
        if (pix_out_valid !== 1'b1)
          bench.fail("pix_out_valid fell before its beat was taken");
        else if ({pix_out_sof, pix_out_eol, pix_out_data} !== held_beat)
          bench.fail($sformatf("output beat changed from %h to %h while pix_out_ready was low", held_beat,
                         {pix_out_sof, pix_out_eol, pix_out_data}));
      end
      ready = bench.decide_ready();
      pix_out_ready = ready;
      if (pix_out_valid === 1'b1 && ready && !bench.in_core_reset(core_cycle)) bench.take_output();
      if (pix_out_valid === 1'b1 && ready) output_edge = core_cycle + 1;
      held = (pix_out_valid === 1'b1) && !ready;
      held_beat = {pix_out_sof, pix_out_eol, pix_out_data};
    end
  end

  initial begin : ring_process
    ring_byte_t entry;
    longint index;
    forever begin
      @(negedge ring_clk);
      index = ring_cycle;
      ring_edge_ps[index % RING_LOG] = bench.now_ps();
      ring_out_log[index % RING_LOG] = {ring_out_frame === 1'b1, ring_out_data};
      if (ring_tx_queue.size() > 0) begin
        entry = ring_tx_queue.pop_front();
        ring_in_frame = entry.frame;
        ring_in_data = entry.frame ? entry.data : 8'(bench.random_word());
        if (entry.first) frame_start[entry.id % RECORDS] = index;
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'(bench.random_word());
      end
      ring_in_log[index % RING_LOG] = {ring_in_frame, ring_in_data};
      ring_logged = index;
      if (ring_enabled) begin
        if (bench.in_ring_reset(index) && ring_out_frame !== 1'b0) bench.fail("ring_out_frame high while the ring is in reset");
        if (ring_out_frame === 1'b1 && !bench.in_log(index - FORWARD_DELAY)[8])
          bench.fail("ring_out carries a byte that arrived at no ring_in frame byte 3 cycles before");
      end
    end
  end

  initial begin : main
    bench = new;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", case_override)) case_override = "";
    if (!$value$plusargs("stuck_macro=%s", stuck_macro)) stuck_macro = "";
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = -1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    // At 1.0 ns the ring edges never meet core edges, as the fraction stays clear of 0 and 0.5 ns. At other core
    // periods they drift across the core edges, which the crossings must tolerate.
    ring_phase = real'(seed % 5) + 0.11 + 0.07 * real'(seed % 5);
    foreach (frame_sof_ps[i]) frame_sof_ps[i] = -1;
    foreach (frame_sof_edge[i]) frame_sof_edge[i] = -1;
    foreach (table_loaded_valid[i]) table_loaded_valid[i] = 0;
    bench.note($sformatf("test %s, seed %0d, core period %0.3f ns, ring period %0.3f ns, ring phase %0.3f ns",
                   test_name, seed, core_period, ring_period, ring_phase));
    // The time step is 1 ps, so a period with no whole half (0.833 ns) is split into a low phase of its larger
    // half and a high phase of its smaller one. The period then stays exact.
    core_period = real'(longint'(core_period * 1000.0)) / 1000.0;
    core_high = real'(longint'(core_period * 1000.0) / 2) / 1000.0;
    core_low = core_period - core_high;
    fork
      forever begin
        #(core_low) core_clk = 1'b1;
        #(core_high) core_clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      bench.watchdog();
    join_none
    case (test_name)
      "workload": bench.test_workload();
      "backpressure": bench.test_backpressure();
      "commits": bench.test_commits();
      "tables": bench.test_tables();
      "resets": bench.test_resets();
      "handshakes": bench.test_handshakes();
      "mbist": bench.test_mbist();
      "faults": bench.test_faults();
      "access": bench.test_access();
      "extremes": bench.test_extremes();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.core_wait(10);
    if (sent_queue.size() > 0 || drive_queue.size() > 0) bench.fail("beats left over at the end of the run");
    bench.finish_run();
  end

endmodule
