// Register ring node with the shadow registers and the ring side of every crossing to the core.
module ring_node #(
  parameter int MANTISSA_WIDTH = 14
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        run,
  output logic        commit_request,
  output logic [15:0] shadow_exponent,
  output logic [23:0] shadow_rescale,
  output logic [1:0]  shadow_options,
  input  logic        commit_ack,
  output logic        table_request,
  output logic [1:0]  table_curve,
  output logic [7:0]  table_address,
  output logic [33:0] table_word,
  input  logic        table_ack,
  input  logic [1:0]  table_result,
  output logic        bist_request,
  input  logic        bist_ack,
  input  logic        bist_refused,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [15:0] bist_fail,
  input  logic        core_in_reset
);

  // COMMANDS AND REGISTERS
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] COMMAND_BURST = 8'h03;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_EXPONENT = 8'h02;
  localparam logic [7:0] ADDRESS_RESCALE = 8'h03;
  localparam logic [7:0] ADDRESS_OPTIONS = 8'h04;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h05;
  localparam logic [7:0] ADDRESS_STATUS = 8'h06;
  localparam logic [7:0] ADDRESS_CLEAR = 8'h07;
  localparam logic [7:0] ADDRESS_BIST = 8'h08;
  localparam logic [7:0] ADDRESS_BIST_FAIL = 8'h09;

  localparam logic [31:0] ID_VALUE = {24'h5248_01, 8'(MANTISSA_WIDTH)};

  // CORE LEVELS
  logic commit_ack_sync;
  logic table_ack_sync;
  logic bist_ack_sync;
  logic bist_busy_sync;
  logic bist_done_sync;
  logic core_reset_sync;

  synchronizer u_sync_commit_ack (
    .clk (clk),
    .d   (commit_ack),
    .q   (commit_ack_sync)
  );

  synchronizer u_sync_table_ack (
    .clk (clk),
    .d   (table_ack),
    .q   (table_ack_sync)
  );

  synchronizer u_sync_bist_ack (
    .clk (clk),
    .d   (bist_ack),
    .q   (bist_ack_sync)
  );

  synchronizer u_sync_bist_busy (
    .clk (clk),
    .d   (bist_busy),
    .q   (bist_busy_sync)
  );

  synchronizer u_sync_bist_done (
    .clk (clk),
    .d   (bist_done),
    .q   (bist_done_sync)
  );

  synchronizer u_sync_core_reset (
    .clk (clk),
    .d   (core_in_reset),
    .q   (core_reset_sync)
  );

  // INPUT STAGE
  // The strobe samples have no reset. A low strobe seen during reset then
  // counts, and a frame that starts as the reset ends is taken whole.
  logic [7:0] in_data;
  logic       in_frame;
  logic       previous_frame;

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    in_frame <= ring_in_frame;
    previous_frame <= in_frame;
  end

  // FRAME TRACKING
  logic        frame_start;
  logic        frame_active;
  logic        frame_more;
  logic        frame_cut;
  logic        status_now;
  logic        status_passed;
  logic [16:0] byte_count;          // index of the frame byte in the input stage
  logic [16:0] last_index;          // LEN + 4, the status byte

  assign frame_start = in_frame & ~previous_frame;
  assign frame_more = frame_active & in_frame & ~status_passed & ~rst;
  assign frame_cut = frame_active & in_frame & status_passed;
  assign status_now = frame_more & (byte_count[16:2] != '0) & (byte_count == last_index);

  // A start wins over the reset. The reset synchronizer holds rst for two
  // cycles after ring_rst_n rises, and a frame sent in that window would
  // otherwise be lost. Any start taken while rst stays high is dropped at
  // the next edge, so no partial frame leaves the node.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_active <= 1'b1;
      status_passed <= 1'b0;
      byte_count <= 17'd1;
    end else if (rst) begin
      frame_active <= 1'b0;
      status_passed <= 1'b0;
      byte_count <= '0;
    end else if (frame_more) begin
      byte_count <= byte_count + 17'd1;
      status_passed <= status_now;
    end else begin
      frame_active <= 1'b0;
    end
  end

  // HEADER
  logic        addressed;
  logic [7:0]  command;
  logic [7:0]  length_low;
  logic [15:0] length;
  logic        register_length;
  logic        burst_length;
  logic        write_frame;
  logic        read_frame;
  logic        burst_frame;
  logic        command_valid;
  logic        payload_error;       // unknown register address or curve

  assign length = {in_data, length_low};
  assign register_length = length == 16'd5;
  assign burst_length = (length[2:0] == 3'd2) & (length[15:3] != '0) & (length[15:3] <= 13'd256);
  assign command_valid = write_frame | read_frame | burst_frame;

  always_ff @(posedge clk) begin
    if (frame_more & (byte_count == 17'd1)) begin
      command <= in_data;
    end
    if (frame_more & (byte_count == 17'd2)) begin
      length_low <= in_data;
    end
    if (frame_more & (byte_count == 17'd3)) begin
      last_index <= {1'b0, length} + 17'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      addressed <= in_data == 8'd0;
      write_frame <= 1'b0;
      read_frame <= 1'b0;
      burst_frame <= 1'b0;
      payload_error <= 1'b0;
    end else if (rst) begin
      addressed <= 1'b0;
      write_frame <= 1'b0;
      read_frame <= 1'b0;
      burst_frame <= 1'b0;
      payload_error <= 1'b0;
    end else if (frame_more & (byte_count == 17'd3)) begin
      write_frame <= addressed & (command == COMMAND_WRITE) & register_length;
      read_frame <= addressed & (command == COMMAND_READ) & register_length;
      burst_frame <= addressed & (command == COMMAND_BURST) & burst_length;
    end else if (frame_more & (byte_count == 17'd4)) begin
      payload_error <= ((write_frame | read_frame) & (in_data > ADDRESS_BIST_FAIL)) | (burst_frame & (in_data[7:2] != '0));
    end
  end

  // REGISTER FRAME PAYLOAD
  logic [7:0]  register_address;
  logic [31:0] write_data;
  logic        data_byte;           // payload bytes 1 to 4 of a register frame

  assign data_byte = frame_more & (byte_count[16:4] == '0) & (byte_count[3:0] >= 4'd5) & (byte_count[3:0] <= 4'd8);

  always_ff @(posedge clk) begin
    if (frame_more & (byte_count == 17'd4)) begin
      register_address <= in_data;
    end
    if (write_frame & data_byte) begin
      write_data <= {in_data, write_data[31:8]};
    end
  end

  // TABLE BURST
  logic        slot_phase;
  logic [2:0]  slot_position;
  logic        slot_byte;
  logic        word_complete;
  logic        word_send;
  logic        word_drop;
  logic        table_idle;
  logic        table_answer;
  logic        small_table;
  logic [1:0]  burst_curve;          // the burst's curve, from the address byte
  logic [7:0]  entry;
  logic [31:0] slot_bytes;

  assign burst_curve = register_address[1:0];
  assign small_table = (burst_curve == 2'd1) | (burst_curve == 2'd2);
  assign slot_byte = slot_phase & frame_more & ~status_now;
  assign word_complete = slot_byte & (slot_position == 3'd4) & ~payload_error;
  assign table_idle = ~table_request & ~table_ack_sync;
  assign table_answer = table_request & table_ack_sync;
  assign word_send = word_complete & table_idle;
  assign word_drop = word_complete & ~table_idle;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      slot_phase <= 1'b0;
      slot_position <= '0;
      entry <= '0;
    end else if (rst) begin
      slot_phase <= 1'b0;
      slot_position <= '0;
      entry <= '0;
    end else if (burst_frame & frame_more & (byte_count == 17'd5)) begin
      slot_phase <= 1'b1;
      slot_position <= '0;
      entry <= small_table ? {2'b00, in_data[5:0]} : in_data;
    end else if (slot_byte) begin
      slot_position <= slot_position + 3'd1;
      if (slot_position == 3'd4) begin
        entry <= small_table ? {2'b00, entry[5:0] + 6'd1} : entry + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_byte & ~slot_position[2]) begin
      slot_bytes <= {in_data, slot_bytes[31:8]};
    end
  end

  // Held data for the core, loaded only while the handshake is idle
  always_ff @(posedge clk) begin
    if (word_send) begin
      table_curve <= burst_curve;
      table_address <= entry;
      table_word <= {in_data[1:0], slot_bytes};
    end
  end

  // Burst outcome. A request counts for this frame's status byte until
  // its answer is back, so a result still crossing reports OVERRUN.
  logic burst_owned;
  logic burst_overrun;
  logic burst_refused;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      burst_owned <= 1'b0;
      burst_overrun <= 1'b0;
      burst_refused <= 1'b0;
    end else if (rst) begin
      burst_owned <= 1'b0;
      burst_overrun <= 1'b0;
      burst_refused <= 1'b0;
    end else begin
      burst_owned <= word_send | (burst_owned & ~table_answer);
      burst_overrun <= burst_overrun | word_drop | (burst_owned & table_answer & table_result[0]);
      burst_refused <= burst_refused | (burst_owned & table_answer & table_result[1]);
    end
  end

  // FRAME END
  // A register write takes effect once the status byte has passed and the
  // strobe has fallen behind it, and never in a frame that some node cut.
  logic       middle_status;
  logic [7:0] middle_data;
  logic       execute;
  logic       commit_pending;
  logic       bist_pending;
  logic       write_refused;
  logic       shadow_write;

  assign commit_pending = commit_request | commit_ack_sync;
  assign bist_pending = bist_request | bist_ack_sync;
  assign shadow_write = (register_address >= ADDRESS_EXPONENT) & (register_address <= ADDRESS_COMMIT);
  assign write_refused = write_frame & ~payload_error & ((shadow_write & commit_pending) | ((register_address == ADDRESS_BIST) & write_data[0] & bist_pending));
  assign execute = middle_status & ~rst & ~frame_cut & ~middle_data[6] & write_frame & ~payload_error & ~write_refused;

  // CONTROL AND SHADOW REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else if (execute & (register_address == ADDRESS_CONTROL)) begin
      run <= write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (execute & (register_address == ADDRESS_EXPONENT)) begin
      shadow_exponent <= write_data[15:0];
    end
    if (execute & (register_address == ADDRESS_RESCALE)) begin
      shadow_rescale <= write_data[23:0];
    end
    if (execute & (register_address == ADDRESS_OPTIONS)) begin
      shadow_options <= write_data[1:0];
    end
  end

  // REQUESTS
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_request <= 1'b0;
    end else if (commit_ack_sync) begin
      commit_request <= 1'b0;
    end else if (execute & (register_address == ADDRESS_COMMIT)) begin
      commit_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_request <= 1'b0;
    end else if (table_ack_sync) begin
      table_request <= 1'b0;
    end else if (word_send) begin
      table_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_request <= 1'b0;
    end else if (bist_ack_sync) begin
      bist_request <= 1'b0;
    end else if (execute & (register_address == ADDRESS_BIST) & write_data[0]) begin
      bist_request <= 1'b1;
    end
  end

  // STICKY FLAGS
  logic overrun_flag;
  logic lost_flag;
  logic table_refused_flag;
  logic bist_refused_flag;
  logic clear_write;

  assign clear_write = execute & (register_address == ADDRESS_CLEAR);

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_flag <= 1'b0;
      lost_flag <= 1'b1;
      table_refused_flag <= 1'b0;
      bist_refused_flag <= 1'b0;
    end else begin
      overrun_flag <= word_drop | (table_answer & table_result[0]) | (overrun_flag & ~(clear_write & write_data[1]));
      lost_flag <= core_reset_sync | (lost_flag & ~(clear_write & write_data[2]));
      table_refused_flag <= (table_answer & table_result[1]) | (table_refused_flag & ~(clear_write & write_data[3]));
      bist_refused_flag <= (bist_request & bist_ack_sync & bist_refused) | (bist_refused_flag & ~(clear_write & write_data[6]));
    end
  end

  // TEST STATE
  // The core drops busy and raises done at one edge, but each crosses in
  // its own synchronizer and can arrive a ring cycle before the other.
  // BIST_BUSY is therefore held from busy until done or the core reset is
  // seen, and done masks it, so STATUS never reads both or neither.
  // A core reset can clear done in the ring cycle in which its level is
  // first seen, before lost_flag is set, so STATUS reads that level as LOST.
  logic busy_held;
  logic busy_seen;
  logic lost_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_held <= 1'b0;
    end else begin
      busy_held <= (bist_busy_sync | busy_held) & ~bist_done_sync & ~core_reset_sync;
    end
  end

  assign busy_seen = (bist_busy_sync | busy_held) & ~bist_done_sync;
  assign lost_seen = lost_flag | core_reset_sync;

  // READ DATA
  // BIST_FAIL is sampled only while BIST_DONE is stable and no start is
  // crossing, because an accepted start clears the flags in the core.
  logic        fail_valid;
  logic [7:0]  status_value;
  logic [31:0] register_value;
  logic [31:0] read_value;
  logic        read_byte;

  assign fail_valid = bist_done_sync & ~bist_pending;
  assign status_value = {bist_pending, bist_refused_flag, fail_valid, busy_seen, table_refused_flag, lost_seen, overrun_flag, commit_pending};

  always_comb begin
    case (in_data)
      ADDRESS_ID:        register_value = ID_VALUE;
      ADDRESS_CONTROL:   register_value = {31'd0, run};
      ADDRESS_EXPONENT:  register_value = {16'd0, shadow_exponent};
      ADDRESS_RESCALE:   register_value = {8'd0, shadow_rescale};
      ADDRESS_OPTIONS:   register_value = {30'd0, shadow_options};
      ADDRESS_STATUS:    register_value = {24'd0, status_value};
      ADDRESS_BIST_FAIL: register_value = fail_valid ? {16'd0, bist_fail} : 32'd0;
      default:           register_value = 32'd0;
    endcase
  end

  assign read_byte = read_frame & data_byte;

  // Bits of the top byte that only the constant ID sets have one next
  // state; keep holds them apart, so every flop keeps its RTL name.
  (* keep *)
  always_ff @(posedge clk) begin
    if (read_frame & frame_more & (byte_count == 17'd4)) begin
      read_value <= register_value;
    end else if (read_byte) begin
      read_value <= {8'd0, read_value[31:8]};
    end
  end

  // MIDDLE STAGE
  logic middle_frame;

  always_ff @(posedge clk) begin
    middle_frame <= frame_start | frame_more;
    middle_status <= status_now;
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      middle_data <= in_data - 8'd1;
    end else if (read_byte) begin
      middle_data <= read_value[7:0];
    end else begin
      middle_data <= in_data;
    end
  end

  // STATUS BYTE
  logic [7:0] status_byte;
  logic [7:0] own_status;
  logic       status_overrun;
  logic       status_refused;

  assign status_overrun = burst_overrun | (burst_owned & (~table_ack_sync | table_result[0]));
  assign status_refused = burst_refused | (burst_owned & table_ack_sync & table_result[1]);

  assign own_status = {1'b0, frame_cut | middle_data[6], ~command_valid | payload_error, burst_frame & status_refused, lost_flag, burst_frame & status_overrun, write_refused, command_valid};
  assign status_byte = addressed ? own_status : (middle_data | {1'b0, frame_cut, 6'd0});

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= middle_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (middle_status) begin
      ring_out_data <= status_byte;
    end else begin
      ring_out_data <= middle_data;
    end
  end

endmodule
