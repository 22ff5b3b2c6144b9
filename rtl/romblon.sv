// Two-pixel HLG and PQ transcoder with its register ring and memory test.
module romblon #(
  parameter int MANTISSA_WIDTH = 14
) (
  input  logic [71:0] pix_in_data,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  output logic        pix_in_ready,
  output logic [71:0] pix_out_data,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  input  logic        pix_out_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic ring_domain_clk;
  logic core_port_rst;     // port registers
  logic core_rst_delayed;
  logic core_rst;          // everything behind the ports
  logic ring_rst;
  logic ram_enable;

  // In test mode the ring-domain registers take core_clk, so scan shift
  // has one clock.
  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (ring_domain_clk)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_port_rst)
  );

  // The logic behind the ports takes the reset one edge after the port
  // registers, so pix_in_ready and pix_out_valid are already low at every
  // edge at which the reset clears it. Test mode bypasses this stage too.
  always_ff @(posedge core_clk) begin
    core_rst_delayed <= core_port_rst;
  end

  assign core_rst = test_mode ? ~core_rst_n : core_rst_delayed;

  reset_sync u_ring_reset (
    .clk       (ring_domain_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  assign ram_enable = ~core_rst;

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = 8'h00;

  // RING NODE
  logic        run;
  logic        commit_request;
  logic [15:0] shadow_exponent;
  logic [23:0] shadow_rescale;
  logic [1:0]  shadow_options;
  logic        commit_ack;
  logic        table_request;
  logic [1:0]  table_curve;
  logic [7:0]  table_address;
  logic [33:0] table_word;
  logic        table_ack;
  logic [1:0]  table_result;
  logic        bist_request;
  logic        bist_ack;
  logic        bist_refused;
  logic        bist_busy;
  logic        bist_done;
  logic [15:0] bist_fail;

  // core_in_reset is the synchronizer's output, so the ring sees the core
  // reset before the reset clears bist_busy or bist_done.
  ring_node #(
    .MANTISSA_WIDTH (MANTISSA_WIDTH)
  ) u_ring (
    .clk             (ring_domain_clk),
    .rst             (ring_rst),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .run             (run),
    .commit_request  (commit_request),
    .shadow_exponent (shadow_exponent),
    .shadow_rescale  (shadow_rescale),
    .shadow_options  (shadow_options),
    .commit_ack      (commit_ack),
    .table_request   (table_request),
    .table_curve     (table_curve),
    .table_address   (table_address),
    .table_word      (table_word),
    .table_ack       (table_ack),
    .table_result    (table_result),
    .bist_request    (bist_request),
    .bist_ack        (bist_ack),
    .bist_refused    (bist_refused),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .core_in_reset   (core_port_rst)
  );

  // RUN
  logic run_core;

  synchronizer #(.STAGES(2)) u_run_sync (
    .clk (core_clk),
    .d   (run),
    .q   (run_core)
  );

  // PARAMETER BANK
  logic        tag_in_flight;
  logic        tag_taken;
  logic        armed;
  logic [15:0] pending_exponent;
  logic [23:0] pending_rescale;
  logic [1:0]  pending_options;

  param_bank u_params (
    .clk              (core_clk),
    .rst              (core_rst),
    .commit_request   (commit_request),
    .shadow_exponent  (shadow_exponent),
    .shadow_rescale   (shadow_rescale),
    .shadow_options   (shadow_options),
    .commit_ack       (commit_ack),
    .tag_in_flight    (tag_in_flight),
    .tag_taken        (tag_taken),
    .armed            (armed),
    .pending_exponent (pending_exponent),
    .pending_rescale  (pending_rescale),
    .pending_options  (pending_options)
  );

  // INPUT STREAM
  logic        bist_active;
  logic        accept_enable;
  logic [71:0] head_data;
  logic        head_valid;
  logic        head_sof;
  logic        head_eol;
  logic        input_idle;
  logic        advance;

  assign accept_enable = run_core & ~bist_active;

  stream_in u_stream_in (
    .clk           (core_clk),
    .rst           (core_rst),
    .port_rst      (core_port_rst),
    .pix_in_data   (pix_in_data),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_ready  (pix_in_ready),
    .accept_enable (accept_enable),
    .advance       (advance),
    .head_data     (head_data),
    .head_valid    (head_valid),
    .head_sof      (head_sof),
    .head_eol      (head_eol),
    .idle          (input_idle)
  );

  // PIPELINE CONTROL
  logic [2:0] output_held;
  logic [4:0] lane0_gate_enable;
  logic [4:0] lane1_gate_enable;
  logic       out_valid;
  logic       out_sof;
  logic       out_eol;
  logic       load_exponent;
  logic       load_rescale;
  logic       load_gain_options;
  logic       load_encode_options;
  logic       token_request;
  logic [1:0] token_slot;
  logic [1:0] token_curve;
  logic       token_taken;
  logic       decode_write;
  logic [1:0] decode_slot;
  logic       log2_write;
  logic [1:0] log2_slot;
  logic       exp2_write;
  logic [1:0] exp2_slot;
  logic       encode_write;
  logic [1:0] encode_slot;
  logic       pipeline_empty;

  pipeline_control u_control (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .bist_active         (bist_active),
    .head_valid          (head_valid),
    .head_sof            (head_sof),
    .head_eol            (head_eol),
    .input_idle          (input_idle),
    .output_held         (output_held),
    .advance             (advance),
    .lane0_gate_enable   (lane0_gate_enable),
    .lane1_gate_enable   (lane1_gate_enable),
    .out_valid           (out_valid),
    .out_sof             (out_sof),
    .out_eol             (out_eol),
    .armed               (armed),
    .tag_taken           (tag_taken),
    .tag_in_flight       (tag_in_flight),
    .load_exponent       (load_exponent),
    .load_rescale        (load_rescale),
    .load_gain_options   (load_gain_options),
    .load_encode_options (load_encode_options),
    .token_request       (token_request),
    .token_slot          (token_slot),
    .token_curve         (token_curve),
    .token_taken         (token_taken),
    .decode_write        (decode_write),
    .decode_slot         (decode_slot),
    .log2_write          (log2_write),
    .log2_slot           (log2_slot),
    .exp2_write          (exp2_write),
    .exp2_slot           (exp2_slot),
    .encode_write        (encode_write),
    .encode_slot         (encode_slot),
    .pipeline_empty      (pipeline_empty)
  );

  // TABLE LOADER
  logic        bist_start;
  logic        tables_locked;
  logic        queue_empty;
  logic [7:0]  decode_write_address;
  logic [33:0] decode_write_data;
  logic [5:0]  log2_write_address;
  logic [27:0] log2_write_data;
  logic [5:0]  exp2_write_address;
  logic [27:0] exp2_write_data;
  logic [7:0]  encode_write_address;
  logic [31:0] encode_write_data;

  // A word that arrives at the edge at which a test starts is refused, so
  // no token can follow the test's start.
  assign tables_locked = bist_active | bist_start;

  table_loader u_tables (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .table_request        (table_request),
    .table_curve          (table_curve),
    .table_address        (table_address),
    .table_word           (table_word),
    .table_ack            (table_ack),
    .table_result         (table_result),
    .tables_locked        (tables_locked),
    .queue_empty          (queue_empty),
    .token_request        (token_request),
    .token_slot           (token_slot),
    .token_curve          (token_curve),
    .token_taken          (token_taken),
    .advance              (advance),
    .decode_write         (decode_write),
    .decode_slot          (decode_slot),
    .log2_write           (log2_write),
    .log2_slot            (log2_slot),
    .exp2_write           (exp2_write),
    .exp2_slot            (exp2_slot),
    .encode_write         (encode_write),
    .encode_slot          (encode_slot),
    .decode_write_address (decode_write_address),
    .decode_write_data    (decode_write_data),
    .log2_write_address   (log2_write_address),
    .log2_write_data      (log2_write_data),
    .exp2_write_address   (exp2_write_address),
    .exp2_write_data      (exp2_write_data),
    .encode_write_address (encode_write_address),
    .encode_write_data    (encode_write_data)
  );

  // MEMORY TEST
  logic       bist_clear;
  logic       bist_large_write;
  logic [7:0] bist_large_address;
  logic       bist_large_data;
  logic       bist_large_check;
  logic       bist_large_expect;
  logic       bist_small_write;
  logic [5:0] bist_small_address;
  logic       bist_small_data;
  logic       bist_small_check;
  logic       bist_small_expect;

  mbist_controller u_mbist (
    .clk            (core_clk),
    .rst            (core_rst),
    .bist_request   (bist_request),
    .bist_ack       (bist_ack),
    .bist_refused   (bist_refused),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .run            (run_core),
    .pipeline_empty (pipeline_empty),
    .queue_empty    (queue_empty),
    .bist_start     (bist_start),
    .bist_active    (bist_active),
    .bist_clear     (bist_clear),
    .large_write    (bist_large_write),
    .large_address  (bist_large_address),
    .large_data     (bist_large_data),
    .large_check    (bist_large_check),
    .large_expect   (bist_large_expect),
    .small_write    (bist_small_write),
    .small_address  (bist_small_address),
    .small_data     (bist_small_data),
    .small_check    (bist_small_check),
    .small_expect   (bist_small_expect)
  );

  // LANES
  logic [35:0] lane0_out;
  logic [35:0] lane1_out;

  pixel_lane #(
    .MANTISSA_WIDTH (MANTISSA_WIDTH)
  ) u_lane0 (
    .clk                  (core_clk),
    .test_mode            (test_mode),
    .gate_enable          (lane0_gate_enable),
    .in_pixel             (head_data[35:0]),
    .out_pixel            (lane0_out),
    .pending_exponent     (pending_exponent),
    .pending_rescale      (pending_rescale),
    .pending_options      (pending_options),
    .load_exponent        (load_exponent),
    .load_rescale         (load_rescale),
    .load_gain_options    (load_gain_options),
    .load_encode_options  (load_encode_options),
    .decode_write         (decode_write),
    .decode_write_address (decode_write_address),
    .decode_write_data    (decode_write_data),
    .log2_write           (log2_write),
    .log2_write_address   (log2_write_address),
    .log2_write_data      (log2_write_data),
    .exp2_write           (exp2_write),
    .exp2_write_address   (exp2_write_address),
    .exp2_write_data      (exp2_write_data),
    .encode_write         (encode_write),
    .encode_write_address (encode_write_address),
    .encode_write_data    (encode_write_data),
    .ram_enable           (ram_enable),
    .bist_active          (bist_active),
    .bist_clear           (bist_clear),
    .bist_large_write     (bist_large_write),
    .bist_large_address   (bist_large_address),
    .bist_large_data      (bist_large_data),
    .bist_large_check     (bist_large_check),
    .bist_large_expect    (bist_large_expect),
    .bist_small_write     (bist_small_write),
    .bist_small_address   (bist_small_address),
    .bist_small_data      (bist_small_data),
    .bist_small_check     (bist_small_check),
    .bist_small_expect    (bist_small_expect),
    .bist_fail            (bist_fail[7:0])
  );

  pixel_lane #(
    .MANTISSA_WIDTH (MANTISSA_WIDTH)
  ) u_lane1 (
    .clk                  (core_clk),
    .test_mode            (test_mode),
    .gate_enable          (lane1_gate_enable),
    .in_pixel             (head_data[71:36]),
    .out_pixel            (lane1_out),
    .pending_exponent     (pending_exponent),
    .pending_rescale      (pending_rescale),
    .pending_options      (pending_options),
    .load_exponent        (load_exponent),
    .load_rescale         (load_rescale),
    .load_gain_options    (load_gain_options),
    .load_encode_options  (load_encode_options),
    .decode_write         (decode_write),
    .decode_write_address (decode_write_address),
    .decode_write_data    (decode_write_data),
    .log2_write           (log2_write),
    .log2_write_address   (log2_write_address),
    .log2_write_data      (log2_write_data),
    .exp2_write           (exp2_write),
    .exp2_write_address   (exp2_write_address),
    .exp2_write_data      (exp2_write_data),
    .encode_write         (encode_write),
    .encode_write_address (encode_write_address),
    .encode_write_data    (encode_write_data),
    .ram_enable           (ram_enable),
    .bist_active          (bist_active),
    .bist_clear           (bist_clear),
    .bist_large_write     (bist_large_write),
    .bist_large_address   (bist_large_address),
    .bist_large_data      (bist_large_data),
    .bist_large_check     (bist_large_check),
    .bist_large_expect    (bist_large_expect),
    .bist_small_write     (bist_small_write),
    .bist_small_address   (bist_small_address),
    .bist_small_data      (bist_small_data),
    .bist_small_check     (bist_small_check),
    .bist_small_expect    (bist_small_expect),
    .bist_fail            (bist_fail[15:8])
  );

  // OUTPUT STREAM
  stream_out u_stream_out (
    .clk           (core_clk),
    .rst           (core_rst),
    .port_rst      (core_port_rst),
    .advance       (advance),
    .lane_data     ({lane1_out, lane0_out}),
    .lane_valid    (out_valid),
    .lane_sof      (out_sof),
    .lane_eol      (out_eol),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_ready (pix_out_ready),
    .held          (output_held)
  );

endmodule
